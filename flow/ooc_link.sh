#!/usr/bin/env bash
# Usage: flow/ooc_link.sh [seed]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OOC_LINK_DIR:-$root/build/link/ooc}
seed=${1:-1}
mkdir -p "$out"
cd "$root"

# SYNTHESIS
# nextpnr refuses DELAYF out of context because it must sit on a pin, so
# fabric stand-ins take the place of the I/O cells and the edge clock.
sources=(
  tests/link/ooc_io_standins.sv
  rtl/common/slice_pkg.sv rtl/link/link_code_pkg.sv
  rtl/common/sync_bit.sv rtl/common/cdc_fifo.sv rtl/common/ram_sdp.sv rtl/common/hold_stage.sv
  rtl/link/link_queue.sv rtl/link/link_lane_rx.sv rtl/link/link_lane_tx.sv
  rtl/link/link_train.sv rtl/link/link_deskew.sv rtl/link/link_rx_filter.sv
  rtl/link/link_tx_mux.sv rtl/link/link_fifo.sv rtl/link/link_rx_frame.sv
  rtl/link/link_tx_frame.sv rtl/link/link_clocking.sv rtl/link/link_side.sv
  rtl/link/link_core_rx.sv rtl/link/link_staging.sv rtl/link/link_core_tx.sv
  rtl/link/host_link.sv
)

yosys -q -l "$out/synth.log" -p "
  read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
  read_slang ${sources[*]} --top host_link
  synth_ecp5 -top host_link -json $out/host_link.json
  tee -o $out/cells.txt stat
"

# PLACE AND ROUTE
# Each clock is asked for a third above its use: 90 MHz core, 150 MHz link.
# With the stand-ins each link clock is its pin.
cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk", 120)
ctx.addClock("l_rx_clk", 200)
ctx.addClock("r_rx_clk", 200)
PY

# nextpnr exits non-zero when a clock misses, so its status is kept and
# the check below still prints every figure. An old report is removed
# first, so a crash leaves no report and fails the check.
rm -f "$out/report.json"
pnr_status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$out/host_link.json" --pre-pack "$out/clocks.py" --seed "$seed" \
  --report "$out/report.json" --log "$out/pnr.log" > "$out/pnr.out" 2>&1 || pnr_status=$?

# CHECK
# Every clock must meet its target. A missing figure fails the run.
python3 - "$out/report.json" "$pnr_status" <<'PY'
import json, sys
targets = {"clk": 120.0, "l_rx_clk": 200.0, "r_rx_clk": 200.0}
print(f"nextpnr exit status {sys.argv[2]}")
report = json.load(open(sys.argv[1]))
fmax = report.get("fmax", {})
failed = False
for clock, target in targets.items():
    entry = next((v for k, v in fmax.items() if k.replace("$glbnet$", "") == clock), None)
    if entry is None:
        print(f"{clock:10s} missing from the timing report")
        failed = True
        continue
    achieved = entry["achieved"]
    verdict = "met" if achieved >= target else "MISSED"
    failed |= achieved < target
    print(f"{clock:10s} {achieved:7.1f} MHz against {target:5.1f} MHz  {verdict}")
util = report.get("utilization", {})
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
    if cell in util:
        print(f"{cell:12s} {util[cell]['used']:6d}")
sys.exit(1 if failed or sys.argv[2] != "0" else 0)
PY
