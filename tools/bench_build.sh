#!/bin/sh
# usage: bench_build.sh FOLDER TOP FILE ...
# two-state build of a testbench into FOLDER/TOP, with the options that sign-off's bench build takes;
# warnings stop nothing, and the folder holds the simulator's own files as well
folder=$1
top=$2
shift 2
mkdir -p "$folder"
exec poppy verilate --binary --timing -Wno-fatal --top-module "$top" -I. --Mdir "$folder" -o "$top" \
  -j 4 "$@"
