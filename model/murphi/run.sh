#!/bin/sh
# usage: run.sh MODEL.m OUTDIR [FAULT]
# exits non-zero when the verifier reports an error or runs past five minutes
set -e
model=$1
out=$2
fault=${3:-0}
name=$(basename "$model" .m)
mkdir -p "$out"
if [ "$fault" != 0 ]; then
  name=$name.bug$fault
  sed "s/^  BUG: 0;/  BUG: $fault;/" "$model" > "$out/$name.m"
  grep -q "^  BUG: $fault;" "$out/$name.m"
  model=$out/$name.m
fi
rumur --deadlock-detection off --threads 4 --output "$out/$name.c" "$model"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
status=0
timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
grep -v -e thread -e "liveness constraints" "$out/$name.log" | grep -E "states,|error|failed|violated|^\s+[A-Z]" || true
if [ "$status" = 124 ]; then
  echo "$name: ran past 300 s"
fi
if [ "$status" = 0 ] && ! grep -q "No error found" "$out/$name.log"; then
  status=1
fi
exit $status
