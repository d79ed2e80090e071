# Block RAM floorplan, and the first routed run of the whole design

The netlist of commit `bb8eed2` (72% of the logic cells, 200 of 208 EBRs)
placed on every seed but did not route (`runs/pnr-full-2`). It now places
and routes with a fixed floorplan of the block RAMs and a wider routing
margin for router2. This record covers that run and the experiments that
led to it. Every run below used the same netlist.

## Cause

The placements of `runs/pnr-full-2` put each unit's block RAMs wherever a
site was free. With 96% of the EBR sites in use, the static placer's
legaliser scattered them over all four EBR rows and the whole width of the
die, so the logic around each RAM was pulled apart and the wide RAM buses
crossed the die. On seed 5, for example:

| Unit | EBRs | Rows used | X span |
|---|---|---|---|
| transmit control, port 1 | 27 | 22, 46, 70, 82 | 4 to 120 |
| transmit control, port 3 | 27 | 22, 46, 70 | 6 to 116 |
| registers | 16 | 22, 46, 70 | 4 to 116 |
| host link, side 0 | 16 | 22, 46, 70 | 8 to 73 |

## Fixes

- `flow/floorplan.py` fixes every DP16KD to a site before placement, so
  that each unit's RAMs stand side by side on one row and its logic is
  placed around them. Row 22 holds the host link and the Ethernet ports,
  near their pins. Rows 46 and 70 hold one transmit control each per half
  (ports 0 and 2 on 46, ports 1 and 3 on 70). Row 82 holds the retention
  FIFOs at the SDRAM ends, the frame builders, the statistics and the
  counters. The script stops on a RAM that no rule names or a row that
  overflows, and `scripts/check_floorplan.py` runs it on the synthesized
  netlist in `make pack`.
- router2 confines each net to its bounding box plus a margin, 3 tiles by
  default. With the floorplan it came down to 38 overused wires and then
  diverged. With a margin of 8 tiles it routes. nextpnr has no
  command-line option for the margin, so `flow/route_settings.py` adds it
  to the netlist's settings.
- When routing followed placement in one run, with the clock targets
  applied, router2 diverged on both seeds tried (seed 1 from a least of 85
  overused wires, seed 2 from 62). Routing the saved placement in a second
  run converged. nextpnr does not save the targets of the global clock
  nets with the placement, so `flow/route_clocks.py` sets them again from
  the constraint file before routing.
- ecppack stopped on pad register settings of pin AD3 (`sdl_ba[1]`),
  whose special bottom I/O tile has no IOLOGIC fuses in the Trellis
  database. That register is now kept in the fabric, and
  `flow/config_fix.py` drops the all-zero delay words that a tile type
  does not have.

## Experiments

Placement, static placer, half-width floorplan unless noted (wirelength
after placement):

| Placement | Wirelength |
|---|---|
| no floorplan, seed 1, no timing-driven placement | 526,134 |
| floorplan, seeds 1 to 5 | 478,331 to 480,771 |
| floorplan with equal half widths on rows 46 and 70, seeds 1 and 2 | 481,824, 483,431 |
| floorplan, HeAP at density 0.8 | 517,107 |

Routing, router2, each from a saved placement:

| Placement | Settings | Iterations | Least overused wires | Result |
|---|---|---|---|---|
| no floorplan, seed 1 | default | 18 | 5,638 | diverged, stopped |
| floorplan, seed 1 | default | 135 | 38 | diverged, stopped |
| floorplan, seed 1 | alternative weights | 273 | 327 | stopped |
| floorplan, seed 1 | history weight 0.5, step 1.0 | 152 | 1 | stopped |
| floorplan, seed 1 | margin 8 | 59 | 0 | routed in 8 min |
| floorplan, seed 1 | estimate weight 1.0 | 108 | 0 | routed in 8 min |
| floorplan, seed 1 | margin 8, clock targets set | 122 | 0 | routed in 11 min |
| floorplan, seed 2 | margin 8 | 96 | 0 | routed in 11 min |
| floorplan, seed 3 | margin 8 | 156 | 72 | diverged, stopped |
| floorplan, seed 4 | margin 8 | 78 | 0 | routed in 11 min |
| floorplan, seed 5 | margin 8 | 133 | 133 | diverged, stopped |
| equal half widths, seeds 1 and 2 | margin 8 | 33, 27 | 1,805, 2,381 | stopped |

The floorplan with equal half widths, which gave the right-hand transmit
controls the sites up to the middle of the rows, routed worse, so the flow
keeps the first plan.

`units_seed2.png` shows where each unit sits on the routed seed 2 of the
final netlist (the die's top at the top; reds and oranges are ports 0 and
1, blues ports 2 and 3, darker shades the frame builders, greens the host
link, purple the retention sides, grey the register block; white lines
are the EBR rows).

## Routed results

