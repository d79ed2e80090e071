# Layout run after the sender-rule mends

This run takes every RTL change of the round that mended three sender
faults seen at the top level: engine context A keeps the highest SACKed
PSN and the timeout round's end apart, a resend that takes a QP's last
hole clears its has-holes bit, the scheduler's round-robin search restarts
when a has-holes write changes a flag it rests on (registered, see below),
and each timer deadline is written one microsecond past `PORT_TIMEOUT`.
No constraint or flow file changed, and no ECO was used. The netlist is
commit `89d7bd2`, synthesized and packed by `make pack`, and the four
seeds were placed and routed side by side with `flow/pnr.sh` in its
explore mode (static placer, block RAM plan alone, router2 with an 8-tile
margin, two threads each). None of the four routed.

## Result

| | `f37564d` (`runs/pnr-full-6`) | `89d7bd2` |
|---|---|---|
| Logic cells | 64,922 (77%) | 65,794 (78%) |
| Flip-flops | 49,564 | 49,684 |
| LUT RAM write ports | 690 | 690 |
| EBRs | 160 | 160 |
| Placement wirelength, seeds 1 to 4 | 504,382, 500,495, 501,920, 498,584 | 501,655, 504,209, 503,115, 500,964 |
| Least overused wires (iteration) | 7,513 (14), 7,108 (14), 7,366 (14), 7,659 (14) | 7,879 (13), 8,591 (12), 7,857 (13), 7,856 (12) |

Placement took 220 to 326 seconds per seed. Each route grew after its
twelfth or thirteenth iteration and stood at 59,210 to 59,425 overused
wires at iteration 44 or 45, 78 minutes in, when the four routers were
stopped by hand. `flow/route_watch.py` would have let them run for 80
iterations without improvement.

```
Info: 	              DP16KD:     160/    208    76%
Info: 	          TRELLIS_FF:   49684/  83640    59%
Info: 	        TRELLIS_COMB:   65794/  83640    78%
Info:     iter=12 wires=1285239 overused=7856 overuse=7901 archfail=NA
Info:     iter=13 wires=1289949 overused=7947 overuse=7994 archfail=NA
Info:     iter=20 wires=1318108 overused=11711 overuse=11822 archfail=NA
```

(seed 4)

## Cause

The mends added about 220 LUT-equivalents per port (the restart compares
and registers of the scheduler's search, the offset compares and hole-end
selection of the engine, and the two-hole summary of the lane pass), 872
logic cells over the design. The least overuse rose by 5 to 21% against
`runs/pnr-full-6`, a little beyond the spread between seeds, and the
routes turned back after the twelfth or thirteenth iteration as before.
The diagnosis of `runs/pnr-full-5` stands: the overuse gathers around the
four engines' bitmap and context RAM on a die that is now 78% full. No
congestion map was written for this run.

`units_seed2.png` shows the placement of seed 2 (port 0's transmit
control red, port 1's orange, ports 2 and 3 blue, builders darker, MACs
pale, host link sides green, retention purple, register unit grey).

## Units alone

`flow/ooc_engine.sh` first timed the transmit control of commit
`acd082d` at 110.28 MHz on seed 1 and 112.28 on seed 2, against its
120 MHz goal. Both worst paths ran from the registered has-holes write
through the offset compares of the search restart into the enable of the
candidate register. The restart decision is now registered and lands a
cycle later, and the commit logic takes no round-robin resend while a
write is being judged.

| Seed | `f37564d` | `acd082d` | `89d7bd2` |
|---|---|---|---|
| 1 | 136.56 MHz | 110.28 MHz | 123.06 MHz |
| 2 | 132.24 MHz | 112.28 MHz | 122.10 MHz |

Commit `89d7bd2` has 5,080 LUT4, 511 CCU2C, 57 LUT RAMs, 4,477 flip-flops
and 22 EBRs in the transmit control alone. Its worst path now runs from
the engine's grant register into the staging credit. A first layout run
of `acd082d` was stopped when its units-alone figures came in; it had
placed and reached a least overuse of 6,883 to 7,298 at iterations 12 to
14. The other units were not timed alone again.

## Checks run on this commit

| Check | Result |
|---|---|
| Gate-level smoke test (`make netsim`) | passes at 812.5 us, built in 692 s, run in 116 s |
| Four-state check (`tb/xcheck.sh`) | no unknown control or data output over 123.5 us (70,477 samples) |
| Line coverage (`tb/coverage.sh`) | 94.8% of `rtl/` (4,222 of 4,455 lines) |
| Long set (`tb/run_tests.sh long`) | 13 of 13 pass |

The four-state check, the coverage and the long set ran on the RTL of
`89d7bd2`, not on the netlist.

## Not checked

With no routed netlist there are no fmax, hold, crossing or I/O figures
of this netlist and no bitstream. The synchronizer inputs are checked on
the elaborated design in every CI run instead (`make crossings`).
