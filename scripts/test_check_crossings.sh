#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
check="python3 $root/scripts/check_crossings.py"
cases=$root/tests/cases/crossings
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
misses=0

expect_pass() {
  local name=$1 patterns=$2
  shift 2
  local output missing=""
  output=$($check "$@" 2>&1)
  local status=$?
  IFS='|' read -ra wanted <<<"$patterns"
  for pattern in "${wanted[@]}"; do
    grep -qF -- "$pattern" <<<"$output" || missing=$pattern
  done
  if [ $status -eq 0 ] && [ -z "$missing" ]; then
    echo "ok    $name"
  else
    echo "MISS  $name (status $status, '$missing' not found)"
    echo "$output" | tail -n 5 | sed 's/^/      /'
    misses=$((misses + 1))
  fi
}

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
yosys -q -l "$work/decoded.log" -p "read_slang -D DECODED $sources --top crossing_top;
  synth_ecp5 -top crossing_top -json $work/decoded.json" > /dev/null || { echo "MISS  synthesis failed"; exit 1; }
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$work/good.json" \
  --lpf "$cases/crossing_top.lpf" --lpf-allow-unconstrained --threads 1 --seed 1 \
  --detailed-timing-report --report "$work/report.json" -l "$work/nextpnr.log" > /dev/null 2>&1 ||
  { echo "MISS  nextpnr failed, see $work/nextpnr.log"; exit 1; }

# ROUTED DESIGN
expect_pass "routed test design passes with both pointers and the Gray count listed" \
  "u_fifo wr_gray|u_fifo rd_gray|g_frames_sync[*]" "$work/good.json" "$work/report.json"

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

# BROKEN DESIGNS AND MISSING INPUT
expect_fail unsynchronized "no synchronizer" "$work/bad.json" "$work/report.json"
expect_fail decoded "first flop fed through LUT4, not by one register" "$work/decoded.json" "$work/report.json"
expect_fail missing_report "cannot read report" "$work/good.json" "$work/missing.json"
expect_fail no_report "give a report" "$work/good.json"

# ELABORATED DESIGNS
# The same flow script as the design's own check, on the test design and on
# the planted cases, each with its own top and defines.
elaborate() {
  local name=$1 top=$2
  shift 2
  printf '%s\n' "$@" > "$work/$name.f"
  (cd "$root" && FILES="$work/$name.f" TOP=$top NETLIST="$work/$name.elaborated.json" \
    yosys -q -l "$work/$name.elaborated.log" -c flow/elaborate.tcl) > /dev/null ||
    { echo "MISS  elaboration of $name failed, see $work/$name.elaborated.log"; misses=$((misses + 1)); }
}

common="$root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv"
elaborate good crossing_top $common $root/rtl/common/cdc_fifo.sv $cases/crossing_top.sv
expect_pass "elaborated test design passes with its six synchronizers, two pointers and FIFO storage" \
  "one register of another clock: 6|reset chains): 4|8 bits of 1 FIFOs, storage read in the other clock in 1" \
  --elaborated "$work/good.elaborated.json"

sed 's/wr_gray_meta <= wr_gray;/wr_gray_meta <= wr_gray ^ {P{wr_push}};/' "$root/rtl/common/cdc_fifo.sv" > "$work/cdc_fifo.sv"
elaborate pointer crossing_top $common "$work/cdc_fifo.sv" $cases/crossing_top.sv
elaborate decoded crossing_top -DDECODED $common $root/rtl/common/cdc_fifo.sv $cases/crossing_top.sv
elaborate unsynchronized crossing_top -DUNSYNCHRONIZED $common $root/rtl/common/cdc_fifo.sv $cases/crossing_top.sv
expect_fail elaborated_pointer "u_fifo.wr_gray_meta[0]: fed through \$xor" --elaborated "$work/pointer.elaborated.json"
expect_fail elaborated_decoded "u_match: first flop fed through \$eq" --elaborated "$work/decoded.elaborated.json"
expect_fail elaborated_unsynchronized "level_seen (D): from u_fifo.u_rd_reset.chain[1], u_fifo.wr_has_room" \
  --elaborated "$work/unsynchronized.elaborated.json"

while read -r top pattern; do
  case $top in ''|'#'*) continue ;; esac
  elaborate "$top" "$top" $common "$cases/planted_inputs.sv"
  expect_fail "$top" "$pattern" --elaborated "$work/$top.elaborated.json"
done <<'CASES'
planted_decoded_state   u_up: first flop fed through $eq from state[0], state[1], state[2], state[3], not by one register
planted_two_registers   u_flag: first flop fed through $or from error_a, ready_a
planted_own_clock       u_ready: first flop fed by ready_b, a register of its own clock clk_b
planted_decoded_reset   u_rst_b: asynchronous input u_rst_b.arst passes through $eq
planted_foreign_reset   data_b (ALOAD): from u_rst_a.chain[2], clk_a to clk_b, asynchronous input without a reset synchronizer
planted_shared_ram      RAM store written in clk_a and read in clk_b outside a cdc_fifo
planted_related_logic   y (D): from a_op, b_op through logic
CASES

# UNREADABLE NETLISTS
head -c 4000 "$work/good.elaborated.json" > "$work/truncated.json"
python3 - "$work/good.elaborated.json" "$work/unparsed.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
cells = design["modules"]["crossing_top"]["cells"]
del cells[sorted(cells)[0]]["connections"]
json.dump(design, open(sys.argv[2], "w"))
PY
expect_fail elaborated_missing "cannot read netlist" --elaborated "$work/missing.json"
expect_fail elaborated_truncated "cannot read netlist" --elaborated "$work/truncated.json"
expect_fail elaborated_unparsed "cannot parse netlist" --elaborated "$work/unparsed.json"
expect_fail elaborated_mapped "not known, so its inputs cannot be traced" --elaborated "$work/good.json"

if [ $misses -ne 0 ]; then
  echo "test_check_crossings: $misses miss(es)"
  exit 1
fi
echo "test_check_crossings: all cases as expected"