On the netlist of commit `bb8eed2`, seed 1, routed with the clock
targets set (an experiment run, before `flow/pnr.sh` took its final
form), and then with the committed `flow/pnr.sh`, whose first attempt
stopped at a least of 10 overused wires and whose second (router seed
101, margin 9) routed in 153 iterations. ecppack failed on that netlist
at pin AD3 (see Fixes).

The first routes put the worst core_clk paths on handshakes between
distant units: the engine of port 2's indirect-access ready into the
register block's request logic (16.25 ns over 13 logic levels, most of it
routing from row 45 to row 60), and on seed 2 the ready chain from the MAC
of port 1 through its frame builder into the host link's staging RAM
address (16.63 ns). The final netlist registers those handshakes (see
`doc/engine.rst` and `doc/port.rst`) and keeps the pad register of AD3 in
the fabric. Its seed 2 routed with the committed flow in 114 iterations
(8.5 min of router2) and ecppack wrote the bitstream.

| Clock | Target, MHz | `bb8eed2`, seed 1, experiment | `bb8eed2`, seed 1, `flow/pnr.sh` | final, seed 2, `flow/pnr.sh` |
|---|---|---|---|---|
| core_clk | 90 | 61.53 | 59.87 | 53.82 |
| tx_clk | 125 | 133.24 | 132.31 | 124.66 |
| rgmii_rxc[0..3] | 125 | 131.93 to 149.28 | 134.34 to 150.24 | 140.90 to 155.93 |
| sdram_clk | 133.33 | 126.71 | 115.37 | 132.59 |
| link_l, link_r | 150 | 121.60, 135.65 | 105.88, 121.27 | 123.20, 115.71 |

Use on the final netlist: 60,966 of 83,640 logic cells (73%), 48,060
flip-flops (3,702 more for the register stages), 480 RAMW, 200 of 208
EBRs, 4 of 156 multipliers, 201 I/O with 118 IOLOGIC and 58 SIOLOGIC, 3
PLLs, 2 ECLKSYNCB and 2 CLKDIVF.

On the final netlist the worst core_clk path is inside the host link: the
full flag of side 1's QP-command queue, through the staging's write
enable, to the clock enable of the work-request record of side 1's frame
receiver, 18.58 ns over 8 logic levels, of which one net took 10.48 ns.
That receiver was placed near row 46, beside the engines it feeds, and
the enable fans out to the whole record. The link clocks miss inside
their own units (8.1 to 8.6 ns over 8 to 12 levels), and so do tx_clk and
sdram_clk by under 1%.

## make full on the final netlist

`make full` placed seeds 1 to 4 with the committed flow in sign-off mode
(no allow-fail option, so nextpnr stops on the missed clocks and no
bitstream is written) and ran the long simulations, which all passed.

| Seed | Placement wirelength | Route | core_clk | link_l, link_r | sdram_clk | tx_clk | rgmii_rxc[0..3] |
|---|---|---|---|---|---|---|---|
| 1 | 496,653 | first attempt, 188 iterations | 72.65 | 117.26, 127.93 | 133.19 | 133.83 | 124.56 to 152.60 |
| 2 | 493,887 | second attempt (first stopped at a least of 2), 260 iterations | 70.68 | 119.65, 118.23 | 140.29 | 128.83 | 133.92 to 152.88 |
| 3 | 492,468 | not routed: three attempts stopped at least overuses of 222, 287 and 463 | | | | | |
| 4 | 497,282 | not routed: three attempts stopped at least overuses of 309, 196 and 609 | | | | | |

Targets, MHz: core_clk 90, link 150, sdram_clk 133.33, tx_clk 125,
rgmii_rxc 125. Seed 1 misses sdram_clk by 0.14 MHz and rgmii_rxc[1] by
0.44 MHz, and seed 2 meets every clock but core_clk and the link clocks.
The figures differ from seed to seed by up to 19 MHz on core_clk (53.82 on
the explore run of seed 2 above, whose route took another path).

On both routed seeds the worst core_clk path is now inside the host link.
On seed 2 it runs from a write-data register of side 0's record FIFO
through its full check on the synchronized read pointer into the FIFO's distributed RAM, 14.15 ns
over only 5 logic levels, because two nets between neighbouring tiles
took 3.75 and 6.72 ns of routing. On seed 1 it crosses side 1 from X 74 to
X 111, 13.76 ns over 7 levels. Both sit beside EBR row 22, where the host
link (2.6 times its estimate) and all four ports crowd the top of the die,
so the next step is to give the host link more room there, for example by
moving its staging RAMs down a row.

## Not run or not checked

- Hold: nextpnr-ecp5 reports no hold analysis, so hold is not checked.
- The routed bounds of the clock crossings were not checked.
- The ECLK paths of the link I/O (300 MHz) are on dedicated routing and
  are not in the report.
- The bitstream was written by ecppack but not loaded into a device.
- Only the worst path per clock is reported, so the number of failing
  core_clk paths is not known.
