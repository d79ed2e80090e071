set files [split [string trim [read [open build/synth/slice_top.f]]] "\n"]

yosys read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
foreach unit {tx_control port_rx frame_builder port_tx_mac host_link retention_side regs} {
  yosys read_json build/synth/$unit.unit.json
}
yosys read_slang -D SYNTHESIS flow/ecp5_cells_bb.sv {*}$files --top slice_top
yosys synth_ecp5 -top slice_top -nowidelut -json build/synth/slice_top.mapped.json
yosys tee -o build/synth/utilization.txt stat
