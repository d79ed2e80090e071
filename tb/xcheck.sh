#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/tb/xcheck
mkdir -p "$out"

rtl=(rtl/common/slice_pkg.sv)
while IFS= read -r f; do rtl+=("$f"); done < <(find rtl -name '*_pkg.sv' ! -name slice_pkg.sv | sort)
while IFS= read -r f; do rtl+=("$f"); done < <(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)

# Icarus cannot parse the RTL itself, so yosys elaborates it into plain
# Verilog first, keeping every register, memory and four-state mux and
# leaving the device primitives to the behavioural models. The second top
# only shortens the SDRAM power-up wait.
if ! yosys -q -l "$out/yosys.log" -p "read_slang flow/ecp5_cells_bb.sv ${rtl[*]} tb/top/xcheck_params.sv --top slice_top --top xcheck_params;
    hierarchy -top slice_top; proc; opt_clean; memory -nomap; bmuxmap; demuxmap; bwmuxmap; opt_clean;
    write_verilog -noattr $out/slice_top_elab.v" > /dev/null 2>&1; then
  grep -i error "$out/yosys.log" | head -20
  echo "FAIL xcheck: yosys could not elaborate the design"
  exit 1
fi

# the testbench file comes first so that its timescale covers the design
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb tb/top/xcheck_tb.sv tb/top/xcheck_sdram.sv tb/prims/*.sv "$out/slice_top_elab.v" \
    > "$out/compile.log" 2>&1; then
  tail -30 "$out/compile.log"
  echo "FAIL xcheck: Icarus could not compile the design"
  exit 1
fi

timeout "${TB_XCHECK_SECONDS:-1500}" vvp -n "$out/xcheck.vvp" +pll_lock_us=2 +xcheck_ns=5000 "$@" > "$out/run.log" 2>&1
status=$?
tail -12 "$out/run.log"
if [ $status -eq 124 ]; then echo "FAIL xcheck: time limit"; exit 1; fi
grep -q '^PASS xcheck' "$out/run.log" && [ $status -eq 0 ]
