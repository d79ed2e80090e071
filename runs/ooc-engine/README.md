# tx_control out of context

We place and route one port's `tx_control` alone with `flow/ooc_engine.sh`:
yosys with `read_slang` and `synth_ecp5 -nowidelut`, then `nextpnr-ecp5
--85k --package CABGA554 --speed 8 --out-of-context --freq 120`, seed 1
unless `SEED` says otherwise. The goal is 120 MHz, the 90 MHz core clock
plus a third, and the floor is 100 MHz. The script fails unless nextpnr
reports at least 120 MHz. We count LUT-equivalents as LUT4 plus two per
CCU2C, from the synthesis statistics.

## Result

Run G takes one `tx_control` from 27 to 22 EBRs and meets 120 MHz on all
three seeds, at 136.4, 129.6 and 135.0 MHz. It costs 244 LUT-equivalents
and 44 flip-flops against the tree it started from (run F2).

```
Info:     Total LUT4s:      6335/83640     7%
Info:         logic LUTs:   5085/83640     6%
Info:         carry LUTs:    902/83640     1%
Info:          RAMW LUTs:    116/20910     0%
Info:      Total DFFs:      4639/83640     5%
Info: 	              DP16KD:      22/    208    10%
Info: Max frequency for clock 'clk': 129.58 MHz (PASS at 120.00 MHz)
```

nextpnr's total also counts the LUTs of the 58 distributed-RAM cells
and their write ports, which the LUT-equivalent count leaves out. The
figures above are seed 2 of run G.

| Run | Change | LUT4 | CCU2C | LUT-eq. | FF | EBR | fmax (MHz) |
|---|---|---|---|---|---|---|---|
| A | starting point, full-width bitmaps | 12,205 | 508 | 13,221 | 8,863 | 21 | 117.6 (static placer, seed 1) |
| B | engine bitmaps streamed one lane per cycle | 8,262 | 530 | 9,322 | 6,347 | 22 | not routed |
| C | scheduler flags in LUT RAM, pick one group per visit | 5,642 | 533 | 6,708 | 4,456 | 22 | 113.8 (seed 1) |
| C2 | grant and expiry consumed a cycle after the engine takes them | 5,647 | 533 | 6,713 | 4,458 | 22 | 109.8, 108.7 (seeds 1, 2) |
| D | OPEN decided in PLAN1 | 5,620 | 533 | 6,686 | 4,459 | 22 | 118.5, 114.3, 111.9 |
| E | arbitration kind and QP from the valids, two-part syndrome decode | 5,617 | 533 | 6,683 | 4,459 | 22 | 117.4, 114.9, 117.7 |
| F | RAMs without read-during-write bypass, shared PSN differences, staged descriptors in block RAM | 5,126 | 451 | 6,028 | 4,150 | 23 | 128.3, 117.4, 119.3 |
| F2 | bitmap and context RAM in sixteen 2,048 x 9 columns (the tree before run G) | 4,841 | 451 | 5,743 | 4,595 | 27 | 126.8, 123.5, 127.2 |
| G1 | that RAM in three 512-word banks, queues and staged descriptors in one EBR | 5,033 | 451 | 5,935 | 4,598 | 22 | 116.9, 122.4, 107.3 |
| G | engine's source choice registered, pick group registered and hit checked a cycle later | 5,085 | 451 | 5,987 | 4,639 | 22 | 136.4, 129.6, 135.0 |

Routed runs from C on use the analytic placer, and runs D to G give
seeds 1, 2 and 3 in that order. Runs F2 to G ran the three seeds side by
side with `--threads 1`, on one synthesis, with the commands of
`flow/ooc_engine.sh` (build folder `build/engine-a`).

