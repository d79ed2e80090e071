#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/link/sim}
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_host_link -Mdir "$out/obj" -o tb_host_link \
  tb/prims/DELAYF.sv tb/prims/IDDRX2F.sv tb/prims/ODDRX2F.sv tb/prims/ECLKSYNCB.sv tb/prims/CLKDIVF.sv \
  rtl/common/slice_pkg.sv rtl/link/link_code_pkg.sv \
  rtl/common/sync_bit.sv rtl/common/cdc_fifo.sv rtl/common/ram_sdp.sv rtl/common/hold_stage.sv \
  rtl/link/link_queue.sv rtl/link/link_lane_rx.sv rtl/link/link_lane_tx.sv rtl/link/link_train.sv \
  rtl/link/link_deskew.sv rtl/link/link_rx_frame.sv rtl/link/link_tx_frame.sv rtl/link/link_clocking.sv \
  rtl/link/link_side.sv rtl/link/link_core_rx.sv rtl/link/link_staging.sv rtl/link/link_core_tx.sv \
  rtl/link/host_link.sv tests/link/tb_host_link.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/tb_host_link" | tee "$out/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"
