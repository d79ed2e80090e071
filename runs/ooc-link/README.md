# Host link out of context

We place and route `host_link` alone with `flow/ooc_link.sh`, asking a
third above each clock: 120 MHz for the core clock and 200 MHz for each
link clock. The clocks' own frequencies are 90 and 150 MHz.

Out of context the ports of `host_link` are not pads, so nextpnr refuses
the DELAYF cells during packing:

```
ERROR: DELAYF 'g_side[1].u_side.g_rx_lane[4].u_lane.u_delay' must be connected directly to top level input or output
ERROR: Packing design failed.
```

The I/O structure itself was accepted on the whole device, pins included,
in the link I/O probe (`runs/probe-link-io`). `tests/link/ooc_io_standins.sv`
therefore puts fabric registers in place of the DDR cells and a wire in
place of the delay, the edge clock and the divider, so each link clock is
its pin net.

## Results

LUT-equivalents are LUT4 plus two per CCU2C, from the synthesis inside
the flow (yosys `synth_ecp5`, wide LUTs allowed). All runs are seed 1
unless the seed is given.

| Run | Change | LUT4 | CCU2C | LUT-eq. | FF | EBR | DPR16X4 | core | left link | right link |
|---|---|---|---|---|---|---|---|---|---|---|
| 2 | first timing | | | | 7,992 | 24 | 44 | 76.85 | 60.35 | 60.17 |
| 3 | CRC lead from the core, grant room for the largest packet | | | | 8,004 | 24 | 46 | 80.03 | 84.08 | 86.54 |
| 4 | run 3 plus the registered residue check | 15,562 | 1,290 | 18,142 | 8,008 | 24 | 46 | 79.31 | 88.35 | 91.41 |
| 5 | staging rebuilt, 6-bit decode as a table | 13,144 | 1,088 | 15,320 | 7,422 | 32 | 46 | 89.21 | 89.34 | 90.48 |
| 6 | one CRC network per side, column class registered, transmit CRC and push staged | 11,833 | 1,084 | 14,001 | 7,734 | 32 | 46 | 82.39 | 104.48 | 106.06 |
| 7 | crossing FIFO head registered in the core, one-entry record holders | 11,333 | 1,084 | 13,501 | 7,462 | 32 | 46 | 95.16 | 111.82 | 111.05 |
| 8 | receive data-step decisions taken at the class stage, lane codes from four bits | 11,352 | 1,001 | 13,354 | 7,468 | 32 | 46 | 93.29 | 109.06 | 106.17 |
| 9 | payload sum in registered steps, byte select as a shifter | 11,219 | 978 | 13,175 | 7,738 | 32 | 46 | 112.38 | 109.58 | 101.19 |
| 10 | CRC network inputs registered | 11,147 | 978 | 13,103 | 7,890 | 32 | 46 | 113.16 | 115.14 | 113.02 |
| 11 | word packing at the class stage, CRC input from the staged column, core input buffer of two words, length entry a cycle later | 11,475 | 973 | 13,421 | 8,252 | 32 | 46 | 112.98 | 114.23 | 117.08 |
| 11, seed 2 | | | | | | | | 114.81 | 114.82 | 113.88 |
| 12 | CRC network as one reduction XOR per bit, staging size taken from the registered head, deskew flags registered | 11,783 | 984 | 13,751 | 8,274 | 32 | 46 | 130.57 | 125.47 | 130.94 |
| 12, seed 2 | | | | | | | | 131.25 | 132.17 | 128.60 |
| 13 | count compares of the transmit framer registered | 11,717 | 966 | 13,649 | 8,284 | 32 | 46 | 129.50 | 139.00 | 136.07 |
| 13, seed 2 | | | | | | | | 121.04 | 137.85 | 139.57 |
| 13, seed 3 | | | | | | | | 127.50 | 142.09 | 137.85 |
| 14 (taken out) | choice of a column registered | 12,384 | 981 | 14,346 | 8,286 | 32 | 46 | 132.29 | 128.57 | 135.03 |
| 14, seed 2 | | | | | | | | 132.63 | 138.39 | 131.23 |
| 14, seed 3 | | | | | | | | 137.32 | 129.80 | 144.01 |
| 15 | transmit framer on a fixed two-cycle schedule with copied action registers, training state copied per framer | 12,079 | 959 | 13,997 | 8,746 | 32 | 46 | 130.33 | 155.96 | 147.21 |
| 16 | receive word enables decided at the class stage, copied per half word | 12,655 | 971 | 14,597 | 8,758 | 32 | 46 | 126.82 | 143.02 | 148.37 |
| 16, seed 2 | | | | | | | | 127.21 | 137.06 | 140.21 |
| 17 | lane gearbox as a table, eye centre registered | 11,725 | 929 | 13,583 | 8,748 | 32 | 46 | 134.86 | 146.91 | 150.04 |
| 17, seed 2 | | | | | | | | 123.40 | 141.00 | 145.10 |
| 18 | lane verdicts and residue check registered | 11,718 | 941 | 13,600 | 8,762 | 32 | 46 | 140.06 | 153.56 | 157.28 |
| 18, seed 2 | | | | | | | | 136.76 | 152.37 | 154.32 |
| 18, seed 3 | | | | | | | | 129.32 | 150.94 | 148.32 |
| 19 | transmit count flags registered from the counts before the change | 11,854 | 955 | 13,764 | 8,772 | 32 | 46 | 130.67 | 146.69 | 146.65 |
| 19, seed 2 | | | | | | | | 127.88 | 155.79 | 152.81 |
| 19, seed 3 | | | | | | | | 127.86 | 153.49 | 151.70 |
| 20 | eye width check registered | 11,671 | 952 | 13,575 | 8,774 | 32 | 46 | 127.62 | 156.35 | 146.20 |
| 20, seed 2 | | | | | | | | 123.92 | 168.12 | 140.11 |
| 20, seed 3 | | | | | | | | 135.70 | 155.09 | 153.96 |
| 21 (taken out) | decoders and encoders shared, column queue and deskew FIFOs in LUT RAM, eye ring, sizes in the descriptors | 9,855 | 793 | 11,441 | 7,924 | 32 | 100 | 129.97 | 123.79 | 130.07 |
| 22 | eye ring's turn registered in copies | 9,783 | 794 | 11,371 | 7,932 | 32 | 100 | 124.66 | 148.15 | 150.44 |
| 23 | queue head registered for the encoders, symbol cut in two steps, word rotation in three steps | 9,798 | 800 | 11,398 | 8,182 | 32 | 100 | 132.96 | 154.32 | 151.17 |
| 23, seed 2 | | | | | | | | 134.64 | 151.10 | 157.98 |
| 24 | decoder pair's symbol chosen a cycle early and registered | 9,807 | 800 | 11,407 | 8,254 | 32 | 100 | 120.60 | 169.38 | 164.53 |
| 24, seed 2 | | | | | | | | 136.05 | 165.73 | 164.45 |
| 24, seed 3 | | | | | | | | 138.73 | 157.93 | 154.68 |
| 24 again | run 24 on the present shared cells, for comparison with run 25 | 9,645 | 790 | 11,225 | 8,434 | 32 | 100 | 131.42 | 155.88 | 159.74 |
| 24 again, seed 2 | | | | | | | | 126.14 | 153.52 | 155.81 |
| 25 (taken out) | grant descriptors in LUT RAM behind the RAM's output register | 9,848 | 796 | 11,440 | 8,046 | 24 | 220 | 129.43 | 155.86 | 170.27 |
| 25 (taken out), seed 2 | | | | | | | | 116.4 | 164.9 | 169.6 |
| 25 | grant descriptors in LUT RAM, 32 per port, with a registered read address | 9,377 | 798 | 10,973 | 7,830 | 24 | 220 | 140.49 | 177.46 | 157.01 |
| 25, seed 2 | | | | | | | | 129.05 | 163.05 | 153.78 |
| 25, seed 3 | | | | | | | | 137.29 | 167.42 | 163.43 |
| 26 | framing, CRC and packing in the core clock, link-side column filter and mux | 10,095 | 825 | 11,745 | 7,829 | 24 | 202 | 134.9 | 158.0 | 161.5 |
| 26, seed 2 | | | | | | | | 139.0 | 156.0 | 176.1 |
| 27 | training timer's zero kept as a flag, training fault inputs registered | 10,184 | 835 | 11,854 | 7,833 | 24 | 202 | 139.2 | 168.3 | 170.6 |
| 27, seed 2 | | | | | | | | 141.7 | 163.5 | 175.3 |
| 27, seed 3 | | | | | | | | 139.6 | 170.7 | 164.8 |
| 28 | 8b/10b decoder split, its code half registered with the pair's choice | 10,256 | 835 | 11,926 | 7,865 | 24 | 202 | 140.5 | 165.8 | 174.4 |
| 28, seed 2 | | | | | | | | 139.0 | 167.6 | 168.5 |
| 28, seed 3 | | | | | | | | 144.8 | 165.3 | 164.7 |
| 29 | training's timer below 8 and last tap kept as flags, short timer compares on three bits | 10,464 | 808 | 12,080 | 7,869 | 24 | 202 | 138.1 | 173.1 | 174.6 |
| 29, seed 2 | | | | | | | | 141.5 | 181.9 | 184.9 |
| 29, seed 3 | | | | | | | | 141.6 | 175.0 | 178.5 |
Frequencies are nextpnr's figures in MHz. Runs 2 and 3 predate the
utilization lines in this record.

