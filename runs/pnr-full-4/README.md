# Logic regions, fewer block RAMs, and routes that diverge

`runs/pnr-full-3` routed seeds 1 and 2 of the netlist of commit `079f96c`
with the block RAMs fixed by the floorplan, at 72.65 and 70.68 MHz on
core_clk. Its worst core paths sat inside the host link beside EBR row 22,
with nets between neighbouring tiles taking up to 6.7 ns of routing. This
record covers the next round: logic regions for every unit, register
stages on the nets between regions, local reset copies, and the block
RAMs brought from 200 to 160.

## Logic regions

`flow/floorplan.py` gives every unit a region (host link side and MACs at
the top of each half, the two transmit controls in the middle, retention,
builders and the register unit at the bottom) and confines the unit's
logic cells to it through nextpnr's Python interface before placement.
Carry chains take one region for all their cells, and a LUT that feeds a
flip-flop of another region is left free, because the packer pairs the
two. The first attempts showed why both rules are needed.

| Run | Placer | Regions | Result |
|---|---|---|---|
| netlist of `f5cebbe` | static | all, hard | strict legalisation of 72,109 cells ran 16 minutes without finishing, stopped |
| top-level stages added | HeAP | all, hard | stopped at once: no legal site for a carry cell whose chain was split between two regions |
| chains kept whole | HeAP | all, 2-tile margin | stopped after 10,001 tries on a retention LUT paired with a builder flip-flop |
| LUT-flip-flop pairs kept together, EBRs 172 | HeAP | all, 2-tile margin | three analytic iterations in 8 minutes, then a fourth that had not ended after 20 minutes, stopped |
| EBRs 160 | static | all, 6-tile margin | strict legalisation of 74,294 cells ran 17 minutes without finishing, stopped |
| EBRs 160 | static | host link sides only | still in strict legalisation 9 minutes after placement began, stopped |

The static placer spreads without regard to regions and meets them only in
its last legalisation, which looks for a legal site near each cell's
solved position and widens its search slowly, so every cell that lands far
from its region costs thousands of tries. HeAP spreads inside regions, but
with every region between 77% and 84% full its legaliser slowed down until
an iteration took longer than the whole placement without regions. The
design fills 76 to 78% of the die's LUT sites once the RAMs moved into
LUT RAM, so regions at the 80% that the floorplan aims for would need
99% of the die. The regions are checked in `make pack` (no overlap, every
region at most 90% full, which is as close as the row and column grid
allows once the host link took its command queues) but the runs below
place without them (`FLOORPLAN_REGIONS=0`).

## Block RAMs and logic

| Netlist | EBRs | Logic cells (nextpnr) | Flip-flops | LUT RAM write ports |
|---|---|---|---|---|
| `079f96c` (`runs/pnr-full-3`) | 200 | 60,966 (72%) | 48,060 | 480 |
| engine banked, scheduler shared, host link rings in LUT RAM, stages | 172 | 64,184 (76%) | 49,361 | 800 |
| register unit in 4 EBRs | 160 | 66,021 (78%) | 49,695 | 959 |

## Routing

Every route below ran from a saved placement of the static placer with
the block RAM plan alone, router2 with an 8-tile margin unless noted.

| Netlist | Placement | Router settings | Least overused wires (iteration) | Then |
|---|---|---|---|---|
| `079f96c`, 200 EBRs (`runs/pnr-full-3`) | seed 1, wirelength 496,653 | margin 8 | 3,045 at 10, 0 at 160 | routed |
| 172 EBRs | seeds 2 and 3, 547,833 | margin 8 | 14,325 and about 14,400 at 10 | 25,781 and 26,824 at 20, stopped |
| 160 EBRs | seed 1, 534,116 | margin 8 | about 14,500 at 9 | 18,648 at 16, stopped |
| 160 EBRs | the same | margin 12 | 14,085 at 10 | 14,333 at 11, stopped |
| 160 EBRs | the same | margin 8, estimate weight 1.0 | 12,253 at 9 | 17,230 at 16, stopped |
| receive stages as registers | seed 2, 559,047 | margin 8 | 17,270 at 9 | 20,410 at 13, stopped |
| engine copies, commit `73bb390` | seeds 1 to 4, 565,667 to 573,006 | margin 8 | 18,435 to 19,711 at 8 or 9 | 21,490 to 23,518 at 12 or 13, stopped |
| the same with the engine's words in 16 unbanked EBRs (176 in all), diagnosis only | seeds 1 and 2, 553,094 and 546,454 | margin 8 | 9,054 at 12 and 8,892 at 11 | 10,232 at 15 and 9,293 at 13, stopped |

router2's congestion map of the 160-EBR placement (setting
`router2/heatmap`) showed where the overuse sat. By net, the constant-0
net came first with 1,888 overused wires, then `core_rst` with 365, then
the engines' and schedulers' nets: the scheduler's `read_group` bits (180
to 280 each) and enables of the engine with fanouts of 138 to 446 (about
200 each). By place, it sat on both sides of EBR rows 46 and 70, where the
four transmit controls keep their RAMs. In the netlist that routed, the
largest of those engine nets had a fanout of 67.

Two fixes followed. The receive stages at the top level had been inferred
as LUT RAM, 50 per port with three address bits tied to the constant
net, and are now registers; that placement still turned back after its
ninth iteration. The engine and scheduler enables and selects now come
from kept copies of their registers (largest fanout 68, from 446). The
four placements of that netlist (commit `73bb390`, picture
`units_seed1.png`: port 0's transmit control red, port 1's orange, ports
2 and 3 blue, builders darker, MACs pale, host link sides green, retention
purple, register unit grey) came out at a wirelength of 565,667 to
573,006, against 534,116 on seed 1 before the copies, and router2 turned
back at 18,435 to 19,711 overused wires, so the copies did not help. We
have not found out whether their extra cells and the longer placement
cost what the lower fanout saved.

As a diagnosis, the engine's word RAM was put back into 16 unbanked EBRs
of 2,048 x 9, as in `079f96c`, in a copy of that netlist (176 EBRs, over
the 160 aimed at). Its routes came down to about 9,000 overused wires,
half as many as with the banks, and then turned back too, so the OR of
the three banks at the EBR rows adds to the congestion but is not its
whole cause. What is left is the logic itself: the die went from 72% to
80% of its LUT sites, and the LUT RAM write ports from 480 to 845.

From report lines, seed 1 of `73bb390`:

```
Info: 	        TRELLIS_COMB:   65851/  83640    78%
Info: 	          TRELLIS_FF:   50934/  83640    60%
Info: 	              DP16KD:     160/    208    76%
Info:     iter=9 wires=1347560 overused=19284 overuse=19567 archfail=NA
Info:     iter=13 wires=1375529 overused=23518 overuse=23897 archfail=NA
```
