#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BANK_LEAD_DIR:-build/sdram/bank-lead}
mkdir -p "$out"

# PLANTED CASE
# A copy of the controller sets BA with the ACTIVE command instead of a clock
# ahead of it, as before the fabric register of BA1 was given two clocks. The
# bank check in sdram_io must stop the bench on it.
python3 - rtl/sdram/sdram_ctrl.sv "$out/sdram_ctrl.sv" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, lead = re.subn(r"\n[ \t]*if \(pick == PICK_CALIBRATION\)\s+ba\s*<=[^;]*;\n[ \t]*else if [^\n]*ba\s*<=[^;]*;", "", text)
text, active = re.subn(r"(command = CMD_ACTIVE;)", r"\1\n          ba <= burst_addr[10:9];", text)
if lead != 1 or active != 1:
    sys.exit(f"bank lead: expected 1 early bank load and 1 ACTIVE, found {lead} and {active}")
open(sys.argv[2], "w").write(text)
PY

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_retention_side \
  -Mdir "$out/obj" -o tb_retention_side \
  tb/prims/ODDRX1F.sv rtl/common/slice_pkg.sv rtl/sdram/sdram_pkg.sv \
  rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_fifo.sv \
  rtl/sdram/retention_pool.sv "$out/sdram_ctrl.sv" rtl/sdram/sdram_io.sv rtl/sdram/retention_side.sv \
  tb/models/sdram_model.sv tests/sdram/tb_retention_side.sv tests/sdram/harness.cpp \
  > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }

# CHECK
# The bench must fail, and on the bank check, not on anything else.
status=0
timeout 600 "$out/obj/tb_retention_side" > "$out/run.log" 2>&1 || status=$?
if [ "$status" -eq 0 ] || grep -q '^PASS' "$out/run.log"; then
  echo "FAIL bank lead: the bench passed with BA set together with ACTIVE"
  exit 1
fi
if ! grep -q 'BA changed from' "$out/run.log"; then
  tail -n 20 "$out/run.log"
  echo "FAIL bank lead: the bench failed, but not on the bank check"
  exit 1
fi
grep -m 1 'BA changed from' "$out/run.log"
echo "PASS bank lead: the bank check caught BA set together with ACTIVE"
