#!/bin/sh
# usage: expect_fail.sh PATTERN COMMAND [ARGUMENT ...]
# passes only when the command fails and prints PATTERN, so a check that cannot run is no success here
pattern=$1
shift
output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output"
if [ "$status" -eq 0 ]; then
  echo "FAIL bad case: the check passed"
  exit 1
fi
if ! printf '%s\n' "$output" | grep -q -- "$pattern"; then
  echo "FAIL bad case: the check failed without '$pattern'"
  exit 1
fi
echo "PASS bad case: the check failed with '$pattern'"
