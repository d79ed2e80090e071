# Layout run after the uncorrectable-word mends

This run takes the two RTL changes that hold back the results of an
engine event that decoded an uncorrectable word. A resend lookup in such
an event finds no hole and a commit drains its packet (commit `7406a88`),
and an acknowledgment with an uncorrectable context word walks nothing
(commit `0ade091`). No constraint or flow file changed, and no ECO was
used. The netlist is commit `0ade091`, synthesized and packed by
`make pack`, and the four seeds were placed and routed side by side with
`flow/pnr.sh` in its explore mode (static placer, block RAM plan alone,
router2 with an 8-tile margin, two threads each). None of the four routed.

## Result

| | `89d7bd2` (`runs/pnr-full-7`) | `0ade091` |
|---|---|---|
| Logic cells | 65,794 (78%) | 65,890 (78%) |
| Flip-flops | 49,684 | 49,684 |
| LUT RAM write ports | 690 | 690 |
| EBRs | 160 | 160 |
| Placement wirelength, seeds 1 to 4 | 501,655, 504,209, 503,115, 500,964 | 506,085, 502,129, 504,571, 500,734 |
| Least overused wires (iteration) | 7,879 (13), 8,591 (12), 7,857 (13), 7,856 (12) | 7,578 (14), 8,176 (13), 8,084 (14), 8,001 (12) |

Placement took 250 to 348 seconds per seed. Each route grew after its
twelfth to fourteenth iteration and stood at 57,136 to 58,800 overused
wires at iteration 44, about 74 minutes in, when the four routers were
stopped by hand. `flow/route_watch.py` would have let them run for 80
iterations without improvement.

```
Info: 	              DP16KD:     160/    208    76%
Info: 	          TRELLIS_FF:   49684/  83640    59%
Info: 	        TRELLIS_COMB:   65890/  83640    78%
Info:     iter=12 wires=1286570 overused=7900 overuse=7958 archfail=NA
Info:     iter=14 wires=1293154 overused=7578 overuse=7626 archfail=NA
Info:     iter=20 wires=1314984 overused=10624 overuse=10705 archfail=NA
Info:     iter=44 wires=1472183 overused=57577 overuse=59025 archfail=NA
```

(seed 1)

## Cause

The mends add an input to the hole-found register, the commit decision
and the walk range of each engine, 96 logic cells over the design. The
least overuse moved by -5 to +3% against `runs/pnr-full-7`, within the
spread between seeds, and the routes turned back as before. The diagnosis
of `runs/pnr-full-5` stands: the overuse gathers around the four engines'
bitmap and context RAM on a die that is 78% full. No congestion map was
written for this run.

`units_seed2.png` shows the placement of seed 2 (port 0's transmit
control red, port 1's orange, ports 2 and 3 blue, builders darker, MACs
pale, host link sides green, retention purple, register unit grey).

## Units alone

| Seed | `89d7bd2` | `7406a88` | `0ade091` |
|---|---|---|---|
| 1 | 123.06 MHz | 124.92 MHz | 126.41 MHz |
| 2 | 122.10 MHz | 122.74 MHz | 124.88 MHz |

`flow/ooc_engine.sh` timed the transmit control against its 120 MHz goal.
The worst path of seed 2 runs from the engine's grant register into the
staging credit, as before. The other units were not timed alone again.

## Earlier run and sign-off

A first run of `7406a88`, before the walk mend, was stopped after
iteration 24 or 25. It had placed with wirelengths of 500,878 to 505,837
and reached a least overuse of 7,405 to 8,048 at iteration 12 or 13.

Sign-off on `0ade091`: `make netsim` passes at 812.5 us, `tb/xcheck.sh`
passes over 70,477 samples, the long set passes 13 of 13, the CI set 26
of 26, and line coverage is 94.8% (4,222 of 4,455 lines). With no routed
design there are no fmax, hold, routed-crossing or I/O figures and no
bitstream.
