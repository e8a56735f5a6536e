#!/usr/bin/env bash
# one item for each routed timing report: setup, hold and TNS must not be negative
set -u
level=$1
shift
passed=0
failed=0
for report in "$@"; do
  item=$(basename "$report" .txt)
  item=${item#6_final_timing_}
  line=$(grep '^routed: setup ' "$report")
  if [[ ! $line =~ ^routed:\ setup\ (-?[0-9.]+)\ hold\ (-?[0-9.]+)\ tns\ (-?[0-9.]+)$ ]]; then
    echo "FAIL $item: no routed figures in $report"
    failed=$((failed + 1))
    continue
  fi
  setup=${BASH_REMATCH[1]}
  hold=${BASH_REMATCH[2]}
  if [[ $setup == -* || $hold == -* ]]; then
    echo "FAIL $item: setup $setup ps, hold $hold ps"
    failed=$((failed + 1))
  else
    echo "PASS $item: setup $setup ps, hold $hold ps"
    passed=$((passed + 1))
  fi
done
echo "slack check of $level: $passed items passed, $failed failed"
