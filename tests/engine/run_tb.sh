#!/bin/sh
# Builds and runs the tx_control bring-up testbench in Verilator.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/engine/tb}
mkdir -p "$out"

engine=$(ls "$root"/rtl/engine/*.sv | grep -v _pkg.sv)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module tb_tx_control -Mdir "$out/obj" \
  "$root/rtl/common/slice_pkg.sv" "$root/rtl/engine/engine_pkg.sv" "$root/rtl/common/ram_sdp.sv" \
  "$root/rtl/common/hold_stage.sv" \
  $engine "$root/tests/engine/tb_tx_control.sv" > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }

"$out/obj/Vtb_tx_control" "$@" | tee "$out/run.log"

# A forced read of the word being written must stop the run at the RAM
# check, which otherwise guards every run silently.
"$out/obj/Vtb_tx_control" +plant_collision > "$out/plant.log" 2>&1 || true
if ! grep -q "engine_ram: word [0-9]* read in the cycle it is written" "$out/plant.log" \
   || grep -q "^PASS\|not caught" "$out/plant.log"; then
  echo "FAIL the read-during-write check missed its planted case"
  exit 1
fi
echo "planted read-during-write caught"

# Verilator prints its own report after $finish, so the verdict line is
# searched for rather than taken from the end.
grep -qx PASS "$out/run.log" && ! grep -q "ERROR\|^FAIL\|%Error" "$out/run.log"
