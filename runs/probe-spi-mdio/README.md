# SPI and MDIO pins in a routed probe

The interface timing note had no budget for the SPI port or for MDC and
MDIO, and the whole design does not route, so we placed and routed the
register unit alone. The probe (`flow/probe_spi_mdio.sv`) has `clock_reset`
for the core PLL as the slice makes it and the whole of `regs`, with every
input from the other units held quiet. Its eight pins and their I/O types
are the lines of `constraints/slice.lpf`. `flow/floorplan.py` fixes the
unit's four block RAMs at the centre of the bottom row, as in the full
design. Each of three seeds was placed twice: with the logic free, as
`make pnr` places it, and with everything under `u_regs` held in the unit's
floorplan region (X 48 to 78, Y 68 to 93).

Command, from the repository root:

```
bash flow/probe_spi_mdio.sh "1 2 3"
```

`flow/probe_io_paths.py` reads each run's JSON report
(`--detailed-timing-report`) and the SDF written by the same run. The
report gives the latest arrival at each pin register or pad cell, the SDF
the earliest, and the script fails when the SDF's slow sum differs from
the report. nextpnr gives the pad cell no delay, so the LVCMOS33 buffers
come from the Trellis speed-8 data. The script was seen failing on a
report and an SDF from different runs, and on a report without net
timings.

## Result

Every run met 90 MHz (155.76 to 163.56 MHz), with 2,553 LUTs, 1,301
flip-flops and 4 EBRs. From seed 1 with the region:

```
floorplan: region regs         LUT  42%  FF  22%  (2527 and 1286 of 5952)
pin       way  register                                                     route          pad to D  setup, hold
spi_sck   in   u_regs.u_spi.u_sck.chain_TRELLIS_FF_Q.M            4.291 -   4.807   5.212 -   5.777 0.000 0.231
mdio      in   u_regs.u_mdio.u_mdio_in.chain_TRELLIS_FF_Q.M       4.511 -   5.044   5.432 -   6.014 0.000 0.231
pin       way  register                                                     route      clock to pad
spi_miso  out  spi_miso_TRELLIS_FF_Q                              4.585 -   5.205   6.733 -   7.793
mdc       out  mdc_TRELLIS_FF_Q                                   4.553 -   5.156   6.701 -   7.744
Info: Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$core_clk':
Info:    routing  5.21  5.21 Net spi_cs_n$TRELLIS_IO_IN (107,0) -> (68,66)
```

and from seed 1 with the logic free:

```
Info: Critical path report for cross-domain path 'posedge $glbnet$core_clk' -> '<async>':
Info:   clk-to-q  0.40  0.40 Source spi_miso_TRELLIS_FF_Q.Q
Info:    routing  5.30  5.70 Net spi_miso$TRELLIS_IO_OUT (61,65) -> (110,0)
```

Left free, the placer spreads the pin registers between the pins and the
RAMs (rows 21 to 65). Widest range over the runs, pad and clock-to-Q
included, in ns:

| Path | Free | Region | Budget |
|---|---|---|---|
| SCK pad to first flop | 3.772 to 4.597 | 5.212 to 5.983 | 3.772 to 5.983 |
| CS_n pad to first flop | 3.940 to 4.384 | 5.320 to 6.177 | 3.940 to 6.177 |
| MOSI pad to first flop | 3.766 to 4.910 | 4.945 to 5.904 | 3.766 to 5.904 |
| MDIO pad to first flop | 3.521 to 3.981 | 5.432 to 6.132 | 3.521 to 6.132 |
| MISO register to pad | 6.437 to 7.889 | 6.720 to 7.793 | 6.437 to 7.889 |
| MDC register to pad | 5.464 to 7.316 | 6.692 to 7.744 | 5.464 to 7.744 |
| MDIO register to pad | 5.732 to 7.305 | 6.705 to 7.807 | 5.732 to 7.807 |
| MDIO enable to pad | 6.390 to 7.679 | 7.284 to 8.695 | 6.390 to 8.695 |

## Cause and fix

With these routes and the assumed board and controller figures, MISO
moved on the SCK fall changed at the controller up to 57.5 ns after the
fall, against a rise 50 ns later at a 50% duty cycle. The synchronizer
and the MISO register alone take up to three core cycles. `spi_slave` now
moves MISO on the synchronized rise at which the controller takes the bit
before, so the same delay is counted against a whole SCK period. The
register map, the frame format and the bits read are unchanged, and
`reg_rdata` must now be valid by the rise of the last turnaround bit, at
least 71 core cycles after the address.

MDC was the core clock divided by 36, exactly the 400 ns least period of
clause 22. `mdio_master` now divides by 38 (422 ns), so each PHY is polled
every 109.8 us in place of 104.0 us.

| Budget at 10 MHz SCK | Before | After |
|---|---|---|
| MISO setup at the controller | -18.45 ns (50% duty), -28.45 ns (40%) | 32.19 ns, any duty |
| MISO hold at the controller | 77.06 ns (50% duty) | 26.60 ns |
| MDC period against 400 ns | -0.34 ns | 21.88 ns |
| MDC high and low against 160 ns | 38.68 ns | 49.79 ns |
| MDIO read setup, PHY at 300 ns | 54.25 ns | 76.52 ns |
| MDIO read hold | 30.66 ns | 30.38 ns |

The before column takes the same assumed figures and the six routes of the
same probe on the earlier RTL (SCK 4.011 to 6.362 ns, MISO 6.662 to
8.155 ns). On those figures the earlier RTL held MISO only below an SCK of
7.3 MHz. `make bench-regs` gained `spi_miso_timing`, which checks every
MISO change against two to three core cycles after the SCK rise, and the
MDC period check of `mdio_poll` now asks for 37 to 39 cycles. Both failed
on the earlier RTL and pass now.

## Not checked

The probe is not the full design. Its routes are uncongested and the
other units' inputs are quiet. The buffers are the Trellis figures, which
do not depend on slew or load, and the slow-slew figure, the board, the
board controller and the PHY's release of MDIO are assumed. Nothing was
measured on a board.
