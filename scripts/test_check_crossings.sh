#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
check="python3 $root/scripts/check_crossings.py"
cases=$root/tests/cases/crossings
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

# SYNTHESIS AND ROUTE OF THE TEST DESIGN
sources="$root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv $root/rtl/common/cdc_fifo.sv $cases/crossing_top.sv"
yosys -q -l "$work/good.log" -p "read_slang $sources --top crossing_top;
  synth_ecp5 -top crossing_top -json $work/good.json" > /dev/null || { echo "MISS  synthesis failed"; exit 1; }
yosys -q -l "$work/bad.log" -p "read_slang -D UNSYNCHRONIZED $sources --top crossing_top;
  synth_ecp5 -top crossing_top -json $work/bad.json" > /dev/null || { echo "MISS  synthesis failed"; exit 1; }
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$work/good.json" \
  --lpf "$cases/crossing_top.lpf" --lpf-allow-unconstrained --threads 1 --seed 1 \
  --detailed-timing-report --report "$work/report.json" -l "$work/nextpnr.log" > /dev/null 2>&1 ||
  { echo "MISS  nextpnr failed, see $work/nextpnr.log"; exit 1; }

# ROUTED DESIGN
if output=$($check "$work/good.json" "$work/report.json" 2>&1) &&
   grep -q "u_fifo wr_gray" <<<"$output" && grep -q "u_fifo rd_gray" <<<"$output" &&
   grep -q "g_frames_sync\[\*\]" <<<"$output"; then
  echo "ok    routed test design passes with both pointers and the Gray count listed"
else
  echo "MISS  routed test design"
  echo "$output" | tail -n 5 | sed 's/^/      /'
  misses=$((misses + 1))
fi

# EDITED REPORTS
while IFS=$'\t' read -r name edit target value message; do
  case $name in ''|'#'*) continue ;; esac
  python3 - "$work/report.json" "$work/$name.json" "$edit" "$target" "$value" <<'PY'
import json, re, sys
source, destination, edit, target, value = sys.argv[1:]
report = json.load(open(source))
if edit == "drop_section":
    del report[target]
else:
    hits = sorted((sink["cell"], index, position)
                  for index, net in enumerate(report["detailed_net_timings"])
                  for position, sink in enumerate(net["endpoints"]) if re.search(target, sink["cell"]))
    if not hits:
        sys.exit(f"no endpoint matches {target}")
    _, index, position = hits[0]
    endpoints = report["detailed_net_timings"][index]["endpoints"]
    if edit == "raise":
        endpoints[position]["delay"] = [d + float(value) for d in endpoints[position]["delay"]]
    elif edit == "drop":
        del endpoints[position]
    elif edit == "garble":
        endpoints[position]["delay"] = [value, value]
json.dump(report, open(destination, "w"))
PY
  expect_fail "$name" "$message" "$work/good.json" "$work/$name.json"
done < "$cases/report_edits.tsv"

# BROKEN DESIGN AND MISSING INPUT
expect_fail unsynchronized "no synchronizer" "$work/bad.json" "$work/report.json"
expect_fail missing_report "cannot read report" "$work/good.json" "$work/missing.json"

if [ $misses -ne 0 ]; then
  echo "test_check_crossings: $misses miss(es)"
  exit 1
fi
echo "test_check_crossings: all cases as expected"
