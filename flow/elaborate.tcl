set files [split [string trim [read [open $::env(FILES)]]] "\n"]

yosys read_slang -D SYNTHESIS flow/ecp5_cells_bb.sv {*}$files --top $::env(TOP)
yosys proc
yosys flatten
yosys opt_expr -keepdc
yosys opt_clean
yosys write_json $::env(NETLIST)