*A to B.* Most of the engine was 256-bit logic: six SEC-DED decoders and
six encoders for the two bitmaps and the context, 256-bit range masks,
merge, release and prefer vectors, a 256-bit find-first and the 288-bit
words held across steps. An acknowledgment arrives at most once per 82
cycles per port and an event takes about 25, so there is time to walk the
bitmaps. We placed both bitmaps and the context in one RAM of 144-bit
words (the same twelve EBRs, deeper), with lane l of both bitmaps in one
word, and stream the four lanes through two decoders, 64-bit masks and
the hole search, writing each lane back as it passes. Synthesised
alone, the engine fell from 9,427 to 5,452 LUT-equivalents (run C). The staged and discard counts of D3
took one more EBR.

*B to C.* The scheduler kept six 256-bit flip-flop vectors, each with a
256-way one-hot write decode, a 256-bit class multiplexer, a thermometer
and a 256-bit find-first. The flags now sit in LUT RAM in 16 slices by
QP bits 3:0, so a write touches one entry, and the pick reads 16 QPs per
cycle and searches one group per visit. The has-holes bit moved into
context A, so the engine no longer reads the scheduler's vector. The
scheduler fell from 3,792 to 1,374 LUT-equivalents.

*C to E.* The critical paths were then control paths, and run C2
moved the worst one from the pick into the lane pass. `opening` was
decoded from the command and state in the step that needed it and
steered the lane pass, so it is now registered in PLAN1. The grant and
expiry candidates are consumed a cycle after the engine takes them,
which keeps the engine's arbitration out of the pick. The event kind and
QP are chosen from the valids alone, since they are loaded in every idle
cycle. The remaining worst path on seeds 1 and 2 is still the
arbitration loop (step, event FIFO room, the eight valids, back into the
step and the ready outputs), 8.5 ns of which 6.9 ns is routing. On seed 3
it is the 24-bit subtract and compare of `merge_far` in PLAN1.

*E to F.* The whole design did not route with 89 percent of the device's
logic cells in use (first place and route of the whole design), so the
units were cut without a change at their ports. These changes took 655
LUT-equivalents and 48 of the 106 distributed-RAM cells (about 290 more
logic cells) from each copy:

- yosys could not tell that the 144-bit bitmap and context RAM is never
  read at a word written in the same cycle, and built a bypass of 144
  flip-flops and about 140 LUTs. The engine's RAMs with that property are
  now an engine RAM module marked `no_rw_check`.
- PLAN1 takes each PSN difference once for every test on its pair (next
  less cumulative gives four results, cumulative less base two, and base
  before cumulative + 256 needs no adder). The window tests compare the low
  byte of the outstanding count with the window, and ACK_REQ on a full
  window is read off the window test that the grant already makes.
- Word A now reaches the context registers through the word B registers,
  so each has two sources rather than three. The resend mark reuses the
  release range instead of a 64-bit decode of the hole index.
- The 32 staged descriptors (44 distributed-RAM cells and their read
  multiplexer) moved to one block RAM, three words per packet, with the
  head read back into registers ahead of use. The host event FIFO holds
  its type and code in five bits instead of sixteen.

A first routing of these changes gave 130.5, 123.2 and 115.9 MHz. Seed 3
failed on the walk's 16-bit find-first, a priority chain eight LUTs deep
into the block-map address that the earlier runs had also carried. It is
now the first nibble and the first bit within it, which gave the figures
in the table. The worst path of seed 1 is again the engine's arbitration
loop (the event FIFO room and the source valids into the ready
registers), 7.8 ns with 6.1 ns of routing.

*F2 to G.* The engine's RAMs took 22 EBRs and the scheduler's 5, against
14 and 2 in the specification. The 1,536 words of the bitmap and context
RAM sat in sixteen 2,048 x 9 columns, so a quarter of them was never used.
Run G1 builds that RAM of three 512-word banks of four EBRs each. A read
clears the output register of the two banks that do not hold the word,
with the EBR's synchronous reset, so one LUT per bit ORs the banks (144
LUTs, no bank select after the EBR). The two first-resend queues and the
staged descriptors now share one EBR of 1,024 x 18, whose write port they
never need in the same cycle. A queue head read goes first on the read
port, and a descriptor takes five words instead of three. Synthesis gave
18 EBRs for the engine and 4 for the scheduler.

