#!/usr/bin/env bash
# two items for each routed timing report, MODE_CORNER_setup and MODE_CORNER_hold: neither worst
# slack may be negative
set -u
level=$1
shift
passed=0
failed=0
for report in "$@"; do
  run=$(basename "$report" .txt)
  run=${run#6_final_timing_}
  line=$(grep '^routed: setup ' "$report")
  if [[ ! $line =~ ^routed:\ setup\ (-?[0-9.]+)\ hold\ (-?[0-9.]+)\ tns\ (-?[0-9.]+)$ ]]; then
    for kind in setup hold; do
      echo "FAIL ${run}_$kind: no routed figures in $report"
      failed=$((failed + 1))
    done
    continue
  fi
  for kind in setup hold; do
    if [[ $kind == setup ]]; then slack=${BASH_REMATCH[1]}; else slack=${BASH_REMATCH[2]}; fi
    if [[ $slack == -* ]]; then
      echo "FAIL ${run}_$kind: $slack ps"
      failed=$((failed + 1))
    else
      echo "PASS ${run}_$kind: $slack ps"
      passed=$((passed + 1))
    fi
  done
done
echo "slack check of $level: $passed items passed, $failed failed"