The build flow's own synthesis of the unit (`make
build/synth/host_link.unit.json`, wide LUTs off) gives 10,016 LUT4 and
823 CCU2C (11,662 LUT-equivalents), 8,508 flip-flops, 32 EBRs and 100
DPR16X4 for run 24, against 12,129 LUT4 and 1,046 CCU2C (14,221), 9,038
flip-flops, 32 EBRs and 46 DPR16X4 for run 20. Run 13 gave 11,958 LUT4
and 1,064 CCU2C (14,086), 8,478 flip-flops and 32 EBRs, and the first
version 13,651 LUT4 and 1,344 CCU2C (16,339). The plan's budget for the
whole host link is 4,500, so the area is not met.

## Causes and fixes

**Staging (run 5).** Each port's staging held its grant and sum words in
the payload ring, so a grant's word had to wait in a 64-bit hold register
for a free write cycle, and three readers shared the one read port with a
two-entry output queue. That came to about 970 LUTs per port, and the core
clock's critical path ran from the RAM output through the last-word compare
into that queue. Grants now go to their own descriptor ring of two EBRs,
the payload RAM's read address runs one word ahead so the stream to the
builder falls through with no queue, and only the sum word shares the
payload ring. This costs eight EBRs more (32 in all) and saved about
2,800 LUT-equivalents. The 6-bit sub-block decode was rewritten as a
48-entry table.

**Link clocks (runs 6 to 10).** In run 4 both link clocks failed in the
framers. The transmit path went from the byte window through the byte
select, the CRC lead and the five-byte CRC step into the column queue. The
receive path went from the column through its class compares and the
remaining-byte count into the word packing. The transmit framer now picks
its bytes in one cycle, steps the CRC in the next and pushes the column a
cycle later. The receive framer classes each column a cycle early and
takes its data-step decisions then, from frame state that has already
settled, because columns are at least two cycles apart. Both framers of a
side share one CRC network on alternate cycles, which removed two of the
four networks (about 400 LUTs each). In run 8 the right side's critical path ran from
the receive framer's CRC register through the shared network into the
transmit framer's, so run 10 registers the network's inputs and each
framer takes its step back a cycle later.

```
Info:   clk-to-q  0.40  0.40 Source g_side[0].u_side.col_next_LUT4_Z_12_D_LUT4_Z_C_LUT4_Z_C_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.17 Source g_side[0].u_side.u_deskew.col_valid_TRELLIS_FF_DI_Q_LUT4_C_2_Z_LUT4_Z_D_L
Info: 2.47 ns logic, 6.70 ns routing
```

**Link clocks (runs 11 to 14).** With the network registered, the longest
paths were the receive framer's word packing behind its data-step
decisions and the transmit framer's byte select and CRC lead in front of
its CRC input. The word being filled is now formed at the class stage, and
the CRC input is built in the high-tick cycle from the staged column. In
run 11 the network itself was ten LUTs deep, because synthesis kept the
bit-serial CRC loop as XOR chains, so run 12 builds each CRC bit as one
reduction XOR over a constant mask. In runs 12 and 13 the paths ran from
the transmit framer's count compares (align period, body words left, CRC
bytes left) through the crossing FIFOs' pops into the read pointers, and
then from the choice of a column through a net that enables a few hundred
registers:

```
Info:   clk-to-q  0.40  0.40 Source g_side[1].u_side.u_tx_frame.out_wait_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.16 Source g_side[1].u_side.u_tx_frame.stage_code_TRELLIS_FF_Q_DI_LUT4_D_Z_LUT4_Z_6_B_LUT4_D_Z_
Info: 2.57 ns logic, 4.59 ns routing
```

The names are those that synthesis gave the registers, so we traced the
cells back to their source lines through the netlist.

The count compares are now registered, which is safe because a column is
chosen at most every second cycle. Run 14 also registered the choice
itself, worked out a cycle ahead from the column queue's next count. That
grew the netlist by about 700 LUTs and gave no better link clocks over
three seeds, so we took it out again, and run 13 is the design as it
stands. After run 13 only the argument of the CRC mask function was
narrowed to five bits for lint, which leaves the netlist as it was.

**Link clocks (runs 15 to 19).** Runs 12 to 14 showed that registering
more of the framers' own logic no longer helped. What was left was not
logic depth but fanout. The decode of the training state (`up`,
`aligned`) and the column choice each drove the enables and select lines
of a few hundred registers (the 128-bit byte window, the staged column,
the counts and the crossing FIFOs' pops), and the routing of those nets
took 4.4 to 4.7 ns of a 7 ns path. Run 14 registered the choice in one
register, so that register still drove every load. This time we split
the work by time and by consumer:

- The transmit framer runs a fixed two-cycle schedule. On low tick it
  chooses the column from registered state and stores the choice as a
  dozen action bits. On high tick only those action bits load the wide
  registers and pop the FIFOs. The action bits are kept in one copy per
  16 bits of each window word and one for the rest of the framer, with
  `(* keep *)` so that yosys does not merge them again. The byte select,
  the lane codes and the body FIFO's head are registered in the choice
  cycle. The CRC offer moves to low tick and the receive framer's to high
  tick, and the column queue grows from four to six entries because a
  column now lands four cycles after its choice.
- Each framer gets its own registered copy of the training state in
  `link_side`.
- The receive framer decides at its class stage whether a column loads,
  clears or emits a word, in one copy per half word and one for the
  output word.

Run 15 (the transmit schedule alone) took the transmit framer off the
list of worst paths. The worst were now the eye centring in the training
and the receive framer's fault flags. Run 16 added the receive enables.
Its link figures lie within the spread that we see between seeds, but on
both sides the worst path moved from the framers to the lane gearbox. The
paths that were left each belonged to a small block that had been hidden
behind the framers:

```
Info:   clk-to-q  0.40  0.40 Source g_side[0].u_side.g_rx_lane[2].u_lane.avail_next_..._TRELLIS_FF_Q.Q
Info:      setup  0.00  6.99 Source g_side[0].u_side.g_rx_lane[2].u_lane.raw_valid_..._TRELLIS_FF_Q.M
Info: 2.37 ns logic, 4.62 ns routing
```

- Receive lane gearbox (run 17). The bit count went through an adder and
  a compare into the symbol strobe and the window slice. It is now a
  table of the count (0 to 9) and the slip, with no carry chain.
- Eye centre (run 17). The sum of best start and half the run, and its
  compare with the tap, were one path. The centre is now registered.
- Lane verdicts (run 18). The comma count compare fed the run-length
  updates in the same cycle. The record step now takes two cycles and the
  verdict is registered in the first.
- Residue check (run 18). The compare of the CRC register with one of
  five residues went straight into the last word's bad flag. It is now
  registered, so the last word leaves a cycle later.
- Transmit count flags (run 19). In run 18 the longest right-side path ran
  from the align count through its compare into the choice and the word
  load copies. Each flag is now registered in the cycle in which its
  count changes, from the count before the change.

- Eye width check (run 20). The compare of each lane's best run with the
  minimum of 8 taps fed the training state and its 16-bit timer in the
  same cycle. It is now registered, which is safe because the best runs
  are final two cycles before the centring reads the check.

None of runs 18 to 20 is better than the others on every seed, and each
clock moves by up to 15 MHz from seed to seed. We keep run 20 because it
has the fewest LUTs and the best left-side figures. Its worst paths are
now spread over three places:

```
Info:   clk-to-q  4.26  4.26 Source g_side[0].u_side.u_bulk_fifo.mem.0.0.DOB15
Info:      setup  0.00  6.42 Source g_side[0].u_side.u_tx_frame.bulk_held_TRELLIS_FF_Q_33.M
Info: 4.26 ns logic, 2.16 ns routing
```

- The training sequencer. Its state register and 16-bit timer take a
  load value from every state, and a path from the side's reset chain
  through six LUTs into the timer costs 6.4 to 7.1 ns, of which 4.2 to
  5.5 ns is routing.
- The event toggles, fed by the receive framer's and the deskew's fault
  pulses.
- The body FIFO's block RAM, whose clock-to-output is 4.26 ns. With the
  head registered in the framer only a single wire is left behind it, and
  that still limits the clock to about 156 MHz when the register is placed
  2 ns of routing away (run 19, seed 2). A 200 MHz clock needs the RAM's
  own output register, which the fall-through read of `cdc_fifo` does
  not use as it stands.

**Core clock (runs 7 and 9).** The block RAM of the receive crossing FIFO
has a clock-to-output of 4.26 ns, and its head went straight into the
frame parser and the payload sum. The head is now registered first, and
the sum runs as masked word, pair sums and total, each registered, with the
fold in a fourth register. A payload therefore commits four cycles after
its last word.

**Area (runs 21 to 24).** The host link came to 14,221 LUT-equivalents
against the plan's 4,500, with the whole device 90% full, so we went after
logic that was copied per lane or built from wide multiplexers:

- Each receive lane had its own 8b/10b decoder of 99 LUTs. A lane takes a
  symbol at most every second cycle, so lanes 0 and 1 share one, lanes 2
  and 3 another, and a side has three.
- The five encoders of a side (62 LUTs each) became three, which encode
  the next column in the two cycles after a load.
- The column queue was six 45-bit entries that shifted and took an
  indexed write, about 480 LUTs per side. It is now eight entries of LUT
  RAM, and the deskew FIFOs moved to LUT RAM too, which drops their 4:1
  head multiplexers.
- The eye record of the training kept a run, best run and centre per lane
  with their own adders and compares. They now sit in a ring that turns
  one lane per cycle through one set, without reset, and the timer and
  comma counts are only as wide as their limits.
- Each staging descriptor carries its packet's size, worked out once, and
  the transmit framer's CRC byte count is derived from the header and
  body count.

Run 21 lost 20 to 30 MHz on both link clocks. The worst path ran from the
training timer through the decision to turn the ring into about 150
enables:

```
Info:      setup  0.29  8.08 Source g_side[0].u_side.u_train.verdict_TRELLIS_FF_Q_1.LSR
Info: 1.96 ns logic, 6.12 ns routing
```

Run 22 registers the turn and its operation a cycle ahead, in one copy per
lane and one for the rest, and the record, centring and move steps each
take that cycle into account. Its worst link paths then ran from the LUT
RAM of the column queue through the encoders' input select into the codes:

```
Info:   clk-to-q  0.40  0.40 Source g_side[0].u_side.queue_read_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.75 Source g_side[0].u_side.g_tx_lane[4].u_lane.merged_LUT4_Z_B_TRELLIS_FF_Q_1.M
Info: 1.91 ns logic, 4.84 ns routing
```

Run 23 registers the queue's head for the encoders, and cuts each
received symbol from the gearbox window in two registered steps, which
also saves 10 LUTs per lane. The extra cycle put every slip of the word
aligner on an empty bit count, so no lane ever aligned and the link
bench failed all its checks on a time-out. A slip that meets an empty
count is now held for a cycle. The worst link path of run 23 was the decoder pair's
choice of lane in front of the decoder:

```
Info:   clk-to-q  0.40  0.40 Source g_side[0].u_side.g_rx_lane[0].u_lane.raw_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.48 Source g_side[0].u_side.g_rx_lane[1].u_lane.sym_error_TRELLIS_FF_Q.M
```

Run 24 makes that choice a
cycle early, from the lanes' cuts, and registers the chosen symbol. That
gives 164 to 169 MHz on both link clocks on seeds 1 and 2, and 155 to 158
MHz on seed 3. The worst link paths
are now the body FIFO's block RAM output (4.26 ns) and the receive
framer's column class, as before the rework. The core clock's worst path
is unchanged logic, from `side_up` through the record choice into the
record FIFO's write count, and moved from 133 MHz in run 23 to 121 MHz in
run 24 on seed 1 with the same core logic.

The LUT-equivalent count does not show LUT RAM. Each DPR16X4 takes the
LUTs of about three slices (two for storage, one for its write port), so
the 54 added in run 21 hold about 320 LUT sites against the 2,560
LUT-equivalents saved in the unit synthesis.

**Block RAMs (run 25).** The host link took 32 EBRs against the 24 of the
specification: per port a payload ring of four and a grant descriptor
ring of two (512 descriptors of 67 bits), and per side the two 512-word
crossing FIFOs. The payload ring holds the specification's 8 KB and the
FIFOs are as narrow as their words, so the descriptors had to give. A
descriptor stays from the grant until the builder takes the packet's
last word, so the ring must cover the grant round trip of the
specification's staging budget (17.71 us) plus the frame on the wire and
the committed frame. At minimum frames (0.672 us) that is 29 descriptors,
so the ring now holds 32 in LUT RAM (30 DPR16X4 per port). The size field
is dropped and worked out from the length at each head, pointers carry a
wrap bit, and a grant also waits while 32 descriptors are held.

In the first version the LUT RAM kept the registered output of the EBR
ring, so the choice of a head, the address multiplexer, the RAM's read and
its 32-entry select formed one path, which missed the core clock on seed 2:

```
Info:      setup  0.00  8.59 Source g_side[0].g_port[1].u_staging.u_descriptors...
Info: 1.69 ns logic, 6.90 ns routing
```

Run 25 registers the read address instead and reads asynchronously, so
the read still returns in the cycle after the request. The core clock's
worst path is then back in `link_core_rx` on seeds 1 and 2 (seed 2
below), and in the event pulses of `host_link` on seed 3:

```
Info:      setup  0.00  7.75 Source g_side[1].u_core_rx.wr_record_TRELLIS_FF_Q_41.CE
Info: 1.85 ns logic, 5.90 ns routing
```

| Seed 1 | run 24 again | run 25 |
|---|---|---|
| EBR | 32 | 24 |
| DPR16X4 | 100 | 220 |
| logic cells after packing (`TRELLIS_COMB`) | 12,451 | 12,959 |
| flip-flops after packing | 8,434 | 7,830 |
| core clock | 131.42 MHz | 140.49 MHz |
| left link clock | 155.88 MHz | 177.46 MHz |
| right link clock | 159.74 MHz | 157.01 MHz |

The link clocks do not change in logic, so their spread between the two
runs is placement alone. With the hierarchy kept, the four stagings take
108 LUT4 and 120 DPR16X4 more and 24 flip-flops less. The flattened
synthesis loses about 580 flip-flops more than that (8,434 to 7,830 in the
flow's own synthesis), spread over the unit, and we have not traced why. The bring-up bench fills and wraps the ring on
one port (42 checks pass), and with the ring's full term taken out the
check of the thirty-third grant fails.

**Framing in the core clock (runs 26 to 28).** The worst link paths of
run 25 were spread over the training sequencer, the decoder pairs, the
receive framer's residue compare and the body FIFO's block RAM output.
Two of those belong to framing, so the framers, the CRC networks and the
packing moved to the core clock, one column per core cycle. The link
clock keeps the lanes, the decoders and encoders, deskew, training, a
column filter and a column mux, and exchanges frame columns with the core
through two crossing FIFOs of 16 entries in LUT RAM. In the flow's unit
synthesis (wide LUTs off, on the sources of runs 25 and 29), each link
clock drops from about 3,450 to about 1,540 LUT-equivalents and from
2,090 to 1,068 flip-flops, and both 512-word memories leave it. The core
clock grows from 4,243 to 8,760 LUT-equivalents. The host link design notes, section "Resources and
timing", give the whole table.

Run 26 gave no better link clocks. Its worst paths were the training
sequencer, from its timer compares and fault inputs through six LUTs into
the state and timer loads, and the write side of the receive crossing in
`cdc_fifo`:

```
Info:   clk-to-q  0.40  0.40 Source g_side[0].u_side.u_rx_fifo.u_rd_alive.rst_TRELLIS_FF_Q.Q
Info:    routing  2.07  2.46 Net g_side[0].u_side.u_rx_fifo.wr_in_rst (24,7) -> (13,33)
Info:      setup  0.00  6.33 Source g_side[0].u_side.u_tx_fifo.u_wr_alive.chain_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.M
Info: 1.69 ns logic, 4.64 ns routing
```

Run 27 keeps the training timer's zero as a flag that is set with the
timer, and registers the fault inputs of the training. Run 28 splits the
8b/10b decoder into the half that needs only the code, which is now
registered with the pair's choice of lane, and the half that applies the
running disparity. The split decoder passes the same 2,584 code-table
checks. The worst link paths of run 28 are again the training sequencer
(from `eyes_open` and the tap through the centring step), the receive
crossing's write room and lane 4's cut into its decoder half, each 5.7 to
6.1 ns with 1.6 to 2.1 ns of logic:

```
Info:   clk-to-q  0.40  0.40 Source g_side[1].u_side.u_train.eyes_open_..._TRELLIS_FF_Q.Q
Info:      setup  0.00  6.07 Source g_side[1].u_side.core_fault_sync_..._CCU2C_S0_CIN_C
Info: 2.12 ns logic, 3.95 ns routing
```

The names are those that synthesis gave the nets, so we traced the cells
back to their sources through the netlist.

Run 29 takes the rest of the training sequencer's compares off its state
and timer loads. Whether the timer is below 8 and whether the tap is the
last one are flags set with the timer and the tap, and the short timer
compares look at three bits behind the first flag. Training takes the
same 330.2 us in the bench as before. The slower link clock of each seed
rises to 173.1, 181.9 and 175.0 MHz. The worst link paths are now a
lane's cut through the pair's choice into the decoder's code half, the
training state into its reset of the ring, and the deskew's column into
the filter, 5.4 to 5.8 ns each with 1.5 to 1.7 ns of logic:

```
Info:   clk-to-q  0.40  0.40 Source g_side[0].u_side.g_rx_lane[3].u_lane.part_TRELLIS_FF_Q_8.Q
Info:      setup  0.00  5.78 Source g_side[0].u_side.g_decode_pair[1].pair_front_TRELLIS_FF_Q_21.M
Info: 1.74 ns logic, 4.04 ns routing
```

| Seed | core, run 25 | core, run 29 | left link, run 25 | left link, run 29 | right link, run 25 | right link, run 29 |
|---|---|---|---|---|---|---|
| 1 | 140.49 | 138.1 | 177.46 | 173.1 | 157.01 | 174.6 |
| 2 | 129.05 | 141.5 | 163.05 | 181.9 | 153.78 | 184.9 |
| 3 | 137.29 | 141.6 | 167.42 | 175.0 | 163.43 | 178.5 |

| Worst path, seed 1 | run 25 | run 29 |
|---|---|---|
| left link | 5.64 ns, 1.67 logic, 3.97 routing (training) | 5.78 ns, 1.74 logic, 4.04 routing (lane cut into the decoder's code half) |
| right link | 6.37 ns, 1.78 logic, 4.59 routing (training ring) | 5.72 ns, 1.60 logic, 4.12 routing (training) |
| core | 7.12 ns, 1.85 logic, 5.27 routing (`link_core_rx`) | 7.24 ns, 1.50 logic, 5.74 routing (`fwd_sop` through `link_core_tx`) |

The slower link clock of each seed rises from 157.0, 153.8 and 163.4 MHz
to 173.1, 181.9 and 175.0 MHz, and the core clock stays above 120 MHz on
every seed, with its worst paths in `link_core_rx`, the received-frame
handshake into the transmit framer and the block RAM outputs of the new
word and body buffers (4.62 ns of logic, 2.4 ns of routing). The link
clocks still miss 200 MHz on every seed, by 8 to 13%. Every remaining
path is routing for about 70% of its delay, and each is a different small
block: the lane cut into the decoder, the training sequencer, the deskew
into the filter and the crossing's write room inside `cdc_fifo`.

Run 25 seed 1 was placed again from a snapshot with the present shared
cells and gave the same figures. Runs 25 seeds
2 and 3 are the figures recorded above.

## Seeds

Run 24 against run 20:

| Seed | core, run 20 | core, run 24 | left link, run 20 | left link, run 24 | right link, run 20 | right link, run 24 |
|---|---|---|---|---|---|---|
| 1 | 127.62 | 120.60 | 156.35 | 169.38 | 146.20 | 164.53 |
| 2 | 123.92 | 136.05 | 168.12 | 165.73 | 140.11 | 164.45 |
| 3 | 135.70 | 138.73 | 155.09 | 157.93 | 153.96 | 154.68 |

The targets are 120 MHz for the core clock and 200 MHz for each link
clock. The core clock meets its target on every seed. Both link clocks now
clear their own 150 MHz on every seed, and still miss 200 MHz by 15 to
23%. Seven of the nine figures are higher than run 20's on the same seed.
Two are lower: the core clock on seed 1, by 7 MHz, and the left link on
seed 2, by 2.4 MHz. The core path is logic that the rework did not touch,
and the left link figure of 168 was the best of the nine runs of 18 to
20.

Run 29 is the design as it stands. It meets the core clock on all three
seeds (138.1 to 141.6 MHz) and misses 200 MHz on both link clocks (173.1
to 184.9 MHz). Run 25 met the core clock at 129.05 to 140.49 MHz and
reached 153.78 to 177.46 MHz on the link clocks. Run 24 placed again on the same shared cells
gave 126.14 and 131.42 MHz on the core clock and 153.52 to 159.74 MHz on
the link clocks on seeds 1 and 2; seed 3 of it was not run.

## Not checked

- The 300 MHz edge clock and the lane capture need the real cells and pins,
  and are covered by the link timing budget only.
- The LUT-equivalent count remains well over the plan's 4,500 for the host
  link. Where it goes is in the host link design notes, section "Resources
  and timing".
- Runs 15 to 29 were placed from snapshots of the sources, and run 29 is
  the design as it stands. Runs 24 again and 25 share every source but
  `link_staging`. Run 26 was placed on seeds 1 and 2 only. Runs 21 and 22 were placed on seed 1 only. Run 19 predates a lint change that splits a
  128-bit header select into the two 16-bit slices that each group uses,
  which leaves the logic as it was.
- The flow now keeps nextpnr's exit status and still prints every figure
  when a clock misses. Runs 15 to 19 predate that change and their figures
  were read from the nextpnr log.
