# Constant ties, data registers without reset, and smaller units

No placement of the 160-EBR netlist routed in `runs/pnr-full-4`: router2
came down to 12,000 to 19,700 overused wires by its ninth or tenth
iteration and then diverged. This record covers three attempts on that
problem and what the last of them showed. None of the netlists below
routed.

## Runs

Every run used `flow/pnr.sh` in its explore mode (static placer, block RAM
plan alone, router2 with an 8-tile margin) unless noted. A route was
stopped by hand once its overuse had grown for five or more iterations
past its least.

| Netlist | Logic cells | FFs with a reset | Placement, wirelength | Least overused wires (iteration) | Then |
|---|---|---|---|---|---|
| `73bb390` (`runs/pnr-full-4`) | 65,851 (78%) | | seeds 1 to 4, 565,667 to 573,006 | 18,435 to 19,711 (8 or 9) | diverged |
| `3bc25ad`, constant ties | 67,361 (81%) | 26,192 | seed 1, 572,052 | 17,999 (9) | 24,367 at 15, stopped |
| the same | | | seed 2, 565,744 | 18,124 (8) | 24,418 at 15, stopped |
| the same, HeAP at density 0.7 | | | seed 1, 618,059 | 21,306 (8) | stopped while still falling |
| `76e2a4c`, register unit, ports, SDRAM and engine trimmed | 65,993 (79%) | 16,061 | seed 1, 512,566 | 9,696 (12) | 10,797 at 16, stopped |
| the same | | | seed 2, 505,853 | 9,169 (13) | 10,376 at 17, stopped |
| the same, seed 1 placement routed with router1 | | | | after 48 minutes 115,886 of about 310,000 arcs still queued, 3 arcs a second | stopped |
| `91c6b39`, host link trimmed too | 65,274 (78%) | 12,998 | seed 1, 505,122 | 8,887 (14) | 10,770 at 18, stopped |
| the same | | | seed 2, 502,431 | 8,431 (13) | 10,690 at 18, stopped |
| the same, routed by router2 without timing (`--no-tmdriv`, seed 2 placement) | | | | 9,233 (10) | 14,934 at 17, stopped |
| the same, each builder's EBRs beside its engine's on rows 46 and 70 (not kept) | | | seeds 1 and 2, 510,877 and 510,403 | 9,080 (13) and 9,248 (14) | stopped |
| `184125a`, a second round of resets in every unit | 64,806 (77%) | 11,836 | seeds 1 to 4, 497,357, 498,366, 495,408 and 500,414 | 6,825 (14), 7,228 (13), 6,713 (15), 7,253 (14) | grew for 3 to 5 iterations and were stopped |

## Constant ties

router2's congestion map of `runs/pnr-full-4` put the constant-0 net
first by overused wires. nextpnr folds a constant into LUTs, flip-flop
controls and block RAM inputs, but LUT RAM pins, carry-ins and I/O cell
controls stay on one net from a single driver. `flow/local_ties.py` now
gives each group of such inputs a tie LUT of its own after synthesis
(1,322 inputs on 336 ties, leaving 176 loads on the constant net). The
routes came out no better, so the constant net was a symptom of the
congestion and not its cause. The ties stay in the flow, because they take
a net of 599 loads off the die.

## Density cap

HeAP with its density cap at 0.7 spread the same netlist to a wirelength
of 618,059, 9% above the static placer, and its route stood at 21,306
overused wires at the iteration where the static placements had reached
their least. It was stopped there.

## Router settings

router2 without timing weights (the netlist's `timing_driven` setting
off, `--no-tmdriv`) came down only to 9,233 on the placement where the
timed route reached 8,431, and router1 on another placement still had
115,886 of about 310,000 arcs queued after 48 minutes, so neither the
timing weights nor router2 itself is what keeps the routes apart.

## Data registers without reset, reset copies, smaller units

Of 50,962 flip-flops, 26,192 took a reset, and `core_rst` alone reached
4,578 of them. Every unit was gone through by its owner with the rule that
a register read only under a valid or state bit needs no reset, and
the host link and register unit now copy their resets per load group
(largest reset net 509 loads). The same round took area out of the units
with the largest overshoot (unit synthesis, LUT sites as LUT4 + 2 per
CCU2C + 6 per LUT RAM):

| Unit | Before | After |
|---|---|---|
| host link | 14,446 | 13,717 |
| register unit | 4,614 | 4,107 |
| transmit control, per copy | 6,257 | 6,130 |
| port MAC and receive, per copy | about 1,430 | about 1,300 |

The removed copies of the engine's control registers (`runs/pnr-full-4`)
went in the same change. Wirelength fell by 10% (572,052 to 505,122 on
seed 1) and the least overuse roughly halved, but the routes still turned
back. `73bb390` filled the die to the same 78% and turned back at 18,435
or more, so most of the gain came from the resets and the removed copies,
not from the area. A second round in every unit (11,836 flip-flops on
reset nets, 499 loads at most) brought the least overuse to 6,713 to
7,253 over four seeds, still turning back after it.

