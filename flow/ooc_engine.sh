#!/bin/sh
# Out-of-context synthesis, placement and routing of tx_control.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/engine/ooc}
seed=${SEED:-1}
mkdir -p "$out"

common="$root/rtl/common/slice_pkg.sv"
for f in "$root"/rtl/common/*.sv; do
  [ "$f" = "$root/rtl/common/slice_pkg.sv" ] || common="$common $f"
done
engine="$root/rtl/engine/engine_pkg.sv"
for f in "$root"/rtl/engine/*.sv; do
  [ "$f" = "$root/rtl/engine/engine_pkg.sv" ] || engine="$engine $f"
done

# SYNTHESIS
# Wide-LUT mapping turns every 256-way decode into LUT6 trees, about four
# times the LUTs for no gain in the routed clock, so it is turned off.
yosys -q -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS $common $engine --top tx_control;
  synth_ecp5 -nowidelut -top tx_control -json $out/tx_control.json;
  tee -o $out/utilisation.txt stat"

# Per-unit cell counts come from synthesizing each unit alone.
for unit in retx_engine scheduler; do
  yosys -q -l "$out/yosys_$unit.log" -p "
    read_slang -D SYNTHESIS $common $engine --top $unit;
    synth_ecp5 -nowidelut -top $unit;
    tee -o $out/cells_$unit.txt stat"
done

# PLACE AND ROUTE
# nextpnr exits non-zero on a timing miss, so its figure is read either way.
# The static placer stopped converging on the lane-serial netlist, so the
# analytic placer is the default.
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$out/tx_control.json" --freq 120 --placer "${PLACER:-heap}" --seed "$seed" \
  --report "$out/report.json" --log "$out/nextpnr.log" --threads "${THREADS:-2}" > /dev/null 2>&1 || status=$?

# RESULT
# The run fails unless the routed core clock reaches the 120 MHz goal.
fmax=$(grep -o "Max frequency for clock '[^']*': [0-9.]* MHz" "$out/nextpnr.log" | tail -n 1)
[ -n "$fmax" ] || { echo "no fmax line in $out/nextpnr.log (nextpnr status $status)" >&2; exit 1; }
echo "$fmax"
mhz=$(echo "$fmax" | sed 's/.*: \([0-9.]*\) MHz/\1/')
awk -v f="$mhz" 'BEGIN { exit !(f >= 120.0) }' || { echo "below 120 MHz" >&2; exit 2; }
