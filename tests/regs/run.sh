#!/usr/bin/env bash
# Builds the register unit testbench in Verilator and runs it.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# REGS_RTL can name a changed copy of rtl/regs, to see the bench catch a fault.
# With --bench-only the register bench runs alone.
rtl=${REGS_RTL:-rtl/regs}
mode=${1:-all}
out=${REGS_TEST_DIR:-$root/build/regs-bench/$(echo "$rtl" | tr / _)}
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo "regs bench: FAIL"
  exit 1
}

command -v verilator > /dev/null || fail "tools: verilator not found"
command -v timeout > /dev/null || fail "tools: timeout not found"

# The restructured unit may use any of the shared blocks, so all of them are given.
common=$(ls rtl/common/*.sv | grep -v slice_pkg.sv)
sources=(rtl/common/slice_pkg.sv $common "$rtl"/*.sv tests/regs/regs_tb.sv)

# LINT
timeout 300 verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module regs_tb tests/regs/lint.vlt "${sources[@]}" \
  > "$out/lint.log" 2>&1 || { head -n 30 "$out/lint.log"; fail "lint (see $out/lint.log)"; }
echo "PASS lint"

# BUILD
timeout 600 verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module regs_tb -Mdir "$out/obj" -o regs_tb "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; fail "build (see $out/build.log)"; }

# RUN
limit=${REGS_TIMEOUT:-900}
timeout "$limit" "$out/obj/regs_tb" > "$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^  ' "$out/sim.log"
[ $status -eq 124 ] && fail "run: time-out after $limit s"
[ $status -ne 0 ] && fail "run: simulator exit status $status"

# A run without its summary line, or with any failed group, fails.
summary=$(grep -E '^[0-9]+ groups, [0-9]+ failed$' "$out/sim.log") || fail "run: no summary line (see $out/sim.log)"
echo "$summary"
if grep -q '^FAIL' "$out/sim.log" || ! grep -qx 'PASS' "$out/sim.log"; then
  echo "regs bench: FAIL"
  exit 1
fi
if [ "$mode" = --bench-only ]; then
  echo "regs bench: PASS"
  exit 0
fi

# STATISTICS AND COLUMN BENCH
# One statistics pair and one event column, at the record rule and at a
# record on every cycle, with the RAM, slot and read checks of the RTL armed.
unit_sources() {
  echo rtl/common/slice_pkg.sv "$1"/stats.sv "$1"/event_column.sv tests/regs/stats_tb.sv
}

timeout 300 verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module stats_tb tests/regs/lint.vlt $(unit_sources "$rtl") \
  > "$out/stats_lint.log" 2>&1 || { head -n 30 "$out/stats_lint.log"; fail "stats bench lint (see $out/stats_lint.log)"; }

build_stats() {
  timeout 600 verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module stats_tb -Mdir "$2/obj" -o stats_tb $(unit_sources "$1") > "$2/build.log" 2>&1
}

mkdir -p "$out/stats"
build_stats "$rtl" "$out/stats" || { tail -n 30 "$out/stats/build.log"; fail "stats bench build (see $out/stats/build.log)"; }
timeout 300 "$out/stats/obj/stats_tb" > "$out/stats/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^  |^longest' "$out/stats/sim.log"
[ $status -ne 0 ] && { grep -m 3 '%Error' "$out/stats/sim.log"; fail "stats bench: simulator exit status $status"; }
grep -qE '^[0-9]+ groups, 0 failed$' "$out/stats/sim.log" && grep -qx 'PASS' "$out/stats/sim.log" \
  || fail "stats bench (see $out/stats/sim.log)"

# PLANTED FAULTS
# Each row plants one fault in a copy of the unit and names the check that
# must stop the bench, with its fields apart by @. A row whose text is not
# found once fails.
plants=(
  "slot_wait@stats.sv@ready[p] = slot_valid[p] & ~slot_wait[p] & ~take[p];@ready[p] = slot_valid[p] & ~take[p];@read in the cycle it is written@stats"
  "read_last@stats.sv@read_choose  = read_waiting && !(@read_choose  = read_waiting && port_any == '0 && !(@not done 5 cycles after its start@stats"
  "one_slot@stats.sv@free[p][s]  = !slot_valid[p][s] || take[p][s];@free[p][s]  = s == 0 && (!slot_valid[p][s] || take[p][s]);@lost, every slot in use@stats"
  "port_order@stats.sv@if (port_any[turn])       port_choose[turn]  = 1'b1;@if (port_any[0])          port_choose[0]     = 1'b1;@overflows@stats"
  "column_row@event_column.sv@row_sum   <= row_read;@row_sum   <= row + 1'b1;@event_column: row@stats"
  "shadow_read@regs.sv@assign shadow_read_enable = loaded && !shadow_write;@assign shadow_read_enable = loaded;@regs: shadow word@regs"
)

for row in "${plants[@]}"; do
  IFS='@' read -r name file from to message bench <<< "$row"
  copy="$out/plant_$name"
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$rtl"/*.sv "$copy/rtl/"
  python3 - "$copy/rtl/$file" "$from" "$to" <<'PLANT' || fail "plant $name: text not found once in $file"
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PLANT
  if [ "$bench" = stats ]; then
    build_stats "$copy/rtl" "$copy" || fail "plant $name: build (see $copy/build.log)"
    timeout 300 "$copy/obj/stats_tb" > "$copy/sim.log" 2>&1
  else
    REGS_RTL="$copy/rtl" REGS_TEST_DIR="$copy/regs" REGS_TIMEOUT=300 bash tests/regs/run.sh --bench-only > "$copy/sim.log" 2>&1
  fi
  if grep -q "Assertion failed.*$message" "$copy/sim.log" "$copy/regs/sim.log" 2> /dev/null; then
    echo "PASS plant $name stopped by: $message"
  else
    fail "plant $name: the check '$message' did not fire (see $copy)"
  fi
done

echo "regs bench: PASS"