The placement moved, and G1 met 120 MHz on one seed of three. Its worst
paths were paths that earlier runs had carried with little slack:

| Seed | Path | Delay | Logic | Routing |
|---|---|---|---|---|
| F2, 1 | context word B into its load enable | 7.88 ns | 1.84 ns | 6.05 ns |
| F2, 2 | scheduler pick through the engine's arbitration into `turn` | 8.10 ns | 2.02 ns | 6.09 ns |
| F2, 3 | context word A through the SEC-DED encoder | 7.86 ns | 1.84 ns | 6.03 ns |
| G1, 1 | pick hit: find-first, stale test, candidate enable | 8.56 ns | 2.02 ns | 6.54 ns |
| G1, 2 | `turn` through the group adder and the flag LUT RAM into the pick | 8.17 ns | 1.84 ns | 6.34 ns |
| G1, 3 | engine arbitration: step, event FIFO room, priority chain, enables | 9.32 ns | 1.84 ns | 7.49 ns |
| G, 1 | work-request length test into the load enable of word B | 7.33 ns | 1.84 ns | 5.50 ns |
| G, 2 | the same path | 7.72 ns | 1.48 ns | 6.24 ns |
| G, 3 | context word A through the SEC-DED encoder | 7.41 ns | 1.84 ns | 5.57 ns |

Run G cuts all three G1 paths without a change that the bench can see
in frame order:

- The engine chooses its source a cycle ahead from the valids alone, in a
  one-hot register, and takes it in the next cycle if it is still valid
  and the engine is idle (a flag register of its own) with room for its
  host events. A request that finds the engine idle waits one cycle more,
  so the smoke case's first resend is now offered on `txsel` 69 cycles
  after the NAK's hand-over instead of 67.
- The scheduler registers the group of the next turn a cycle ahead. A
  class whose search restarted in that cycle skips its turn.
- A visit's first QP is registered before its stale test and the
  candidate write, which now look back one cycle further for timer
  writes.

While these runs were made, the shared one-record stage (`hold_stage`)
gained a registered ready, which runs F2 and G1 did not have and run G
has. With the new stage the RTL of F2 gives 122.3, 118.2 and 129.3 MHz,
and that of G1 gives 126.8, 119.5 and 118.3 MHz, so both still miss on
at least one seed where G meets all three.

```
G1 seed 3: Info: 1.84 ns logic, 7.49 ns routing
           ERROR: Max frequency for clock 'clk': 107.26 MHz (FAIL at 120.00 MHz)
G  seed 3: Info: 1.84 ns logic, 5.57 ns routing
           Info: Max frequency for clock 'clk': 135.03 MHz (PASS at 120.00 MHz)
```

The same netlist with the queue RAM under another instance name routed
at 128.3, 125.7 and 130.2 MHz, with the indirect-access record through
the engine's take into its step as the worst path (7.95 ns, 6.12 ns of
routing). The placement alone moves the figure by up to 8 MHz, so the
margin over 120 MHz is smaller than the best seed suggests.

*Placer.* The static placer did not converge on run B's netlist: on
seeds 1 and 2 its RAM overlap stayed at 18.2 percent for over seven
minutes while the analytic placer finished placement in under two, so
both were stopped. The script now uses the analytic placer.

## Run H: copies of wide enables and selects

With run G's engine the whole design stopped routing, and router2 put its
worst congestion beside EBR rows 46 and 70, where the transmit controls'
block RAMs sit. Its worst nets there were the scheduler's group address
and engine enables and selects of 138 to 446 loads. Synthesised alone,
run G had 23 nets of more than 64 loads.

