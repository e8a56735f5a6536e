#!/usr/bin/env bash
# a failing item of a project check passes only while signoff/pending lists PREFIX/ITEM
set -u
prefix=$1
report=$2
pending=signoff/pending

if [[ ! -s $report ]]; then
  echo "pending: no report $report"
  exit 1
fi
if ! grep -q '^[a-z ]* check of .*: [0-9]* items passed, [0-9]* failed$' "$report"; then
  echo "pending: $report has no closing line, so the check did not finish"
  exit 1
fi

status=0
while read -r key; do
  if [[ -f $pending ]] && grep -q "^$prefix/$key[[:space:]]" "$pending"; then
    echo "pending: $prefix/$key fails and is listed"
  else
    echo "pending: $prefix/$key fails and is not in $pending"
    status=1
  fi
done < <(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' "$report")

# a row under which nothing fails must go
while read -r key; do
  if grep -q "^PASS $key:" "$report"; then
    echo "pending: $prefix/$key passes now, so its row in $pending must go"
    status=1
  elif ! grep -q "^FAIL $key:" "$report"; then
    echo "pending: $prefix/$key names no item of $report, so its row in $pending must go"
    status=1
  fi
done < <(sed -n "s|^$prefix/\([a-z_]*\)[[:space:]].*|\1|p" "$pending" 2>/dev/null)
exit $status
