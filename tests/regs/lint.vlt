`verilator_config
// The unit's own files are linted with the rest of the RTL.
lint_off -file "*rtl/*"

// Bench idioms: blocking and delayed assignments from initial blocks,
// unsized constants into int arguments and delays held in variables.
lint_off -rule BLKSEQ -file "*tests/regs/regs_tb.sv"
lint_off -rule INITIALDLY -file "*tests/regs/regs_tb.sv"
lint_off -rule PROCASSINIT -file "*tests/regs/regs_tb.sv"
lint_off -rule WIDTHEXPAND -file "*tests/regs/regs_tb.sv"
lint_off -rule WIDTHTRUNC -file "*tests/regs/regs_tb.sv"
lint_off -rule UNUSEDSIGNAL -file "*tests/regs/regs_tb.sv"
lint_off -rule ZERODLY -file "*tests/regs/regs_tb.sv"
lint_off -rule SYNCASYNCNET -file "*tests/regs/regs_tb.sv"
lint_off -rule BLKSEQ -file "*tests/regs/stats_tb.sv"
lint_off -rule INITIALDLY -file "*tests/regs/stats_tb.sv"
lint_off -rule PROCASSINIT -file "*tests/regs/stats_tb.sv"
lint_off -rule WIDTHEXPAND -file "*tests/regs/stats_tb.sv"
lint_off -rule WIDTHTRUNC -file "*tests/regs/stats_tb.sv"
lint_off -rule UNUSEDSIGNAL -file "*tests/regs/stats_tb.sv"
lint_off -rule ZERODLY -file "*tests/regs/stats_tb.sv"
lint_off -rule SYNCASYNCNET -file "*tests/regs/stats_tb.sv"
