# Hold analysis of nextpnr-ecp5, and the hold margins of the routed design

`scripts/timing_report.py` counts hold as not checked, because a log of
nextpnr-ecp5 0.11.1 never mentions hold when the design is clean. The
binary does contain a hold check, and it prints `Hold/min time violations`
only when it finds one. These runs find out whether that check runs on the
LFE5U-85F, what it covers, and what the routed design's hold margins are.

## Canary designs

Two flops on one input clock, 100 MHz, with the clock of one of them
delayed by a chain of twelve LUTs (`tests/cases/hold/`). nextpnr traces the
delayed clock back through the LUTs and treats the two clocks as related.

```
yosys -q -p "read_verilog tests/cases/hold/hold_skew_$d.v; synth_ecp5 -top hold_skew_$d -json build/timing-d/hold/hold_skew_$d.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/timing-d/hold/hold_skew_$d.json \
  --lpf tests/cases/hold/hold_skew.lpf --threads 1 --seed 1 --timing-allow-fail \
  -l build/timing-d/hold/nextpnr_$d.log
```

With `d=capture` the capturing flop's clock is late, so new data reach it
before its own edge. That is a real hold violation of about 2 ns. nextpnr
reports none, and its setup report adds the clock delay to the data path
instead of giving it to the capturing clock:

```
Info: Critical path report for cross-domain path 'posedge clk$TRELLIS_IO_IN' -> 'posedge clk_chain[12]':
Info: clk-to-clk  2.16  2.16 Net  (57,2) -> (56,2)
Info:   clk-skew  0.82  2.98 Net  (57,2) -> (56,2)
Info:   clk-to-q  0.40  3.38 Source launch_TRELLIS_FF_Q.Q
Info:    routing  0.51  3.89 Net launch (57,2) -> (56,2)
```

With `d=launch` the launching flop's clock is late, which is safe for hold.
nextpnr flags it:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
Warning: Hold/min time violation for path 'posedge clk_chain[12]' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -2.16 -2.16 Net  (55,2) -> (56,2)
Info:   clk-skew -0.68 -2.84 Net  (55,2) -> (56,2)
Info:   clk-to-q  0.33 -2.51 Source launch_TRELLIS_FF_Q.Q
Info:    routing  0.38 -2.13 Net launch (55,2) -> (56,2)
Info:       hold -0.23 -2.36 Source q_TRELLIS_FF_Q.M
```

So the check runs on this device, but between clocks that it relates
through logic it applies the clock delay with the wrong sign, for hold and
for setup alike. The slice derives no clock through logic, so this does not
reach the design, but a flagged path between related clocks must be worked
out by hand before it is believed.

## What the check covers in the slice

nextpnr relates two clocks only through combinational cells. The PLL
outputs (`tx_clk` and `tx_clk90`, `sdram_clk` and `sdram_clk_shift`) and
the edge clock and its CLKDIVF output are therefore unrelated to it, and no
path between them is checked for hold. On one clock net it compares the
shortest arrival with the flop's hold time plus the difference of the
clock's routing delays to the two flops. A Python query of the routed
design (`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json
build/timing-d/routed.json --lpf constraints/slice.lpf --threads 1 --run
runs/hold-check/clock_skew.py`) gives every load of every global clock a
routing delay of 0.000 ns, for example all 39,546 flop clocks of
`$glbnet$core_clk`. The Trellis data has no delays for the global network
either. nextpnr's silence on one clock therefore says only that every
shortest path is longer than the hold time, and the real skew of the
global network has to be allowed for separately.

## Routed design

Seed 2's placement (`build/pnr/seed2/placed_route.json`, margin 9) was
routed again with router seed 102, as in the committed run, and with the
detailed net timing added:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/timing-d/placed_route.json \
  --lpf constraints/slice.lpf --no-pack --no-place --pre-route flow/route_clocks.py \
  --router router2 --threads 2 --seed 102 --timing-allow-fail --detailed-timing-report \
  --report build/timing-d/report.json --write build/timing-d/routed.json -l build/timing-d/nextpnr.log
```

It converged after 134 iterations in 12 minutes. The route differs from
the committed one, because router2 with two threads does not repeat
exactly:

| Clock | Committed seed 2 (MHz) | This route (MHz) | Target (MHz) |
|---|---|---|---|
| core_clk | 70.68 | 69.31 | 90 |
| link, left | 119.65 | 111.77 | 150 |
| link, right | 118.23 | 119.05 | 150 |
| tx_clk | 128.83 | 132.59 | 125 |
| sdram_clk | 140.29 | 141.70 | 133.33 |
| RGMII receive clocks | 133.92 to 152.88 | 127.42 to 156.59 | 125 |

