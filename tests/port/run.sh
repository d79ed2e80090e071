#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
# PORT_RTL can name a changed copy of rtl/port, to see the bench catch a fault.
port=${PORT_RTL:-rtl/port}
out=${PORT_TEST_DIR:-$root/build/front/tests}
mkdir -p "$out"

sources=(
  rtl/common/slice_pkg.sv "$port/port_pkg.sv" "$port/crc32_pkg.sv"
  rtl/common/cdc_fifo.sv rtl/common/sync_bit.sv rtl/common/ram_sdp.sv
  tb/prims/DELAYG.sv tb/prims/IDDRX1F.sv tb/prims/ODDRX1F.sv
  "$port/stream_prefetch.sv" "$port/skid_buffer.sv" "$port/rgmii_rx.sv" "$port/rx_parser.sv"
  "$port/rx_forward_buffer.sv" "$port/link_monitor.sv" "$port/port_rx.sv"
  "$port/rgmii_tx.sv" "$port/port_tx_mac.sv" "$port/fcs_append.sv"
  "$port/header_templates.sv" "$port/resend_buffer.sv" "$port/frame_builder.sv"
  tests/port/ooc_port_top.sv
)

# LINT
verilator --lint-only -Wall tests/port/lint.vlt "${sources[@]}" --top-module ooc_port_top

# SIMULATION
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module port_tb -Mdir "$out/obj" -o port_tb "${sources[@]}" tests/port/port_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/port_tb" | tee "$out/sim.log"

# A run without its closing count line, or with any failure, fails.
grep -Eq '^[0-9]+ passed, 0 failed$' "$out/sim.log"
