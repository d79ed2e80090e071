#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${PROBE_DIR:-build/probe-spi-mdio}
seeds=${1:-1 2 3}
mkdir -p "$out"

fail() {
  echo "probe spi-mdio: FAIL $1"
  exit 1
}

# PINS
# The probe's pins, I/O types and clock targets are the slice's own lines.
grep -E '^FREQUENCY (PORT "ref_clk"|NET "core_clk")|"(ref_clk|rst_n|spi_sck|spi_cs_n|spi_mosi|spi_miso|mdc|mdio)"' \
  constraints/slice.lpf > "$out/probe.lpf"
[ "$(grep -c '^LOCATE' "$out/probe.lpf")" -eq 8 ] || fail "the constraints do not place all eight probe pins"

# SYNTHESIS
sources=(flow/ecp5_cells_bb.sv rtl/common/slice_pkg.sv $(ls rtl/common/*.sv | grep -v slice_pkg.sv)
         rtl/regs/*.sv rtl/top/clock_reset.sv flow/probe_spi_mdio.sv)

yosys -q -l "$out/synth.log" -p "
  read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
  read_slang -D SYNTHESIS ${sources[*]} --top probe_spi_mdio
  synth_ecp5 -top probe_spi_mdio -json $out/probe.json
  tee -o $out/cells.txt stat
" || fail "synthesis (see $out/synth.log)"

# Each run lists where its pin registers landed.
cat > "$out/sites.py" <<'PY'
pins = ("spi_miso_TRELLIS_FF_Q", "mdc_TRELLIS_FF_Q", "u_regs.u_mdio.out_bit_TRELLIS_FF_Q",
        "u_regs.u_mdio.drive_TRELLIS_FF_Q")
for name, cell in ctx.cells:
    if name in pins or (name.startswith("u_regs.") and name.endswith(".chain_TRELLIS_FF_Q")):
        print("site %s %s" % (name, cell.bel))
PY

# PLACE AND ROUTE
# flow/floorplan.py fixes the unit's block RAMs at the centre of the bottom
# row, as in the full design, and each seed is placed once with the logic
# free, as make pnr places it, and once held in the unit's region there.
for place in free regs; do
  for seed in $seeds; do
    run=$out/$place-seed$seed
    mkdir -p "$run"
    regions=0
    [ "$place" = regs ] && regions=regs
    FLOORPLAN_REGIONS=$regions nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
      --json "$out/probe.json" --lpf "$out/probe.lpf" \
      --pre-place flow/floorplan.py --post-route "$out/sites.py" \
      --threads 2 --seed "$seed" \
      --report "$run/report.json" --detailed-timing-report --sdf "$run/probe.sdf" \
      -l "$run/nextpnr.log" > "$run/nextpnr.out" 2>&1 || fail "nextpnr, $place seed $seed (see $run/nextpnr.log)"
    if [ "$place" = regs ]; then
      grep -q "floorplan: region regs " "$run/nextpnr.out" || fail "$place seed $seed: the regs region was not applied"
    fi
    python3 flow/probe_io_paths.py "$run/report.json" "$run/probe.sdf" > "$run/paths.txt" \
      || { cat "$run/paths.txt"; fail "paths, $place seed $seed"; }
    echo "== $place seed $seed"
    grep -E "Max frequency for clock" "$run/nextpnr.log" | tail -n 1
    grep -E "^(site|floorplan: region) " "$run/nextpnr.out"
    cat "$run/paths.txt"
  done
done
