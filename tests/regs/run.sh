#!/usr/bin/env bash
# Builds the register unit testbench in Verilator and runs it.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# REGS_RTL can name a changed copy of rtl/regs, to see the bench catch a fault.
rtl=${REGS_RTL:-rtl/regs}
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
echo "regs bench: PASS"
