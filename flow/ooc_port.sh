#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OOC_PORT_DIR:-$root/build/front/ooc-port}
seed=${1:-1}
mkdir -p "$out"
cd "$root"

# SYNTHESIS
# One port as the device top level wires it: receive, builder and MAC. The
# DDR I/O registers need pins, so fabric stand-ins take their place here.
sources=(
  tests/port/ooc_io_standins.sv
  rtl/common/slice_pkg.sv rtl/port/port_pkg.sv rtl/port/crc32_pkg.sv
  rtl/common/cdc_fifo.sv rtl/common/sync_bit.sv rtl/common/ram_sdp.sv
  rtl/port/stream_prefetch.sv rtl/port/skid_buffer.sv rtl/port/rgmii_rx.sv rtl/port/rx_parser.sv
  rtl/port/rx_forward_buffer.sv rtl/port/link_monitor.sv rtl/port/port_rx.sv
  rtl/port/rgmii_tx.sv rtl/port/port_tx_mac.sv rtl/port/fcs_append.sv
  rtl/port/header_templates.sv rtl/port/resend_buffer.sv rtl/port/frame_builder.sv
  tests/port/ooc_port_top.sv
)

yosys -q -l "$out/synth.log" -p "
  read_slang ${sources[*]} --top ooc_port_top
  synth_ecp5 -top ooc_port_top -json $out/ooc_port.json
  tee -o $out/cells.txt stat
"

# Per-unit cell counts come from synthesizing each unit alone.
for unit in port_rx port_tx_mac frame_builder; do
  yosys -q -l "$out/synth_$unit.log" -p "
    read_slang ${sources[*]} --top $unit
    synth_ecp5 -top $unit
    tee -o $out/cells_$unit.txt stat
  "
done

# PLACE AND ROUTE
# Each clock is asked for a third above its use: 90 MHz core, 125 MHz RGMII.
cat > "$out/clocks.py" <<'PY'
ctx.addClock("core_clk", 120)
ctx.addClock("tx_clk", 167)
ctx.addClock("tx_clk90", 167)
ctx.addClock("rgmii_rxc", 167)
PY

# nextpnr exits non-zero on a missed clock, and the summary below still runs.
rm -f "$out/report.json"
placed=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --threads 1 \
  --json "$out/ooc_port.json" --pre-pack "$out/clocks.py" --seed "$seed" \
  --report "$out/report.json" --log "$out/pnr.log" > /dev/null 2>&1 || placed=$?

# CHECK
# Every clock must meet its target. A missing figure fails the run.
python3 - "$out/report.json" "$placed" <<'PY'
import json, os, sys
if not os.path.exists(sys.argv[1]):
    print("no timing report, place and route stopped early")
    sys.exit(1)
targets = {"core_clk": 120.0, "tx_clk": 167.0, "tx_clk90": 167.0, "rgmii_rxc": 167.0}
report = json.load(open(sys.argv[1]))
fmax = report.get("fmax", {})
failed = False
for clock, target in targets.items():
    entry = next((v for k, v in fmax.items() if k.startswith(clock)), None)
    if clock == "tx_clk90" and entry is None:
        print(f"{clock:10s} drives only the TXC output register, no internal path")
        continue
    if entry is None:
        print(f"{clock:10s} missing from the timing report")
        failed = True
        continue
    achieved = entry["achieved"]
    verdict = "met" if achieved >= target else "MISSED"
    failed |= achieved < target
    print(f"{clock:10s} {achieved:7.1f} MHz against {target:5.1f} MHz  {verdict}")
util = report.get("utilization", {})
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
    if cell in util:
        print(f"{cell:12s} {util[cell]['used']:6d}")
if sys.argv[2] != "0":
    print(f"nextpnr exit status {sys.argv[2]}")
    failed = True
sys.exit(1 if failed else 0)
PY
