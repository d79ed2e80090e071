# Cutting the logic to route the whole design

The first placements (`runs/pnr-full-1`) filled 89% of the logic and
neither router converged. We looked for where router2's overuse stayed,
cut every unit that was over its estimate, and placed and routed again.

## Where the overuse sat

router2 can write its congestion per tile and per net on every iteration
(`--router2-heatmap`). We read them on the netlist of commit `33f5713`
and on two netlists made only for this study, with one or two engines
deleted before synthesis so that the fill fell to 80% or 71%
(`study_netlist.tcl`, run after `make synth`). Neither study netlist is a
design; they show what fill alone does.

| Netlist | Logic cells | Least overused wires (iteration) | Last |
|---|---|---|---|
| whole design, static placer, seed 1 | 75,103 (89%) | 24,570 (9) | 25,809 (11) |
| same, `--router2-alt-weights` | 75,103 (89%) | 22,108 (17) | 22,108 (17) |
| same, HeAP placer | 75,103 (89%) | 45,585 (6) | 45,585 (6) |
| one engine deleted, seed 1 | 67,404 (80%) | 1,712 (22) | 12,115 (57) |
| one engine deleted, seed 2 | 67,404 (80%) | 640 (30) | 4,314 (66) |
| two engines deleted, seed 1 | 59,705 (71%) | 3,925 (20) | 5,034 (28) |
| one engine deleted, bitmap RAM in 9-bit columns, seed 2 | 66,444 (79%) | 5 (108) | 4,994 (452) |

With one engine deleted, nearly all the remaining overuse sat on the
nets of another engine's bitmap and context RAM (`u_words`) and the logic
around it on the EBR row: its 1,536 x 144 words were banked in depth over
twelve EBRs, so every write bit went to three EBRs and a 144-bit
multiplexer joined their outputs. With two engines deleted it sat around
the register unit in the centre instead. Building that RAM of sixteen
2,048 x 9 columns took the same study netlist from a least of 640
overused wires to 5, at iteration 108, but router2 then lost the last
few and diverged.

## Cuts

Each unit over its estimate was cut without a change at its ports, and
each was checked with its own bench, the top-level CI set and out of
context timing (the units' run records and design notes have the
details). LUT-equivalents are LUT4 plus two per CCU2C.

| Unit | Before | After | Copies |
|---|---|---|---|
| `tx_control` | 6,683 | 5,745 | 4 |
| `frame_builder` | 2,726 | 1,674 | 4 |
| `retention_side` | 2,699 | 1,969 | 2 |
| `host_link` | 14,221 | 11,662 | 1 |
| `regs` | 4,311 | 2,753 | 1 |
| all units | 67,722 | 54,185 | |

Packed, the design went from 75,103 to 59,982 logic cells (72%), and from
174 to 200 of 208 EBRs.

## Placement and routing of the cut design

The netlist of commit `bb8eed2` was placed with the static placer on
seeds 1 to 5 and with HeAP on seed 1, HeAP with each half's ports,
retention side and link side held in their own half of the die
(`halves.py`, given to nextpnr with `--pre-place`; the static placer did
not converge with region constraints in a small trial). Each
placement was then routed with router2 in several settings.
`placement_seed1.png` shows the fill (darker where more bels are used)
and `congestion_seed1.png` where router2's overuse sat at iteration 20
of seed 1 (darker is more), with the die's top at the top.

Estimates after placement, MHz:

| Clock | Target | Static, seed 1, placed again | Static, seed 5 | HeAP, halves |
|---|---|---|---|---|
| core_clk | 90 | 63.6 | 69.4 | 67.8 |
| tx_clk | 125 | 91.1 | 128.1 | 82.8 |
| rgmii_rxc[0..3] | 125 | 135.5 to 155.4 | 119.6 to 161.5 | 130.2 to 178.9 |
| sdram_clk | 133.33 | 129.9 | 105.5 | 94.3 |
| link_l, link_r | 150 | 128.2, 129.3 | 130.5, 134.8 | 129.4, 139.5 |

Routing, overused wires:

| Placement | Router settings | Least (iteration) | Last (iteration) |
|---|---|---|---|
| static, seed 1 | router2 | 3,191 (22) | 11,963 (36) |
| static, seed 1, placed again | router2, `--tmg-ripup` | 2,318 (20) | 5,386 (34) |
| static, seed 1, placed again | router2, `--router2-alt-weights` | 1,053 (237) | 1,432 (308) |
| static, seed 2 | router2 | 6,692 (12) | 7,442 (18) |
| static, seed 3 | router2 | 4,614 (15) | 9,213 (26) |
| static, seed 4 | router2 | 11,094 (12) | 13,740 (16) |
| static, seed 5 | router2 | 2,086 (19) | 7,085 (37) |
| static, seed 5 | router2, `--router2-alt-weights` | 1,029 (291) | 1,260 (368) |
| HeAP, halves | router2 | 4,508 (14) | 11,292 (26) |
| HeAP, halves | router2, `--router2-alt-weights` | 2,276 (206) | 2,508 (242) |
| static, seeds 1 and 2 | router1 | 270,700 of 273,167 arcs left after 31,000 iterations | |

With the default weights router2's overuse falls for 15 to 20 iterations
and then grows on every seed. With the alternative weights it falls for
much longer, to about 1,000 wires after 250 to 300 iterations, and then
wanders between 1,000 and 1,500. No run finished, and the runs were
stopped after 70 to 80 minutes of routing each.
The congestion per net shows where it sits:

```
total 6632   (seed 1, iteration 20)
   1563  23.6% g_port[0].u_tx_control.u_engine
    883  13.3% g_port[2].u_tx_control.u_engine
    396   6.0% u_regs
    328   4.9% g_port[0].u_port_rx
```

The engines hold over a third of the overuse, and inside them it is
spread over the lane stream, the PSN compares and the address and data
nets of the bitmap RAM, not on a few nets. The requirements expected the
engines to be the hardest part to close, and they are the hardest to
route as well.

## What it decided

- The cuts bring the design to 72% of the logic and 96% of the EBRs, and
  the fill is no longer what stops the router.
- The engine's bitmap RAM is built of 9-bit columns.
- router2's alternative weights got furthest on every placement, but
  did not finish either, so the flow keeps the default until a run
  completes with them.
- The next step is the engine's own routing demand: its placement spread
  over more of its EBR row (a region per engine with HeAP, or fewer EBRs
  per engine so that its RAMs are not packed along one row).

Not run or not checked: routed timing and hold on any seed, the routed
bounds of the clock crossings and the bitstream. The timing estimates
after placement already show the core clock at 64 to 69 MHz against 90.
