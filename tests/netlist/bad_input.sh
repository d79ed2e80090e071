#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# Run the netlist smoke test on a copy of the netlist with one CRC LUT of
# port 0 inverted. The check passes only if the testbench itself fails the
# run, not if the conversion or the build stops it.
netlist=${1:-build/synth/slice_top.json}
cell=${NETSIM_BAD_CELL:-g_port[0].u_frame_builder.u_fcs.crc_next_LUT4_Z}
out=build/netsim/bad
mkdir -p "$out"

python3 tests/netlist/mutate_lut.py "$netlist" "$out/slice_top.json" "$cell" || exit 1
NETSIM_DIR=$out bash tests/netlist/run.sh "$out/slice_top.json" | tee "$out/run.out"
status=${PIPESTATUS[0]}

if [ "$status" -eq 0 ]; then
  echo "bad_input: the netlist with $cell changed passes the smoke test"
  exit 1
fi
if ! grep -qE '^FAIL ' "$out/smoke.log" 2>/dev/null; then
  echo "bad_input: the run stopped before the testbench gave a verdict"
  exit 1
fi
echo "bad_input: the changed netlist fails as it must: $(grep -E '^FAIL ' "$out/smoke.log" | tail -1)"