Every such net now comes from copies of its flip-flop (`copy_reg`, kept
apart in synthesis), each copy loading the same term and driving at most
about 64 loads. The walk's pipeline registers load in every cycle, since
each is read only under its valid flag. The acknowledgment's bitmap is
held beside its stage under copies of the stage's ready. The bucket RAM
became an `engine_ram` read only in slot step 0, which drops a 72-bit
read-during-write bypass and its read-enable hold.

| Net in run G (RTL) | Loads, run G | Loads per copy, run H |
|---|---|---|
| source-record load (`step == S_IDLE`) | 446 | 23 to 64, eight copies |
| acknowledgment stage load | 313 | 64, four copies, and 57 |
| `kind == K_ACK` in the lane merge | 216 | 48, four copies |
| INIT clear of the RAM write word | 193 | 48, three copies |
| `update` | 165 | 52 and 46 |
| context word loads (APPLY, DEC_B, WRITE_A) | 151, 143 | 50 or fewer |
| `c_valid` into the write word | 145 | 67, 65, 15 |
| PLAN2 and PLAN1 loads | 141, 82 | 22 to 58 |
| kind decode into the new context (OPEN) | 137 | 7 to 54, six copies |
| `pipe_lane[3]` bitmap select | 129 | 32 and 16 |
| walk pipeline load (`step == S_WALK`) | 114 | no enable |
| offer load (`txsel`) | 89 | 53 and 42 |
| bucket bypass and read enable | 72 to 79 | no bypass, 36 per half |
| scheduler `read_group` | 49 | 16, four copies |

The largest non-clock, non-reset fanout fell from 446 to 68. Four nets
stay between 65 and 68 (`init_done`, two `c_valid` copies and `m_mark`).
The unit takes 79 fewer LUT4s (5,006) and 65 fewer flip-flops (4,574),
since the bucket bypass alone had cost more than the 88 copies.

| Seed | Run G (MHz) | Run H (MHz) | Run H worst path |
|---|---|---|---|
| 1 | 136.37 | 128.82 | walk exit into the step register's enable, 6.11 ns of 7.76 routing |
| 2 | 129.58 | 127.99 | work-request length into context word B's enable |
| 3 | not rerun (135.0 in run G) | 134.99 | a step flip-flop into an APPLY copy |

```
H seed 1: Info: 1.65 ns logic, 6.11 ns routing
          Info: Max frequency for clock 'clk': 128.82 MHz (PASS at 120.00 MHz)
```

Seeds 1 and 2 ran side by side with `flow/ooc_engine.sh` and
`THREADS=1` (build folder `build/engine-e2`), and run G was routed again
on the same tools from its own synthesis. Seed 3 of run H was placed and
routed from the seed 1 netlist with the same nextpnr options. Router1
re-routed 6,919 and 5,171 arcs with rip-up on seeds 1 and 2, against
8,767 and 8,320 for run G, from about 28,000 arcs each.

The engine testbench passes, and a per-cycle record of every `tx_control`
output over the whole bench (435,262 cycles) is identical for runs G and
H. That comparison ran from the build folder and is not kept in the
repository. It failed as expected on a copy of the RTL whose PLAN2 flags
came a cycle late. The whole design has not been placed and routed with
run H, so its effect on router2's overuse is not known yet.

## Runs that decided the full-width pipeline

The runs below led to run A. Run A itself also carries one later change,
the bitmap and context loads under flags registered a step ahead, which
was not routed on its own.

Every run before the last missed the goal. Each time the critical path
was a wide structure crossing the unit, and most of the delay was
routing, so each fix added a register rather than restructured logic.

