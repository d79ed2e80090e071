`verilator_config
// core_rst also feeds a two-flop synchronizer into each link clock, where a
// core reset retrains the side, so it is both an asynchronous reset and data
lint_off -rule SYNCASYNCNET -file "*rtl/top/slice_top.sv" -match "*core_rst*"
// The local copies of the core and SDRAM resets are used the same way: the
// scheduler gates a RAM write with its reset, and each retention side clears
// its ports on an SDRAM reset.
lint_off -rule SYNCASYNCNET -file "*rtl/engine/tx_control.sv" -match "*u_tx_control.rst*"
lint_off -rule SYNCASYNCNET -file "*rtl/sdram/retention_side.sv" -match "*sdram_rst*"
