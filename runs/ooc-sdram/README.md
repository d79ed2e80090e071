# Retention side out of context

`flow/ooc_sdram.sh SEED` synthesizes one `retention_side` with the common
`cdc_fifo`, and places and routes it out of context at 120 MHz core and
177.78 MHz SDRAM clock, a third above the real 90 and 133.33 MHz. Out of
context nextpnr has no pads, so the script maps the ODDRX1F to a register,
each DQ tristate to a gate, and drops `syn_useioff`. The pads were checked
separately, in context, as described below.

## Result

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
  nextpnr gives no clock-to-pad figures against the SDRAM clock pin.
* Seeds other than 1 to 3, and hold, which we did not look at.
* The whole chip, which places both sides among the other units.
