#!/bin/bash
set -uo pipefail

# Route the hold canary, a transfer between two flops whose launch clock is
# delayed in logic. nextpnr takes that delay with the wrong sign and always
# reports a hold violation here, so the log shows scripts/check_hold.py
# that its hold check ran in this version. The canary fails timing on
# purpose, so it needs the allow-fail option that no run of the design
# takes.
out=$1
yosys -q -p "read_verilog tests/cases/hold/hold_skew_launch.v; synth_ecp5 -top hold_skew_launch -json $out/hold_canary.json" || exit 1
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/hold_canary.json" \
  --lpf tests/cases/hold/hold_skew.lpf --threads 1 --timing-allow-fail \
  -l "$out/hold_canary.log" > /dev/null 2>&1
