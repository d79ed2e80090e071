#!/bin/bash
set -uo pipefail

seed=${1:-1}
mode=${2:-signoff}
out=build/pnr/seed$seed
mkdir -p "$out"

# PLACE AND ROUTE
# router2 routes parts of the die in parallel, and two threads per seed
# keep four seeds side by side within the machine.
# A sign-off run has no allow-fail option, so nextpnr itself fails on a
# missed clock. An explore run keeps going to give figures for every clock.
extra=()
if [ "$mode" = explore ]; then
  extra+=(--timing-allow-fail)
fi

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json build/synth/slice_top.json --lpf constraints/slice.lpf \
  --placer static --router router2 --threads 2 --seed "$seed" "${extra[@]}" \
  --report "$out/report.json" --placed-svg "$out/placed.svg" \
  --textcfg "$out/slice_top.config" -l "$out/nextpnr.log" > /dev/null 2>&1
status=$?

# BITSTREAM
if [ $status -eq 0 ]; then
  ecppack --compress "$out/slice_top.config" "$out/slice_top.bit" || status=$?
fi

# TIMING SUMMARY
python3 scripts/timing_report.py "$out/nextpnr.log" "$out/report.json" > "$out/summary.txt"
report_status=$?
cat "$out/summary.txt"

if [ $status -ne 0 ]; then
  echo "pnr seed $seed: nextpnr or ecppack failed with status $status"
  exit $status
fi
exit $report_status
