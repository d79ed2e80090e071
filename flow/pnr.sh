#!/bin/bash
set -uo pipefail

seed=${1:-1}
mode=${2:-signoff}
out=${PNR_DIR:-build/pnr}/seed$seed
mkdir -p "$out"

# A sign-off run has no allow-fail option, so nextpnr itself fails on a
# missed clock. An explore run keeps going to give figures for every clock.
extra=()
if [ "$mode" = explore ]; then
  extra+=(--timing-allow-fail)
fi

# ROUTER SETTINGS
# router2 keeps each net inside its bounding box and a margin around it.
# With the default margin of 3 tiles the router came down to about 40
# overused wires and then diverged, and with 8 it routes.
python3 flow/route_settings.py build/synth/slice_top.json "$out/netlist.json" \
  router2/bbMargin/x=8 router2/bbMargin/y=8 || exit 1

# PLACEMENT
# flow/floorplan.py fixes every block RAM to its site, and it can confine
# each unit's logic to a region. With the regions on, the static placer's
# last legalisation did not finish in 16 minutes and HeAP's fourth
# iteration in 20 (runs/pnr-full-4), so the regions stay off unless
# FLOORPLAN_REGIONS names them, and the static placer is used.
export FLOORPLAN_REGIONS=${FLOORPLAN_REGIONS:-0}
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$out/netlist.json" --lpf constraints/slice.lpf \
  --pre-place flow/floorplan.py \
  --placer ${PLACER:-static} --router router2 --threads 2 --seed "$seed" "${extra[@]}" \
  --no-route --write "$out/placed.json" --placed-svg "$out/placed.svg" \
  -l "$out/place.log" > "$out/place.out" 2>&1
status=$?

# ROUTING
# Routing runs on its own from the saved placement, where router2 settled
# on three of five seeds, against none when it followed placement in one
# run. flow/route_clocks.py sets the clock targets that the placement file
# does not keep. router2 works on parts of the die in parallel, and two
# threads per seed keep four seeds side by side within the machine.
# flow/route_watch.py stops a router whose overuse has not improved for 80
# iterations, and the route is tried again with another seed and margin.
if [ $status -eq 0 ]; then
  for attempt in 1 2 3; do
    margin=$((7 + attempt))
    python3 flow/route_settings.py "$out/placed.json" "$out/placed_route.json" \
      router2/bbMargin/x=$margin router2/bbMargin/y=$margin || exit 1
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
      --json "$out/placed_route.json" --lpf constraints/slice.lpf \
      --no-pack --no-place --pre-route flow/route_clocks.py \
      --router router2 --threads 2 --seed $((seed + 100 * (attempt - 1))) "${extra[@]}" \
      --report "$out/report.json" --detailed-timing-report --textcfg "$out/slice_top.config" \
      -l "$out/nextpnr.log" > "$out/route.out" 2>&1 &
    router=$!
    python3 flow/route_watch.py "$out/nextpnr.log" $router 80 > "$out/route_watch.out" &
    watcher=$!
    wait $router
    status=$?
    kill $watcher 2> /dev/null
    wait $watcher 2> /dev/null
    if ! grep -q "router stopped" "$out/route_watch.out"; then
      break
    fi
    cat "$out/route_watch.out"
    mv "$out/nextpnr.log" "$out/nextpnr_attempt$attempt.log"
  done
fi

# BITSTREAM
# flow/config_fix.py leaves out the zero delay words of the pad registers
# that the Trellis database has no fuses for.
if [ $status -eq 0 ]; then
  python3 flow/config_fix.py /usr/local/share/trellis/database/ECP5 \
    "$out/slice_top.config" "$out/slice_top.fixed.config" &&
  ecppack --compress "$out/slice_top.fixed.config" "$out/slice_top.bit" || status=$?
fi

# HOLD AND CROSSINGS
# nextpnr's hold check runs, but it takes the sign of a clock delay made in
# logic the wrong way round and gives every global clock load the same
# delay. A canary that it flags shows that the check ran in this version,
# and scripts/check_hold.py adds the global skew and the transfers between
# related clocks. Every crossing's
# routed bits are bounded by scripts/check_crossings.py.
report_status=0
bash scripts/hold_canary.sh "$out" || report_status=1
python3 scripts/check_hold.py "$out/report.json" "$out/nextpnr.log" "$out/hold_canary.log" > "$out/hold.txt" || report_status=1
python3 scripts/check_crossings.py "$out/netlist.json" "$out/report.json" > "$out/crossings.txt" || report_status=1

# TIMING SUMMARY
python3 scripts/timing_report.py "$out/nextpnr.log" "$out/report.json" "$out/hold.txt" > "$out/summary.txt" || report_status=1
tail -n 3 "$out/crossings.txt" >> "$out/summary.txt"
cat "$out/summary.txt"

if [ $status -ne 0 ]; then
  echo "pnr seed $seed: nextpnr or ecppack failed with status $status"
  exit $status
fi
exit $report_status
