#!/bin/sh
# usage: check_slice.sh TIMEOUT REFERENCE SLICE OUT
# the slice against its reference, in simulation and in a proof on the miter
timeout=$1
reference=$2
slice=$3
out=$4
simulator=${FOUR_STATE_SIM:-tools/four_state_sim.sh}

for path in "$reference" "$slice" tb/mce_link_slice_compare_tb.sv tb/mce_link_slice_miter.sv tb/mce_link_slice_miter.sby; do
  if [ ! -f "$path" ]; then
    echo "FAIL slice $slice: missing $path"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# random comparison
printf '%s\n' "$(realpath tb/mce_link_slice_compare_tb.sv)" "$(realpath "$reference")" "$(realpath "$slice")" > "$out/files.f"
timeout "$timeout" $simulator "$out/files.f" mce_link_slice_compare_tb > "$out/sim.log" 2>&1
status=$?
grep -E '^(slice_compare|mismatch)' "$out/sim.log" | head -5
if [ "$status" -eq 0 ] && grep -q '^PASS slice_compare' "$out/sim.log"; then
  simulation=passes
elif grep -q '^mismatch' "$out/sim.log"; then
  simulation=differs
else
  tail -5 "$out/sim.log"
  simulation="did not run (exit $status)"
fi

# proof on the miter, whose file lists its sources by plain name
mkdir -p "$out/sources"
cp tb/mce_link_slice_miter.sv "$out/sources/mce_link_slice_miter.sv"
cp "$reference" "$out/sources/mce_link_slice_reference.sv"
cp "$slice" "$out/sources/mce_link_slice.sv"
proof_file=$(realpath tb/mce_link_slice_miter.sby)
(cd "$out/sources" && timeout "$timeout" sby -f -d ../proof "$proof_file") > "$out/proof.log" 2>&1
if grep -q '^PASS' "$out/proof/status" 2>/dev/null; then
  proof=passes
elif grep -q 'failed assertion' "$out/proof.log"; then
  grep -m 1 'failed assertion' "$out/proof.log"
  proof=fails
else
  tail -5 "$out/proof.log"
  proof="did not run"
fi

if [ "$simulation" = passes ] && [ "$proof" = passes ]; then
  echo "PASS slice $slice: simulation $simulation, proof $proof; logs in $out"
  exit 0
fi
echo "FAIL slice $slice: simulation $simulation, proof $proof; logs in $out"
exit 1
