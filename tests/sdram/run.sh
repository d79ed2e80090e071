#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# SDRAM_RTL can name a changed copy of rtl/sdram, to see the bench catch a fault.
sdram=${SDRAM_RTL:-rtl/sdram}
out=${SDRAM_TEST_DIR:-build/sdram/tb}
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_retention_side \
  -Mdir "$out" -o tb_retention_side \
  tb/prims/ODDRX1F.sv rtl/common/slice_pkg.sv "$sdram/sdram_pkg.sv" \
  rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_fifo.sv \
  "$sdram/retention_pool.sv" "$sdram/sdram_ctrl.sv" "$sdram/sdram_io.sv" "$sdram/retention_side.sv" \
  tb/models/sdram_model.sv tests/sdram/tb_retention_side.sv tests/sdram/harness.cpp \
  > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }

"$out/tb_retention_side" | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
bash tests/sdram/bank_lead.sh
