#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/link/sim}
mkdir -p "$out"
cd "$root"

sources=(
  tb/prims/DELAYF.sv tb/prims/IDDRX2F.sv tb/prims/ODDRX2F.sv tb/prims/ECLKSYNCB.sv tb/prims/CLKDIVF.sv
  rtl/common/slice_pkg.sv rtl/link/link_code_pkg.sv
  rtl/common/sync_bit.sv rtl/common/cdc_fifo.sv rtl/common/ram_sdp.sv rtl/common/hold_stage.sv
  rtl/link/link_queue.sv rtl/link/link_lane_rx.sv rtl/link/link_lane_tx.sv rtl/link/link_train.sv
  rtl/link/link_deskew.sv rtl/link/link_rx_filter.sv rtl/link/link_tx_mux.sv rtl/link/link_fifo.sv
  rtl/link/link_rx_frame.sv rtl/link/link_rx_buffer.sv rtl/link/link_tx_frame.sv rtl/link/link_clocking.sv
  rtl/link/link_side.sv rtl/link/link_core_rx.sv rtl/link/link_staging.sv rtl/link/link_core_tx.sv
  rtl/link/host_link.sv
)

# bring-up bench, then traffic, faults and resets around the crossings
for bench in tb_host_link tb_link_traffic; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module "$bench" -Mdir "$out/$bench" -o "$bench" \
    "${sources[@]}" "tests/link/$bench.sv" > "$out/$bench.build.log" 2>&1 \
    || { tail -30 "$out/$bench.build.log"; exit 1; }

  "$out/$bench/$bench" | tee "$out/$bench.log"
  grep -q "^[0-9]* passed, 0 failed$" "$out/$bench.log"
done

# Planted faults: an eighth maximum grant into held staging, and a host
# event whose tag runs far ahead of the grants sent, must stop the run at
# their checks, which otherwise guard every run silently.
for plant in "overfill:link_staging: grant overfills staging" \
             "tag_window:link_core_tx: event tag of port 0 outside its window"; do
  name=${plant%%:*}
  message=${plant#*:}
  "$out/tb_host_link/tb_host_link" "+plant_$name" > "$out/plant_$name.log" 2>&1 || true
  if ! grep -qF "$message" "$out/plant_$name.log" || grep -q "^MISS planted" "$out/plant_$name.log"; then
    echo "FAIL the planted $name was not caught"
    exit 1
  fi
  echo "planted $name caught"
done