| Run | Change before the run | fmax (MHz) | LUT4 | Critical path |
|---|---|---|---|---|
| 1 | first complete version | 66.3 | 15,728 | `hev_ready` through arbitration into the 256-way token and due muxes |
| 2 | room check and vector muxes registered, `vec[qp] <=` writes replaced by one-hot enables | 81.6 | 15,369 | hole mask through a "holes left" OR tree into the scheduler |
| 3 | holes-left test dropped, three-stage group find-first | 85.0 | 14,606 | bucket RAM output (4.26 ns clock-to-out) into refill logic |
| 3b | as 3, `synth_ecp5 -nowidelut` | 87.9 | 13,852 | the same |
| 4 | RAM outputs registered before logic (buckets, timer scan, block walk) | 90.0 | 13,748 | state update into the need-block vector bit |
| 5 | scheduler outputs announced from the new context a step later | 91.4 | 13,231 | shared mask unit into the acknowledged-bitmap merge |
| 6 | mask unit pipelined over two steps | 92.1 | 13,209 | bucket refill add, clip and compare in one step |
| 7 | six-cycle bucket slot, headroom compare | 96.4 | 13,083 | engine timer write into the scheduler's due-bit decode |
| 8 | register stage between engine and scheduler, timer scan one stage longer | 100.2 | 13,099 | step decode steering the 384-bit encoder input mux |
| 9 | word B shifted into the word A registers, decision and apply steps split | 102.1 | 13,233 | walk: 16-way release select, popcount and add |
| 10 | walk one stage longer, SEC-DED syndrome registered before correction | 105.8 | 13,236 | arbitration into the context and bitmap read address |
| 11 | first read issued a cycle after acceptance, source records copied while idle | 121.5 (seed 2: 115.2, seed 3: 110.0) | 13,199 | scheduler class counter into the prefer thermometer |
| 12 | bitmap merge written in place, zero-rate test a step early, pick start registered | 121.4 (seed 2: 113.1) | 13,364 | seed 2: mask thermometer mapped as a nine-LUT chain |
| 13 | thermometer nibble decode registered ahead of the 256-bit expansion | 126.4 (seed 2: 122.9) | 13,422 | seed 1: raised-range OR tree, seed 2: step decode steering the bitmap register loads |

Run 3b decided the synthesis setting. Wide-LUT mapping builds every
256-way decode from LUT6 trees (1,040 LUT4 for one QP decode, against 276
without), and it gave no better routed clock.

## Resources against the targets

| Resource | Target | Run A | Run E | Run F2 | Run G |
|---|---|---|---|---|---|
| LUT-equivalents, engine and scheduler | about 5,300 (3,800 + 1,500) | 13,221 | 6,683 | 5,743 | 5,987 |
| LUT-equivalents, engine alone | about 3,800 | 9,427 | 5,452 | 4,456 | 4,607 |
| LUT-equivalents, scheduler alone | about 1,500 | 3,792 | 1,374 | 1,326 | 1,401 |
| EBR, engine and scheduler | about 19 | 21 | 22 | 27 (22 and 5) | 22 (18 and 4) |
| MULT18X18D | 1 | 1 | 1 | 1 | 1 |

The unit-alone figures are synthesis statistics from the script
(`cells_retx_engine.txt`, `cells_scheduler.txt`) for runs A, C, F2 and G.
The paragraph below gives the state at run E. The
engine still misses its share by about 1,650. About 750 of it is the
carry logic of the seventeen 24-bit PSN comparisons made in parallel in
PLAN1, and about 600 the two SEC-DED decoders. The EBR count is three
over, because the timers and token buckets (three EBRs), both
first-resend queues (one) and the D3 counts (one) were not in the
estimate, while the block table and free list fit in one EBR each.

## Not checked

- Seeds 1 to 3 were routed for run E with the analytic placer. The
  starting point was routed on seed 1 with the static placer only.
- Hold is not reported by nextpnr for this run, so it is unchecked here.
- Run G was not placed and routed in the whole design. The banked form of
  the bitmap RAM, with a multiplexer, failed to route there once
  (`runs/pnr-full-2`), before the floorplan fixed every EBR to a site.
- The unit-alone figures were not taken for run E, so the engine's and the
  scheduler's own savings in run F are known only against run C.
- The unit's ports are not timed out of context. Paths from other units'
  registers into the arbitration and the `ack`, `wr`, `qpcmd` and `qpa`
  records are timed only in the full-design run.
