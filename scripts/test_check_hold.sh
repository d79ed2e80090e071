#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
check="python3 $root/scripts/check_hold.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
misses=0

expect_fail() {
  local name=$1 pattern=$2
  shift 2
  local output
  output=$($check "$@" 2>&1)
  local status=$?
  if [ $status -ne 0 ] && grep -qF -- "$pattern" <<<"$output"; then
    echo "ok    $name"
  else
    echo "MISS  $name (status $status, expected '$pattern')"
    echo "$output" | tail -n 5 | sed 's/^/      /'
    misses=$((misses + 1))
  fi
}

route() {
  local name=$1 lpf=$2
  shift 2
  yosys -q -l "$work/$name.yosys.log" -p "$* synth_ecp5 -json $work/$name.json" > /dev/null &&
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$work/$name.json" --lpf "$lpf" \
    --lpf-allow-unconstrained --threads 1 --seed 1 --timing-allow-fail \
    --detailed-timing-report --report "$work/$name.report.json" -l "$work/$name.log" > /dev/null 2>&1 ||
  { echo "MISS  $name did not build, see $work"; exit 1; }
}

# TEST DESIGN AND CANARIES
cases=$root/tests/cases
route design "$cases/crossings/crossing_top.lpf" "read_slang $root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv \
  $root/rtl/common/cdc_fifo.sv $cases/crossings/crossing_top.sv --top crossing_top; hierarchy -top crossing_top;"
route launch "$cases/hold/hold_skew.lpf" "read_verilog $cases/hold/hold_skew_launch.v; hierarchy -top hold_skew_launch;"
route capture "$cases/hold/hold_skew.lpf" "read_verilog $cases/hold/hold_skew_capture.v; hierarchy -top hold_skew_capture;"

if output=$($check "$work/design.report.json" "$work/design.log" "$work/launch.log" 2>&1); then
  echo "ok    routed test design passes"
else
  echo "MISS  routed test design"
  echo "$output" | tail -n 5 | sed 's/^/      /'
  misses=$((misses + 1))
fi

# BAD LOGS
expect_fail silent_canary "not shown to run" "$work/design.report.json" "$work/design.log" "$work/capture.log"
expect_fail reported_violation "reports a hold violation" "$work/design.report.json" "$work/launch.log" "$work/launch.log"

# EDITED REPORTS
edit() {
  python3 - "$work/design.report.json" "$work/$1.json" "$2" <<'PY'
import json, sys
source, destination, edit = sys.argv[1:]
report = json.load(open(source))
if edit == "drop_section":
    del report["detailed_net_timings"]
else:
    for net in report["detailed_net_timings"]:
        sinks = [s for s in net["endpoints"] if s["event"] == net["event"] and "TRELLIS_FF" in s["cell"] and s["port"] in ("M", "DI")]
        if sinks:
            if edit == "short":
                sinks[0]["delay"] = [0.2, 0.3]
            elif edit == "unknown_pin":
                sinks[0]["port"] = "Q9"
            break
json.dump(report, open(destination, "w"))
PY
}
edit short short;               expect_fail short_path "hold margin" "$work/short.json" "$work/design.log" "$work/launch.log"
edit unknown_pin unknown_pin;   expect_fail unknown_pin "no hold figure" "$work/unknown_pin.json" "$work/design.log" "$work/launch.log"
edit no_section drop_section;   expect_fail no_section "no 'detailed_net_timings' section" "$work/no_section.json" "$work/design.log" "$work/launch.log"
expect_fail missing_cells "cannot read cell timing" "$work/design.report.json" "$work/design.log" "$work/launch.log" --cells "$work/none.json"

if [ $misses -ne 0 ]; then
  echo "test_check_hold: $misses miss(es)"
  exit 1
fi
echo "test_check_hold: all cases as expected"
