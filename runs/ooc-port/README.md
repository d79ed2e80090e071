# One port out of context

We place and route one port (`port_rx`, `frame_builder` and `port_tx_mac`, wired as in the top level by `tests/port/ooc_port_top.sv`) with `flow/ooc_port.sh SEED`. It runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --threads 1` and asks each clock for a third above its use: 120 MHz for `core_clk` and 167 MHz for `tx_clk`, `tx_clk90` and `rgmii_rxc`. The script prints one line per clock and fails when any clock misses or the report is missing. `OOC_PORT_DIR` names its output folder.

IDDRX1F and ODDRX1F need pins, which an out-of-context run does not have, so `tests/port/ooc_io_standins.sv` replaces them with fabric flip-flops. The pin-to-register timing of RGMII is therefore not covered here, and neither are the paths from the unit ports, which are unconstrained.

## Runs

| Run | Change | core_clk | tx_clk | rgmii_rxc | LUT4 |
|---|---|---|---|---|---|
| 1 | first complete RTL with the DDR primitives | stopped in packing | | | |
| 2 | fabric stand-ins for the DDR registers | 75.8 | 116.7 | 115.2 | 4,717 |
| 3 | CRC as XOR masks, registered receive FIFO write, two-word prefetch in `tx_clk` | 98.2 | 122.4 | 110.2 | 4,753 |
| 4 | MAC input queue with registered ready, registered `tx_level` | 102.1 | 126.2 | 113.6 | 4,436 |
| 5 | forwarding buffer inputs registered, `ack_ready` off the word path | 106.8 | 125.7 | 126.2 | 4,442 |
| 6 | 32-bit CRC steps, template RAM split in halves, explicit shift cases | 108.0 | 137.7 | 127.3 | 4,581 |
| 7 | skid buffer behind the receive FIFO | 126.7 | 130.0 | 126.0 | 4,173 |
| 8 | receive length limits as registered marks | 118.6 | 131.5 | 135.3 | 4,608 |
| 8b | run 8 with a changed `cdc_fifo`, see below, not committed | 138.4 | 154.7 | 155.5 | 4,253 |
| 9 | registered pointers in the common `cdc_fifo`, seeds 1 / 2 / 3 | 136.3 / 137.8 / 135.9 | 167.4 / 161.4 / 157.4 | 171.5 / 167.7 / 170.4 | 3,421 |
| 10 | registered transmit start threshold, receive word loaded in every clock | 141.5 / 146.6 / 138.7 | 194.3 / 176.3 / 193.1 | 189.3 / 191.3 / 196.5 | 3,393 |

Figures are MHz after routing and LUT4s (logic and carry) before packing. Every run used 9 EBRs. Run 1 stopped because an ODDRX1F output must drive a pin. Runs 9 and 10 are three seeds each, run side by side with `OOC_PORT_DIR=build/port-p/<run>/seedN bash flow/ooc_port.sh N`. Run 9 is the RTL of commit `f5cebbe`.

## Cause and fix

The first run missed every clock. In the core clock the worst path was the CRC of the frame builder. The bit-serial CRC loop was synthesized as a chain of muxes 13 ns deep. We rewrote each next-state bit as the parity of a constant mask, then replaced the 64-bit step with two 32-bit steps per beat, which also saved about 130 LUTs.

After that, every worst path ran through `cdc_fifo` or its block RAM:

```
Info: clk-to-q  4.26  4.26 Source u_port_rx.u_cdc.mem.0.0.DOB15
Info: routing   1.87  6.13 Net u_port_rx.buf_data[33]
...
Info: 3.09 ns logic, 6.27 ns routing
```

We kept our own logic off those paths. The receive word, the MAC's input ready and `tx_level` are registered, the FIFO is read in `tx_clk` from registered state only, and the parser sees the receive FIFO through a skid buffer. What is left in run 8 is inside `cdc_fifo`. `wr_ready` comes from a Gray-to-binary conversion, a subtraction and a compare in one cycle, and `rd_valid` from an increment and a compare. A copy of `cdc_fifo` that registers the converted pointers and computes both flags ahead (run 8b) meets 120 MHz in the core clock and gives about 155 MHz in the RGMII clocks. Those are then limited by the 4.26 ns clock-to-out of the block RAM without its output register.

Run 8 lost 8 MHz in the core clock against run 7 on a path that its change did not touch (the MAC writing into `cdc_fifo`), so one seed is not enough to judge a change of that size.

### Runs 9 and 10

With the registered `cdc_fifo` pointers, run 9 met every clock on seed 1 only. `tx_clk` missed on seeds 2 and 3, and `rgmii_rxc` met by 0.7 MHz on seed 2.

```
ERROR: Max frequency for clock    'tx_clk': 157.43 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'rgmii_rxc': 170.42 MHz (PASS at 167.00 MHz)
Info: 2.74 ns logic, 3.62 ns routing      (tx_clk, seed 3)
```

The `tx_clk` path ran from the FIFO's read pointer through its level subtraction (`rd_level`), then through the sum of that level and the prefetch queue count, into the compare that sets `enough` in `rgmii_tx`. That is two carry chains in one cycle. The `rgmii_rxc` path ran from the frame state through the candidate word logic and `load_data` into the enable of the 72-bit word register ahead of the receive FIFO, six LUT levels with 4.5 ns of routing.

We made three changes in `rtl/port`, none of them in the shared `cdc_fifo`:

* `rgmii_tx` registers the FIFO level, and the start threshold in a separate register, before the compare. The threshold takes off the queued words and adds one word for a possible move into the word register, so the level never counts more than is there. A frame never starts on the level with fewer than 16 64-bit words, and the threshold asks for at most one 32-bit word more.
* The two-word prefetch queue in `rgmii_tx` is addressed by pointers instead of shifted. Two intermediate runs with the registered level alone (`tx_clk` 143.9 to 160.8 MHz on the three seeds) moved the worst path to the byte sequencer's pop, first through a threshold that still used the pop of the same clock, and then through the queue's shift into its data inputs.
* `rgmii_rx` loads its word register in every clock except while an abort marker waits, and only `word_valid` follows `load_data`. The contents of the register matter only while `word_valid` is high, and every clock that sets it also loads the candidate.

After run 10 the worst `tx_clk` path lies in the byte sequencer (2.0 ns logic, 3.1 to 3.6 ns routing), and the worst `rgmii_rxc` path is a single route of the FIFO's reset handshake (1.7 ns logic, 3.4 to 3.6 ns routing). The worst core path is unchanged, from `fcs_append`'s ready through the builder's `staged_ready` into the enable of the input stage's 170 data registers (1.7 to 1.8 ns logic, 5.0 to 5.5 ns routing). It is mostly routing and moves with placement. One intermediate run with no change to the core logic gave 119.3 MHz on seed 3.

The port bench (`tests/port/run.sh`, 91 checks) passes after each change, including the 33 us stalled slot, which starts its frame on the threshold.

## Resources

| Unit | LUT4 | CCU2C | FF | EBR | Budget |
|---|---|---|---|---|---|
| `port_rx` | 856 | 56 | 1,634 | 4 | |
| `port_tx_mac` | 835 | 41 | 357 | 1 | |
| `port_rx` + `port_tx_mac` | 1,885 LUTs with carries | | | 5 | 3,300 LUTs, 5 EBRs |
| `frame_builder` | 2,397 | 190 | 1,504 | 4 | 2,200 LUTs, 4 EBRs |

These are from synthesizing each unit alone (run 8), with a CCU2C counted as two LUTs. The builder is over its budget by about 580 LUTs. Its largest parts are the FCS stage (about 1,130 LUT4, of which the CRC step is about 290 and the rest is the frame-end shift and FCS insertion on a 64-bit beat) and the header and payload multiplexers. The port as a whole is 4,608 LUTs against 5,500 for its two lines of the budget.

## Not met, not checked

- Run 10 meets every clock on all three seeds. The core clock has 18.7 to 26.6 MHz of margin on a routing-dominated path, and an intermediate run of the same core logic missed it on one seed by 0.7 MHz.
- The resources table is from run 8 and was not taken again.
- The builder is over its LUT budget.
- No hold report was read, and IDDRX1F, ODDRX1F and the pins were not placed.
