# tx_control out of context

We place and route one port's `tx_control` alone with `flow/ooc_engine.sh`:
yosys with `read_slang` and `synth_ecp5 -nowidelut`, then `nextpnr-ecp5
--85k --package CABGA554 --speed 8 --out-of-context --freq 120`, seed 1
unless `SEED` says otherwise. The goal is 120 MHz, the 90 MHz core clock
plus a third, and the floor is 100 MHz. The script fails unless nextpnr
reports at least 120 MHz. We count LUT-equivalents as LUT4 plus two per
CCU2C, from the synthesis statistics.

## Result

The lane-serial datapath brought one `tx_control` from 13,221 to 6,683
LUT-equivalents and from 8,863 to 4,459 flip-flops. Three seeds route at
114.9 to 117.7 MHz, so the 100 MHz floor is met and the 120 MHz goal is
missed by 2 to 4 percent.

```
Info:     Total LUT4s:      7319/83640     8%
Info:         logic LUTs:   5617/83640     6%
Info:         carry LUTs:   1066/83640     1%
Info:          RAMW LUTs:    212/20910     1%
Info:      Total DFFs:      4459/83640     5%
Info: 	              DP16KD:      22/    208    10%
ERROR: Max frequency for clock 'clk': 117.69 MHz (FAIL at 120.00 MHz)
```

nextpnr's total also counts the LUTs of the 106 distributed-RAM cells
(424) and their write ports (212), which the LUT-equivalent count leaves
out. The figures above are seed 3 of run E.

| Run | Change | LUT4 | CCU2C | LUT-eq. | FF | EBR | fmax (MHz) |
|---|---|---|---|---|---|---|---|
| A | starting point, full-width bitmaps | 12,205 | 508 | 13,221 | 8,863 | 21 | 117.6 (static placer, seed 1) |
| B | engine bitmaps streamed one lane per cycle | 8,262 | 530 | 9,322 | 6,347 | 22 | not routed |
| C | scheduler flags in LUT RAM, pick one group per visit | 5,642 | 533 | 6,708 | 4,456 | 22 | 113.8 (seed 1) |
| C2 | grant and expiry consumed a cycle after the engine takes them | 5,647 | 533 | 6,713 | 4,458 | 22 | 109.8, 108.7 (seeds 1, 2) |
| D | OPEN decided in PLAN1 | 5,620 | 533 | 6,686 | 4,459 | 22 | 118.5, 114.3, 111.9 |
| E | arbitration kind and QP from the valids, two-part syndrome decode | 5,617 | 533 | 6,683 | 4,459 | 22 | 117.4, 114.9, 117.7 |
| F | RAMs without read-during-write bypass, shared PSN differences, staged descriptors in block RAM | 5,126 | 451 | 6,028 | 4,150 | 23 | 128.3, 117.4, 119.3 |

Routed runs from C on use the analytic placer, and runs D to F give
seeds 1, 2 and 3 in that order.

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

*Placer.* The static placer did not converge on run B's netlist: on
seeds 1 and 2 its RAM overlap stayed at 18.2 percent for over seven
minutes while the analytic placer finished placement in under two, so
both were stopped. The script now uses the analytic placer.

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

| Resource | Target | Run A | Run E |
|---|---|---|---|
| LUT-equivalents, engine and scheduler | about 5,300 (3,800 + 1,500) | 13,221 | 6,683 |
| LUT-equivalents, engine alone | about 3,800 | 9,427 | 5,452 |
| LUT-equivalents, scheduler alone | about 1,500 | 3,792 | 1,374 |
| EBR | about 19 | 21 | 22 |
| MULT18X18D | 1 | 1 | 1 |

The unit-alone figures are synthesis statistics from the script
(`cells_retx_engine.txt`, `cells_scheduler.txt`) for runs A and C. The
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
- The unit-alone figures were not taken for run E, so the engine's and the
  scheduler's own savings in run F are known only against run C.
- The unit's ports are not timed out of context. Paths from other units'
  registers into the arbitration and the `ack`, `wr`, `qpcmd` and `qpa`
  records are timed only in the full-design run.
