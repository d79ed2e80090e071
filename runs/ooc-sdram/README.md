# Retention side out of context

`flow/ooc_sdram.sh SEED` synthesizes one `retention_side` with the common
`cdc_fifo`, and places and routes it out of context at 120 MHz core and
177.78 MHz SDRAM clock, a third above the real 90 and 133.33 MHz, with
`nextpnr-ecp5 --threads 1`. `OOC_SDRAM_DIR` names its output folder. Out of
context nextpnr has no pads, so the script maps the ODDRX1F to a register,
each DQ tristate to a gate, and drops `syn_useioff`. The pads were checked
separately, in context, as described below.

## Bank address a clock ahead

The latest runs are three seeds each, side by side, with
`OOC_SDRAM_DIR=build/sdram-p/<run> bash flow/ooc_sdram.sh N`. The first
row is the RTL of commit `f5cebbe`.

| Run | Core clock (MHz), seeds 1 / 2 / 3 | `sdram_clk` (MHz), seeds 1 / 2 / 3 | LUT4 |
|---|---|---|---|
| before | 141.3 / 145.3 / 135.8 | 175.1 / 186.7 / 189.3 | 2,448 |
| BA loaded with the chosen burst | 142.2 / 141.6 / 144.8 | 185.5 / 179.3 / 176.0 | 2,443 |
| burst registers loaded in every idle clock | 142.4 / 149.9 / 144.2 | 188.5 / 190.8 / 187.3 | 2,456 |

BA1 leaves from a fabric register (pin AD3 has no IOLOGIC fuses in the
Trellis database), so the controller now loads BA in the idle clock in
which it takes a burst, a clock ahead of the ACTIVE, and holds it through
the PRECHARGE. The pad path of BA then has two clocks, which the check in
`sdram_io` holds in simulation. Loading BA together with the other burst
registers under `pick_taken` put it on the sequencer's worst path:

```
ERROR: Max frequency for clock 'sdram_clk': 176.03 MHz (FAIL at 177.78 MHz)
Info:    routing  0.73  4.84 Net u_ctrl.ba_TRELLIS_FF_Q_CE[1] (54,25) -> (58,25)
Info: 1.48 ns logic, 4.21 ns routing
```

That path runs six LUT levels from the registered choice through
`pick_taken` into the enables of the burst registers, in the sequencer
that also limited an earlier seed 3 (167.8 MHz). The seed 1 path before
the change (175.1 MHz) ran through a short carry chain whose packed cell
names we could not map back to the RTL. The burst registers
and BA now take the registered choice in every idle clock, and only the
state, the round-robin bits and the move out of idle wait for
`pick_taken`. Nothing reads those registers in an idle clock except a late
write-back, which uses the values still held. All three seeds then meet
both clocks, and the worst `sdram_clk` path on each is the block RAM's
clock-to-output into a write beat register (4.26 ns logic, 1.0 to 1.1 ns
routing), which caps the clock near 190 MHz. The worst core path lies in the
pools' crossing FIFOs, by the names of its packed cells in the
write-command and read-data crossings (2.7 ns logic, 3.9 to 4.2 ns
routing). LUT4 is nextpnr's total of logic, carry and distributed RAM
cells.

The SDRAM bench prints the same lines at the same simulated times before
and after both changes (3.48 Gb/s under full load, 528 ns for a lone read
under load), so the bank lead costs no bandwidth. For one run, a monitor
bound to the testbench's SDRAM model (not kept in the repository) logged
every command at the SDRAM's clock edge with its address, mask, write data
and, where the command samples it, BA. The 136,574 commands of the bench
are identical before and after. Only the number of BA changes differs
(3,526 before, 3,791 after), because BA now also follows the choice in
idle clocks.

## Earlier result

Seed 1 is the committed seed. The flow uses the static placer, as the
full-chip flow does.

| Seed | Core clock (MHz) | `sdram_clk` (MHz) | Verdict |
|---|---|---|---|
| 1 | 139.5 | 189.1 | met |
| 2 | 149.5 | 169.5 | missed by 4.7% |
| 3 | 141.3 | 188.3 | met |