## Where the overuse is

router2's congestion map (`--router2-heatmap`) of seed 1 of `76e2a4c` at
iteration 10, 21,512 overused wires in all, sums by unit as follows.

| Unit | Overused wires |
|---|---|
| retransmission engine, port 3 | 3,739 |
| retransmission engine, port 1 | 3,386 |
| retransmission engine, port 2 | 2,547 |
| retransmission engine, port 0 | 2,055 |
| host link side 0 | 853 |
| host link side 1 | 349 |
| each scheduler | 174 to 304 |
| each frame builder's FCS | 115 to 296 |

The four engines hold 54% of the overuse, spread over several thousand
nets, with the bitmap merge select `at_apply` and the acknowledgment stage
loads at the top. By place, 9,460 of the 21,512 sit in the band from Y 62
to Y 77 around EBR row 70, where the engines of ports 1 and 3 keep their
RAMs. The placement itself is even: the seed-1 placement of `91c6b39`
fills the top band (Y 2 to 33) to 78%, the middle band (Y 34 to 57) to 76%
and the bottom band (Y 58 to 93) to 80%, and every engine's logic runs
across two or three of them (`units_seed3.png`, seed 3 of `184125a`: port 0's transmit control
red, port 1's orange, ports 2 and 3 blue, builders darker, MACs pale, host
link sides green, retention purple, register unit grey). The register unit
lies in a stripe down the centre of the die, between all four ports.
Moving the frame builders' EBRs from row 82 to the free sites beside
their engines on rows 46 and 70, which would take load off the bottom
band, made the routes no better, and the plan was not kept.

What is left is the engines' wiring on a die that is 78% full. The
144-bit bitmap and context word goes through three banks of four EBRs,
SEC-DED decoders, a lane select and the merge into two 128-bit registers,
and back through the encoders, so thousands of nets run between each
engine's EBRs and its logic. The diagnosis of `runs/pnr-full-4` (the same
word in 16 unbanked EBRs halved the overuse) points the same way.

From report lines, seed 3 of `184125a`:

```
Info: 	              DP16KD:     160/    208    76%
Info: 	          TRELLIS_FF:   49295/  83640    58%
Info: 	        TRELLIS_COMB:   64806/  83640    77%
Info:   at iteration #25: temp = 0.000000, timing cost = 2586, wirelen = 495408
Info:     iter=15 wires=1285544 overused=6713 overuse=6749 archfail=NA
Info:     iter=18 wires=1295694 overused=7739 overuse=7785 archfail=NA
```

## Units alone

Each unit was timed alone again out of context with its script in
`flow/` (the register unit with a scratch script of the same form that is
not in the repository). Figures in MHz, seeds as given.

| Unit | Clock, target | Before, commit `4716384` | After the first cuts | After the second round of resets (seed 1) |
|---|---|---|---|---|
| transmit control | core, 120 | 128.8, 128.0 | 138.8, 146.8 (`4e36ac6`) | 143.1 (`a06a3b2`) |
| port | core, 120 | 142.6, 145.6 | 126.6, 125.0 (`8b7103e`) | 126.2 (`9216daf`) |
| port | tx_clk, 167 | 188.6, 184.1 | 173.4, 168.5 | 176.7 |
| port | receive clock, 167 | 183.8, 189.3 | 209.2, 194.6 | 191.2 |
| SDRAM side | core, 120 | 142.4, 149.9 | 141.6, 147.1 (`8b7103e`) | 143.7 (`9216daf`) |
| SDRAM side | sdram_clk, 177.8 | 188.5, 190.8 | 191.9, 184.7 | 190.3 |
| host link | core, 120 | 135.9, 133.1 | 133.3, 134.6 (`91c6b39`) | 136.1 (`fd4753b`) |
| host link | left link clock, 200 | 188.7, 174.6 | 170.9, 170.5 | 169.9 |
| host link | right link clock, 200 | 180.2, 163.5 | 178.3, 175.3 | 183.5 |
| register unit | core, 120 | 153.7, 160.3 | 151.2, 153.3 (`6cedd39`) | 154.0 (`184125a`) |

The port's core clock lost about 17 MHz with the first cuts. Its worst
path is the FCS stage's ready through the staging ready into the enables
of the builder's 170 input-stage registers, with about 6.2 ns of routing,
and it still meets 120. The host link's link clocks missed 200 before and
still do.

## Not run

No timing, hold or crossing figures exist for these netlists, because
none routed. Seeds 3 and 4 were placed for commit `184125a` only. The
router settings were not varied beyond the runs in the table.
