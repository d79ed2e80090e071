#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:-1}
out=${OOC_SDRAM_DIR:-build/sdram/ooc}/seed$seed
mkdir -p "$out"

# SYNTHESIS
sources="rtl/common/slice_pkg.sv rtl/sdram/sdram_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv
  rtl/common/cdc_fifo.sv rtl/sdram/retention_pool.sv rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_io.sv
  rtl/sdram/retention_side.sv"
# nextpnr cannot place an ODDRX1F, a tristate or an I/O register without
# its pad. Out of context the clock output is mapped to a plain register,
# each DQ tristate to a gate, and the pad registers lose syn_useioff.
cat > "$out/pad_stand_in.v" <<'V'
module ODDRX1F (input D0, input D1, input SCLK, input RST, output Q);
  \$_DFF_P_ q (.C(SCLK), .D(D1 & ~D0 & ~RST), .Q(Q));
endmodule
module \$_TBUF_ (input A, input E, output Y);
  LUT4 #(.INIT(16'h8888)) gate (.A(A), .B(E), .C(1'b0), .D(1'b0), .Z(Y));
endmodule
V
yosys -q -l "$out/yosys.log" -p "read_verilog -lib -specify +/ecp5/cells_bb.v;
  read_slang -D SYNTHESIS $(echo $sources) --top retention_side;
  hierarchy -top retention_side; techmap -map $out/pad_stand_in.v;
  synth_ecp5 -top retention_side -nowidelut;
  techmap -map $out/pad_stand_in.v; opt_clean;
  setattr -unset syn_useioff t:TRELLIS_FF;
  write_json $out/retention_side.json;
  tee -o $out/utilization.txt stat"

# CLOCKS
# The unit is timed a third faster than its clocks: 90 MHz core and
# 133.33 MHz SDRAM become 120 MHz and 177.78 MHz.
cat > "$out/clocks.sdc" <<'SDC'
create_clock -period 8.333 [get_ports clk]
create_clock -period 5.625 [get_ports sdram_clk]
create_clock -period 5.625 [get_ports sdram_clk_shift]
SDC

# PLACE AND ROUTE
# The static placer is the one of the full-chip flow.
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --threads 1 \
  --json "$out/retention_side.json" --sdc "$out/clocks.sdc" --seed "$seed" \
  --report "$out/report.json" -l "$out/nextpnr.log" > /dev/null 2>&1 || status=$?

# SUMMARY
grep -E "Max frequency for clock|Max delay|TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW" "$out/nextpnr.log" | tail -n 20
grep -E "DP16KD|TRELLIS_DPR16X4|LUT4|Number of cells" "$out/utilization.txt" | head -n 8
exit "${status:-0}"