```
Info: Max frequency for clock       'clk': 139.51 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'sdram_clk': 189.11 MHz (PASS at 177.78 MHz)
Info:     Total LUT4s:      3079/83640     3%
Info:         logic LUTs:   2009/83640     2%
Info:         carry LUTs:    710/83640     0%
Info:           RAM LUTs:    240/10455     2%
Info:          RAMW LUTs:    120/20910     0%
Info:               DP16KD:       4/    208     1%
Info:           TRELLIS_FF:    2124/  83640     2%
```

The worst path of seed 2 lies inside the read-data `cdc_fifo`, from the
synchronized Gray pointer through its binary conversion, the level, `wr_ready`
and the push into the distributed RAM. The routed crossings between the
two SDRAM clocks stay at 1.2 to 1.6 ns on all seeds, against 4.69 ns
(`sdram_clk_shift` to `sdram_clk`) and 6.56 ns (`sdram_clk` to the falling
edge of `sdram_clk_shift`) available at 135 degrees.

The side takes 3,079 LUT4 against the plan's 2,000. Synthesized with its
hierarchy kept, the eight crossing FIFOs come to about 1,100 LUT4, with
their pointer logic and 360 LUTs of distributed RAM for the command,
request and read-data queues, the controller to about 1,050, and each
pool to about 470. The plan's estimate did not count the crossings. The
four EBRs are the two 512-beat write-data FIFOs.

## Cause and fix

The first complete version closed at 93 MHz on both clocks. Its ready
outputs came straight from the FIFO level arithmetic, its choice of the
next burst was combinational from the FIFO heads, and each port had its
own address adders.

We registered `rwr_ready`, `rrq_ready` and `rwr_space_ok` with one entry of
margin, turned the slot into an address with one shared adder a clock
after the pop, registered the choice of the next burst, and wrote a port's
operation back with the last column so that the registered choice is never
stale. Bursts now stop at 32-word boundaries (writes) and 16-word
boundaries (reads), so the length is a short compare instead of a row
check. The read-data FIFO shrank from 32 to 16 beats, and each write beat
is copied from the block RAM into a register with no logic between them,
because the block RAM has a 4.26 ns clock-to-output here.

| Step | Core (MHz) | `sdram_clk` (MHz) | LUT4 |
|---|---|---|---|
| first complete version, seed 1 | 93.1 | 93.3 | 3,459 |
| registered readies, shared address adder | 131.8 | 115.6 | 3,259 |
| 16-beat read FIFO, registered choice and pops | 132.0 | 148.5 | 2,803 |
| final, seed 1, static placer | 139.5 | 189.1 | 3,079 |
| smaller crossings, hazard search and controller state, seed 1 | 144.3 | 189.1 | 2,437 |

The last step grew again because the pads changed (below) and the write
beat registers doubled.

An earlier version of the side reached 140.5, 157.4 and 179.3 MHz on
seeds 1 to 3 with the heap placer. With a local copy of `cdc_fifo` whose
synchronized pointers are converted to binary in a register stage, the same
version reached 174.9, 166.4 and 180.3 MHz. That copy is not part of the
repository.

## Pads in context

A throwaway wrapper drove the left-side pins of the board's constraint
file from an LFSR and was placed and routed in context at the real 90 and
133.33 MHz. It showed two things that changed the design:

* An ECP5 I/O cell has one clock. nextpnr stopped with `IOLOGIC
  'sdl_dq[8]$tr_io$IOL' has conflicting clocks` when the DQ output
  registers ran on `sdram_clk` and the capture registers on
  `sdram_clk_shift`. The DQ output registers now run on the falling edge of
  `sdram_clk_shift`.
* nextpnr inserts an inverter between an inferred tristate and the pad's
  T input, so the DQ enable register could not be packed (`Failed to pack
  flipflop 'u.u_io.g_dq[9].oe_q_TRELLIS_FF_Q' with 'syn_useioff' set into
  IOLOGIC`). The enable now stays in the fabric and opens a clock early.

In the final run all 56 output registers (address, bank, commands, CKE,
DQM, DQ and the ODDRX1F clock) and the 32 DQ capture registers sit in I/O
cells, and both clocks are met: 174.7 MHz `sdram_clk` and 134.4 MHz core.

## Not checked

* The pad timing budget in the unit note rests on assumed I/O figures.
  nextpnr gives no clock-to-pad figures against the SDRAM clock pin, so
  the routed delay of the BA1 net against its two-clock bound was not
  read.
* Seeds other than 1 to 3, and hold, which we did not look at.
* The whole chip, which places both sides among the other units.