The log has no hold violation. `scripts/check_hold.py` then takes the
shortest arrival of every timed input from the report, the largest hold
time of its pin from the Trellis speed-8 cell data, and an assumed skew of
0.30 ns:

```
python3 scripts/check_hold.py build/timing-d/report.json build/timing-d/nextpnr.log \
  build/timing-d/hold/nextpnr_launch.log
```

| Launch | Capture | Inputs | Least arrival (ns) | Hold (ns) | Margin (ns) |
|---|---|---|---|---|---|
| core_clk | core_clk | 99,363 | 0.639 | 0.232 | 0.107 |
| tx_clk | tx_clk | 2,198 | 0.639 | 0.232 | 0.107 |
| sdram_clk | sdram_clk | 6,262 | 0.639 | 0.232 | 0.107 |
| each RGMII receive clock | the same | 1,106 | 0.639 | 0.232 | 0.107 |
| each link clock | the same | 5,256 | 0.639 | 0.232 | 0.107 |
| sdram_clk | sdram_clk_shift, falling | 68 | 0.847 | 0.000 | 1.485 |
| sdram_clk_shift | sdram_clk | 64 | 0.980 | 0.232 | 3.261 |

The least arrival on every clock is the same flop-to-flop hop through the
slice's direct connection. Every margin is positive, by 0.107 ns on one
clock with the assumed skew. The two SDRAM clocks are also inside their
setup windows (1.792 ns against 6.56 ns, 1.853 ns against 4.69 ns).

## Crossings on the same route

`scripts/check_crossings.py` ran on the synthesized netlist of the run (a
copy of `build/pnr/seed2/netlist.json`) and the same report:

```
python3 scripts/check_crossings.py build/timing-d/netlist.json build/timing-d/report.json
```

```
u_retention_r.g_pool[0].u_pool.u_read_request wr_gray            $glbnet$core_clk             $glbnet$sdram_clk               4  0.908  2.008  1.100  7.500  7.500  ok
u_retention_r.g_pool[0].u_pool.u_write_data wr_gray              $glbnet$core_clk             $glbnet$sdram_clk              10  0.857  1.957  1.100  7.500  7.500  ok
check_crossings: 68 multi-bit crossings within bounds, 56 single-bit synchronizers read
```

The two lines are the largest skew of the 68. The table per kind of
crossing is in the clock and reset plan. In a copy of the report with bit
0 of that read-request pointer raised by 7.0 ns, and then by 7.5 ns, the
check fails:

```
check_crossings: u_retention_r.g_pool[0].u_pool.u_read_request wr_gray: delay 8.111 ns of u_retention_r.g_pool[0].u_pool.u_read_request.wr_gray_meta[0] not below 7.500 ns, the shorter period of $glbnet$core_clk and $glbnet$sdram_clk
check_crossings: u_retention_r.g_pool[0].u_pool.u_read_request wr_gray: skew 7.703 ns not below the $glbnet$sdram_clk period 7.500 ns (slowest bit u_retention_r.g_pool[0].u_pool.u_read_request.wr_gray_meta[0], 8.611 ns)
```

## Checks

`scripts/test_check_crossings.sh` and `scripts/test_check_hold.sh` route a
small test design, and the second also both canaries. The crossing test is
described in the clock and reset plan. The hold test passes the test
design with the flagged canary, and fails as expected on a silent canary,
on a log with a hold violation, on a report with one path shortened to
0.2 ns, on an unknown pin, on a report without net timing and on missing
cell data. Both pass in about ten seconds each.

## Not checked

- The skew of the global clock network is assumed (0.30 ns), because
  neither nextpnr nor the Trellis data gives it. At 0.41 ns the least
  margin would be gone.
- DELAYF's LOADN and MOVE inputs have no hold figure and are left out, as
  are pad inputs, which belong to the interface budgets.
- Flops with an asynchronous reset are checked on their data pins only.
  Release of a reset is synchronized on every domain, and nextpnr's LSR
  hold figure is 0.
- One route of one seed was measured. The least arrival is a
  neighbouring-flop hop that every placement has, but the figure was not
  taken on seed 1. A second route of seed 1's placement (router seed 1,
  margin 8, with the same options) was stopped at iteration 206, when its
  overuse had not improved on 37 (iteration 105) for a hundred
  iterations. The committed route of that placement converged at
  iteration 188, so router2 did not repeat it.
