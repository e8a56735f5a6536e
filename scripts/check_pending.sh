#!/usr/bin/env bash
# A failing item of a project check passes only while signoff/pending lists PREFIX/ITEM. Where the
# item gives a figure in ps, the row must begin its reason with 'bound B ps', and the figure must not
# fall below B, so that a worse miss of the same item fails.
set -u
prefix=$1
report=$2
pending=${PENDING_FILE:-signoff/pending}

if [[ ! -s $report ]]; then
  echo "pending: no report $report"
  exit 1
fi
if ! grep -q '^[a-z ]* check of .*: [0-9]* items passed, [0-9]* failed$' "$report"; then
  echo "pending: $report has no closing line, so the check did not finish"
  exit 1
fi

status=0
while read -r key figure; do
  row=""
  if [[ -f $pending ]]; then
    row=$(grep "^$prefix/$key[[:space:]]" "$pending" | head -1)
  fi
  if [[ -z $row ]]; then
    echo "pending: $prefix/$key fails and is not in $pending"
    status=1
    continue
  fi
  if [[ -n $figure ]]; then
    if [[ ! $row =~ ^[^[:space:]]+[[:space:]]+bound\ (-?[0-9.]+)\ ps ]]; then
      echo "pending: $prefix/$key fails at $figure ps and its row gives no bound"
      status=1
      continue
    fi
    bound=${BASH_REMATCH[1]}
    if awk -v figure="$figure" -v bound="$bound" 'BEGIN { exit !(figure < bound) }'; then
      echo "pending: $prefix/$key fails at $figure ps, below its row's bound of $bound ps"
      status=1
      continue
    fi
    echo "pending: $prefix/$key fails at $figure ps, within its row's bound of $bound ps"
  else
    echo "pending: $prefix/$key fails and is listed"
  fi
done < <(sed -n -e 's/^FAIL \([a-z_]*\): \(-[0-9.]*\) ps$/\1 \2/p' -e 't' -e 's/^FAIL \([a-z_]*\):.*/\1/p' "$report")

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
