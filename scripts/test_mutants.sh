#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
scratch=${MUTANT_SELFTEST_DIR:-$root/build/mutants/selftest}
mkdir -p "$scratch"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
misses=0

report() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "ok    $name"
  else
    echo "MISS  $name"
    misses=$((misses + 1))
  fi
}

# expect NAME STATUS PATTERN... : the last command's status and output
expect() {
  local name=$1 want=$2 output=$3 status=$4
  shift 4
  local ok=0
  if [ "$want" = fail ] && [ "$status" -eq 0 ]; then ok=1; fi
  if [ "$want" = pass ] && [ "$status" -ne 0 ]; then ok=1; fi
  for pattern in "$@"; do
    grep -qE -- "$pattern" <<<"$output" || { ok=1; echo "      no match for '$pattern'"; }
  done
  [ $ok -eq 0 ] || echo "$output" | sed 's/^/      /'
  report "$name" $ok
}

row() {
  # id file line original mutated check note
  local original=${4//\\/\\\\} mutated=${5//\\/\\\\}
  printf '%s\t99\t%s\t%s\tselftest\t%s\t%s\t%s\t%s\n' "$1" "$2" "$3" "${original//$'\t'/\\t}" "${mutated//$'\t'/\\t}" "$6" "${7:-}"
}

header=$(printf 'id\tseed\tfile\tline\toperator\toriginal\tmutated\tcheck\tnote')
pnr_line=$(grep -n '^nextpnr-ecp5 ' flow/pnr.sh | head -n 1 | cut -d: -f1)
pnr_text=$(sed -n "${pnr_line}p" flow/pnr.sh)
lpf_text=$(sed -n 1p constraints/slice.lpf)
clock_line=$(grep -n '^FREQUENCY PORT "ref_clk"' constraints/slice.lpf | cut -d: -f1)
clock_text=$(sed -n "${clock_line}p" constraints/slice.lpf)

# RUNNER VERDICTS
{
  echo "$header"
  row selftest-caught flow/pnr.sh "$pnr_line" "$pnr_text" "${pnr_text/--speed 8/--speed 6}" "python3 scripts/check_flow.py"
  row selftest-survived constraints/slice.lpf 1 "$lpf_text" "$lpf_text # planted" "true"
  row selftest-gone constraints/slice.lpf 1 "$lpf_text and more" "changed" "true"
  row selftest-equivalent constraints/slice.lpf 1 "$lpf_text" "$lpf_text # same" "true" "equivalent: only a comment changes"
  row selftest-moved flow/pnr.sh $((pnr_line + 3)) "$pnr_text" "${pnr_text/--85k/--45k}" "python3 scripts/check_flow.py"
  row selftest-eqgone constraints/slice.lpf 1 "$lpf_text and more" "changed" "true" "equivalent: its line is gone"
} > "$work/verdicts.tsv"
output=$(python3 scripts/mutants.py --table "$work/verdicts.tsv" run --scratch "$scratch" 2>&1)
status=$?
expect "runner verdicts" fail "$output" $status \
  "^selftest-caught +caught" "^selftest-survived +survived" "^selftest-gone +line gone" \
  "^selftest-equivalent +equivalent" "^selftest-moved +caught .*now line $pnr_line$" \
  "selftest-equivalent is equivalent and no later row" "^selftest-eqgone +line gone" "^2 passed, 3 failed$"

# Only caught faults: the run passes.
{
  echo "$header"
  row selftest-caught flow/pnr.sh "$pnr_line" "$pnr_text" "${pnr_text/CABGA554/CABGA381}" "python3 scripts/check_flow.py"
  row selftest-lpf constraints/slice.lpf "$clock_line" "$clock_text" "${clock_text/25/24}" "python3 scripts/check_pins.py constraints/slice.lpf"
  row selftest-flow Makefile "$(grep -n '^DEVICE' Makefile | cut -d: -f1)" "$(grep '^DEVICE' Makefile)" \
    "$(grep '^DEVICE' Makefile | sed 's/--85k/--45k/')" "python3 scripts/check_flow.py"
} > "$work/caught.tsv"
output=$(python3 scripts/mutants.py --table "$work/caught.tsv" run --scratch "$scratch" 2>&1)
expect "all caught passes" pass "$output" $? "^3 passed, 0 failed$"

# A check that fails on the unchanged tree makes no catch.
{
  echo "$header"
  row selftest-broken constraints/slice.lpf 1 "$lpf_text" "$lpf_text # planted" "false"
} > "$work/broken.tsv"
output=$(python3 scripts/mutants.py --table "$work/broken.tsv" run --scratch "$scratch" --only selftest-broken 2>&1)
expect "broken check" fail "$output" $? "FAILS" "^selftest-broken +not judged" "^0 passed, 1 failed$"

# An RTL fault that does not compile is not a catch.
rtl_line=$(grep -n 'assign' rtl/common/sync_bit.sv rtl/common/reset_sync.sv | head -n 1)
rtl_file=${rtl_line%%:*}
rtl_number=$(cut -d: -f2 <<<"$rtl_line")
rtl_text=$(sed -n "${rtl_number}p" "$rtl_file")
{
  echo "$header"
  row selftest-syntax "$rtl_file" "$rtl_number" "$rtl_text" "${rtl_text/assign/assign (}" "true"
} > "$work/syntax.tsv"
output=$(python3 scripts/mutants.py --table "$work/syntax.tsv" run --scratch "$scratch" --only selftest-syntax 2>&1)
expect "did not build" pass "$output" $? "^selftest-syntax +did not build" "^0 passed, 0 failed$"

# Too few planted faults fail the run.
{
  echo "$header"
  row selftest-caught flow/pnr.sh "$pnr_line" "$pnr_text" "${pnr_text/--speed 8/--speed 7}" "python3 scripts/check_flow.py"
} > "$work/few.tsv"
output=$(python3 scripts/mutants.py --table "$work/few.tsv" run --scratch "$scratch" 2>&1)
expect "fewer than three" fail "$output" $? "at least 3 are needed" "^1 passed, 0 failed$"

# BAD TABLES
printf 'id\tfile\n' > "$work/bad_header.tsv"
output=$(python3 scripts/mutants.py --table "$work/bad_header.tsv" run --scratch "$scratch" 2>&1)
expect "bad header" fail "$output" $? "must be the header"
{
  echo "$header"
  row selftest-note constraints/slice.lpf 1 "$lpf_text" "$lpf_text # x" "true" "looks harmless"
} > "$work/bad_note.tsv"
output=$(python3 scripts/mutants.py --table "$work/bad_note.tsv" run --scratch "$scratch" 2>&1)
expect "note without reason" fail "$output" $? "equivalent: <reason>"
output=$(python3 scripts/mutants.py --table "$work/missing.tsv" run --scratch "$scratch" 2>&1)
expect "missing table" fail "$output" $? "cannot read"

# DRAWS
for area in rtl constraints flow; do
  python3 scripts/mutants.py --table "$work/draw_a.tsv" draw --area $area --seed 77 > /dev/null 2>&1
  python3 scripts/mutants.py --table "$work/draw_b.tsv" draw --area $area --seed 77 > /dev/null 2>&1
done
cmp -s "$work/draw_a.tsv" "$work/draw_b.tsv" && [ "$(wc -l < "$work/draw_a.tsv")" -eq 4 ]
report "draws repeat with their seed" $?
output=$(python3 scripts/mutants.py --table "$work/draw_a.tsv" draw --area flow --seed 77 2>&1)
expect "draw refuses a used id" fail "$output" $? "already in the table"
output=$(python3 scripts/mutants.py --table "$work/draw_a.tsv" run --scratch "$scratch" --only rtl-77 --timeout 1 2>&1)
expect "time-out is a failure" fail "$output" $? "^rtl-77 +(timed out|did not build)"

# UNIT DRAWS
for unit in engine scheduler builder sdram mac counters; do
  output=$(python3 scripts/mutants.py --table "$work/units.tsv" draw --area rtl --unit $unit --seed 77 2>&1)
  python3 - "$work/units.tsv" "$unit" <<'PYTHON'
import sys
sys.path.insert(0, "scripts")
import mutants
row = mutants.read_table(sys.argv[1])[-1]
sys.exit(0 if mutants.in_unit(row["file"], sys.argv[2]) else 1)
PYTHON
  status=$?
  [ $status -eq 0 ] || echo "      $output"
  report "draw of unit $unit stays in its files" $status
  rm -f "$work/units.tsv"
done
output=$(python3 scripts/mutants.py --table "$work/units.tsv" draw --area flow --unit engine --seed 77 2>&1)
expect "unit draw outside rtl refused" fail "$output" $? "rtl area only"

# LINE SEARCH
# Copies of the original text elsewhere in the file, a moved line and a
# reindented one.
python3 - <<'PYTHON'
import sys
sys.path.insert(0, "scripts")
import mutants
row = {"line": 5, "original": "  a <= b;", "mutated": "  a <= ~(b);"}
cases = [
    (["x", "  a <= b;", "y", "z", "w", "v", "  a <= b;"], (6, "  a <= ~(b);")),
    (["x", "y", "  a <= b;", "z", "w", "v", "  a <= b;"], (2, "  a <= ~(b);")),
    (["x", "y", "z", "w", "v", "u", "  a <= b;", "  a <= b;"], (6, "  a <= ~(b);")),
    (["x", "  a <= b;", "y", "z", "  a <= b;", "u"], (4, "  a <= ~(b);")),
    (["x", "y", "z", "w", "v", "      a  <=  b;"], (5, "      a <= ~(b);")),
    (["x", "y", "z", "w", "  a <= c;"], None),
]
misses = 0
for lines, want in cases:
    got = mutants.locate(lines, row)
    if got != want:
        print(f"      locate({lines}) gave {got}, expected {want}")
        misses += 1
sys.exit(1 if misses else 0)
PYTHON
report "line search near the recorded number" $?

# FLOW CHECK ON BAD SETTINGS
flow_case() {
  local name=$1 pattern=$2 file=$3 script=$4
  local tree=$work/flow_$name
  mkdir -p "$tree"
  cp -r Makefile flow rtl "$tree"/
  sed -i -e "$script" "$tree/$file"
  local output
  output=$(python3 scripts/check_flow.py --root "$tree" 2>&1)
  expect "check_flow $name" fail "$output" $? "$pattern"
}
output=$(python3 scripts/check_flow.py 2>&1)
expect "check_flow real settings" pass "$output" $? "PASS"
flow_case device_size  "the target needs --85k"         Makefile      's/^DEVICE\(.*\)--85k/DEVICE\1--25k/'
flow_case package      "the target needs CABGA554"      flow/pnr.sh   's/--package CABGA554/--package CABGA381/'
flow_case speed        "the target needs 8"             flow/pnr.sh   's/--speed 8/--speed 6/'
flow_case ooc_device   "ooc_engine.sh.*needs --85k"     flow/ooc_engine.sh 's/--85k/--45k/'
flow_case drop_cells   "cells_sim.v is not read"        flow/synth_top.tcl  's| +/ecp5/cells_sim.v||'
flow_case drop_bb      "ecp5_cells_bb.sv are not read"  flow/synth_unit.tcl 's| flow/ecp5_cells_bb.sv||'
flow_case drop_files   "does not read the file list"    flow/synth_top.tcl  's| {\*}\$files||'
flow_case wrong_list   "unit.f written by the Makefile" flow/synth_unit.tcl 's|build/synth/\$unit.f|build/synth/slice_top.f|'
flow_case wrong_top    "top is not slice_top"           flow/synth_top.tcl  's|-top slice_top|-top regs|'
flow_case no_define    "SYNTHESIS is not defined"       flow/synth_unit.tcl 's|-D SYNTHESIS ||'
flow_case unit_output  "does not write build/synth/.unit.raw.json" flow/synth_unit.tcl 's|raw.json|json|'
flow_case drop_rtl     "clock_reset.sv is in no synthesis file list" Makefile 's|^TOP_FILES *:= \(.*\)$|TOP_FILES := $(filter-out rtl/top/clock_reset.sv,\1)|'
flow_case drop_unit    "stitches units"                 Makefile            's|^UNITS\( *\):= tx_control |UNITS\1:= |'
flow_case no_units     "unit.json are not read"         flow/synth_top.tcl  '/read_json/d'
flow_case allow_fail   "outside the explore mode"       flow/pnr.sh   's|^nextpnr-ecp5 |nextpnr-ecp5 --timing-allow-fail |'
flow_case pack_lpf     "nextpnr constraints"            Makefile      's|^LPF *:=.*|LPF := runs/probe-link-io/probe.lpf|'
flow_case unparsed     "cannot split"                   flow/pnr.sh   's|^nextpnr-ecp5 |nextpnr-ecp5 "|'
flow_case no_ties      "local_ties.py must run once"    Makefile      '/python3 flow\/local_ties.py/d'

if [ $misses -ne 0 ]; then
  echo "test_mutants: $misses miss(es)"
  exit 1
fi
echo "test_mutants: all cases as expected"
