#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

models=${NETSIM_MODELS:-tests/netlist/models}
out=${NETSIM_MODELS_DIR:-build/netsim/models}
mkdir -p "$out"
rm -f "$out/models.log"

verilator --binary -j 1 -Wall -Wno-PINMISSING -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-WIDTHEXPAND -Wno-PROCASSINIT \
  --top-module models_tb -Mdir "$out/obj" -o ../models_sim \
  "$models"/*.sv tests/netlist/models_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL models: build, see $out/build.log"; exit 1; }

"$out/models_sim" > "$out/models.log" 2>&1
status=$?
cat "$out/models.log"
[ $status -eq 0 ] && grep -q '^PASS models' "$out/models.log"
