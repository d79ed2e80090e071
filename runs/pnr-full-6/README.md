# Layout run after the pin-level fault fixes

This run takes every RTL, constraint and flow change of the round that
mended the faults seen at the pins: the staged counts cleared at start-up,
the round-robin order after a lookup miss, the silence limit, the command
credit, the grant path with its staging credit and grant-ordered events,
the shorter engine events, the registered synchronizer inputs, and the
SPI and MDIO timing changes. The netlist is commit `f37564d`, synthesized
and packed by `make pack`, and the four seeds were placed and routed side
by side with `flow/pnr.sh` in its explore mode (static placer, block RAM
plan alone, router2 with an 8-tile margin, two threads each). None of the
four routed.

## Result

| | `184125a` (`runs/pnr-full-5`) | `f37564d` |
|---|---|---|
| Logic cells | 64,806 (77%) | 64,922 (77%) |
| Flip-flops | 49,295 | 49,564 |
| LUT RAM write ports | 794 | 690 |
| EBRs | 160 | 160 |
| Placement wirelength, seeds 1 to 4 | 497,357, 498,366, 495,408, 500,414 | 504,382, 500,495, 501,920, 498,584 |
| Least overused wires (iteration) | 6,825 (14), 7,228 (13), 6,713 (15), 7,253 (14) | 7,513 (14), 7,108 (14), 7,366 (14), 7,659 (14) |

Placement took about 10 minutes per seed. Each route grew after its
fourteenth iteration and stood at 58,302 to 62,336 overused wires at
iteration 46 or 47, 90 minutes in, when the four routers were stopped by
hand. `flow/route_watch.py` would have let them run for 80 iterations
without improvement.

```
Info: 	              DP16KD:     160/    208    76%
Info: 	          TRELLIS_FF:   49564/  83640    59%
Info: 	        TRELLIS_COMB:   64922/  83640    77%
Info:   at iteration #27: temp = 0.000000, timing cost = 2426, wirelen = 500495
Info:     iter=14 wires=1282241 overused=7108 overuse=7144 archfail=NA
Info:     iter=19 wires=1300946 overused=9068 overuse=9147 archfail=NA
```

(seed 2)

## Cause

The round changed the congestion little. The wirelength rose by about
0.6% and the least overuse by 4 to 10% on three of the four seeds, which
is within the spread between seeds. The shorter engine events added
about 90 LUT-equivalents per engine (lane masks, the release range and
two hold flags) and took out the block RAM bypasses, and the command
queues left LUT RAM for the word-buffer EBR of each side. The diagnosis of
`runs/pnr-full-5` stands: the overuse gathers around the four engines'
bitmap and context RAM on a die that is 77% full. No congestion map was
written for this run, so the split by unit was not measured again.

`units_seed2.png` shows the placement of seed 2 (port 0's transmit
control red, port 1's orange, ports 2 and 3 blue, builders darker, MACs
pale, host link sides green, retention purple, register unit grey). It
has the same layout as seed 3 of `184125a`.

## Units alone

`flow/ooc_engine.sh` on `f37564d` gives the transmit control 136.56 MHz
on seed 1 and 132.24 MHz on seed 2 against its 120 MHz goal, with
5,004 LUT4, 462 CCU2C, 57 LUT RAMs, 4,447 flip-flops and 22 EBRs. The
register unit with the core PLL at its real pins met 155.76 to 163.56 MHz
on three seeds in `runs/probe-spi-mdio`. The other units were not timed
alone again.

## Not checked

With no routed netlist there are no fmax, hold, crossing or I/O figures
of this netlist and no bitstream. The synchronizer inputs are checked on
the elaborated design in every CI run instead (`make crossings`).
