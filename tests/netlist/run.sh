#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/synth/slice_top.json}
out=${NETSIM_DIR:-build/netsim/run}
test=${NETSIM_TEST:-smoke}
jobs=${NETSIM_JOBS:-3}
limit=${NETSIM_SECONDS:-5400}

fail() {
  echo "FAIL netlist $test: $*"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"
for tool in yosys yosys-config verilator; do
  command -v "$tool" > /dev/null || fail "$tool is not on the PATH"
done
cells=$(yosys-config --datdir)/ecp5
for file in common_sim.vh ccu2c_sim.vh; do
  [ -s "$cells/$file" ] || fail "no $cells/$file"
done
mkdir -p "$out"
rm -f "$out/$test.log"

# INPUTS
# The conversion and build are redone only when the content of one of
# their inputs or a tool version changes.
signature=$( {
  echo "${NETSIM_NAMES:-}"
  yosys -V
  verilator --version
  find "$netlist" tests/netlist/run.sh tests/netlist/models tb/prims tb/models tb/top tb/tests \
    model/src model/include "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" -type f | sort | xargs cat
} | sha256sum)
start=$SECONDS
if [ -x "$out/tb_sim" ] && [ "$signature" = "$(cat "$out/inputs.sha" 2> /dev/null)" ]; then
  echo "netlist testbench is up to date"
else
  rm -f "$out/inputs.sha" "$out/tb_sim" "$out/slice_top.v"

  # NETLIST TO VERILOG
  # The tristate buffers are mapped with the yosys cell library, so they
  # reach the simulator as plain conditional assignments. Internal names
  # are replaced by short generated ones, which cuts the generated C++ to
  # less than half its size. The ports and the nets that tb_top.sv looks at
  # keep their names. NETSIM_NAMES=keep keeps every name for debugging.
  hide="rename -hide c:*; rename -hide w:* x:* %d w:core_rst %d w:tx_rst %d w:sdram_rst %d w:rx_rst %d w:sublink_up %d"
  if [ "${NETSIM_NAMES:-}" = keep ]; then hide=""; fi
  yosys -q -l "$out/convert.log" -p "read_json $netlist; hierarchy -top slice_top; \
    techmap -map +/simcells.v t:\$_TBUF_; cd slice_top; $hide; cd; select -module slice_top; \
    write_verilog -noattr -selected $out/slice_top.v" > /dev/null 2>&1 \
    || fail "conversion to Verilog, see $out/convert.log"
  [ -s "$out/slice_top.v" ] || fail "conversion wrote no $out/slice_top.v"

  # FABRIC MODELS
  # The installed cells_sim.v is not read as a whole, because it declares
  # DP16KD as an empty black box that would clash with the model in
  # tests/netlist/models. This generated file pulls in the two files of it
  # that hold the LUT, flip-flop, carry and distributed RAM models.
  printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > "$out/fabric_cells.v"

  # TESTBENCH BUILD
  verilator --cc --exe --build --timing --timescale 1ns/1fs \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --top-module tb_top -Mdir "$out/obj" -o ../tb_sim -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
    -CFLAGS "-std=c++17 -O1 -I$PWD/model/include -I$PWD/tb/top -I$PWD/tb/tests" \
    -I"$cells" "$out/fabric_cells.v" tests/netlist/models/*.sv "$out/slice_top.v" \
    tb/prims/*.sv tb/models/*.sv tb/top/tb_top.sv \
    "$PWD"/tb/top/*.cpp "$PWD"/tb/tests/*.cpp "$PWD"/model/src/*.cpp \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "testbench build, see $out/build.log"; }
  [ -x "$out/tb_sim" ] || fail "the build left no $out/tb_sim"
  echo "$signature" > "$out/inputs.sha"
  echo "netlist testbench built in $((SECONDS - start)) s"
fi
built=$SECONDS

# RUN
timeout "$limit" "$out/tb_sim" +test="$test" > "$out/$test.log" 2>&1
status=$?
verdict=$(grep -E '^(PASS|FAIL) ' "$out/$test.log" | tail -1)
if [ $status -eq 124 ]; then verdict="FAIL $test: wall-clock limit of $limit s"; fi
if [ -z "$verdict" ]; then verdict="FAIL $test: no verdict, exit status $status"; fi
if [ $status -ne 0 ] && [ "${verdict%% *}" = PASS ]; then verdict="FAIL $test: exit status $status"; fi
echo "netlist $verdict, run took $((SECONDS - built)) s, log in $out/$test.log"
[ "${verdict%% *}" = PASS ]
