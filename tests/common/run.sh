#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# STAGES_RTL can name a directory with changed copies of both stages, to see
# the bench catch a fault. With --bench-only the planted faults are not run.
rtl=${STAGES_RTL:-rtl/common}
mode=${1:-all}
out=${STAGES_TEST_DIR:-$root/build/stages-bench}
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo "stages bench: FAIL"
  exit 1
}

command -v verilator > /dev/null || fail "tools: verilator not found"
command -v timeout > /dev/null || fail "tools: timeout not found"
command -v python3 > /dev/null || fail "tools: python3 not found"

sources=("$rtl/hold_stage.sv" "$rtl/receive_stage.sv" tests/common/stages_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# LINT
timeout 300 verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module stages_tb "${sources[@]}" \
  > "$out/lint.log" 2>&1 || { head -n 30 "$out/lint.log"; fail "lint (see $out/lint.log)"; }
echo "PASS lint"

# BUILD
timeout 600 verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module stages_tb -Mdir "$out/obj" -o stages_tb "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; fail "build (see $out/build.log)"; }

# RUN
timeout 300 "$out/obj/stages_tb" "${STAGES_PLUSARGS:-+seed=1}" > "$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|ERROR) |^  ' "$out/sim.log"
[ $status -eq 124 ] && fail "run: time-out"
[ $status -ne 0 ] && fail "run: simulator exit status $status"
if grep -q '^FAIL\|^ERROR' "$out/sim.log" || ! grep -qx 'PASS' "$out/sim.log" \
   || [ "$(grep -c '^PASS [a-z_]*_stage: ' "$out/sim.log")" -ne 2 ]; then
  echo "stages bench: FAIL"
  exit 1
fi
if [ "$mode" = --bench-only ]; then
  echo "stages bench: PASS"
  exit 0
fi

# PLANTED FAULTS
# Each plant changes one stage in a copy of both and names the error that
# must stop the bench. A plant whose text is not found once fails.
plant() {
  local name=$1 file=$2 from=$3 to=$4 message=$5
  local copy="$out/plant_$name"
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$rtl/hold_stage.sv" "$rtl/receive_stage.sv" "$copy/rtl/"
  python3 - "$copy/rtl/$file" "$from" "$to" <<'PLANT' || fail "plant $name: text not found once in $file"
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PLANT
  STAGES_RTL="$copy/rtl" STAGES_TEST_DIR="$copy" bash tests/common/run.sh --bench-only > "$copy/run.log" 2>&1
  if grep -q "^ERROR .*$message" "$copy/sim.log" 2> /dev/null && grep -q '^stages bench: FAIL' "$copy/run.log"; then
    echo "PASS plant $name stopped by: $(grep -m 1 "^ERROR .*$message" "$copy/sim.log")"
  else
    fail "plant $name: the error '$message' was not reported (see $copy)"
  fi
}

# An empty hold stage that takes without its own ready.
plant hold_ready hold_stage.sv \
  "else           next_valid = in_valid && in_ready;" \
  "else           next_valid = in_valid;" \
  "hold_stage: out_valid with no record taken"

# Receive entries loaded from the input data one cycle late.
plant receive_late receive_stage.sv \
  $'  always_ff @(posedge clk) begin\n    if (take && !write_slot) entry_0 <= in_data;\n    if (take && write_slot)  entry_1 <= in_data;' \
  $'  logic [WIDTH-1:0] late_data;\n  always_ff @(posedge clk) late_data <= in_data;\n\n  always_ff @(posedge clk) begin\n    if (take && !write_slot) entry_0 <= late_data;\n    if (take && write_slot)  entry_1 <= late_data;' \
  "receive_stage: out_data [0-9a-f]*, expected"

# A receive stage that is ready while it is held in reset.
plant receive_reset_ready receive_stage.sv \
  "      in_ready   <= 1'b0;" \
  "      in_ready   <= 1'b1;" \
  "receive_stage: in_ready high in reset"

echo "stages bench: PASS"
