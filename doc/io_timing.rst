Interface timing
================

The RGMII, host link and SDRAM pins leave or enter through I/O cell
registers, so their timing at the pins rests on the fixed delays of the
I/O cells and pads and on the phase of the clocks that drive them. The SPI
port and MDIO are slow and run from fabric registers in the core clock.
The budgets below take the cell delays from the speed-8 timing data of the
Trellis database, which is also what nextpnr uses, and the routed delays
from the route of seed 2 recorded in ``runs/hold-check``. The SPI and MDIO
routes come from a routed probe of the register unit alone, recorded in
``runs/probe-spi-mdio``, because the whole design does not route. Every
other figure is assumed and marked A. The SDRAM figures are the assumed -7
figures of the interface note, the PHY figures are the usual RGMII setup
and hold, to be replaced by the PHY's own, the MDIO figures are those of
IEEE 802.3 clause 22, and the board and board controller figures are
ours.

Device figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - output register (OREG), clock to I/O cell output
     - 1.018 ns
     - read
   * - ODDRX1F, clock to I/O cell output
     - 0.739 to 0.743 ns
     - read
   * - ODDRX2F, edge clock to I/O cell output
     - 0.973 to 0.977 ns
     - read
   * - input register (IREG), setup and hold
     - 0.317 ns, 0.258 ns
     - read
   * - IDDRX1F, setup and hold
     - 0.305 ns, 0.197 ns
     - read
   * - IDDRX2F on the edge clock, setup and hold
     - 0.284 ns, 0.098 ns
     - read
   * - LVCMOS33 output buffer, fast slew
     - 1.819 to 2.193 ns
     - read
   * - LVCMOS33 input buffer
     - 0.921 to 0.970 ns
     - read
   * - LVCMOS33 output enable to pad
     - 2.113 to 2.542 ns
     - read
   * - LVCMOS33 output at the default slow slew into the board's load, added to the buffer
     - 0 to 5.0 ns
     - A
   * - fabric flip-flop, clock to Q
     - 0.329 to 0.395 ns
     - read
   * - fabric flip-flop at its M input, setup and hold
     - 0 ns, 0.231 ns
     - read
   * - LVDS output and input buffers
     - 0.957 to 0.959 ns, 0.437 ns
     - read
   * - skew of one global clock, or of two outputs of one PLL, between any two loads
     - 0.30 ns
     - A
   * - difference of two output buffers of one bank
     - 0.20 ns
     - A
   * - jitter of the core clock over a few cycles
     - 0.30 ns
     - A
   * - tolerance of the 25 MHz reference
     - 100 ppm
     - A
   * - insertion delay of a global clock from its pin or PLL to an I/O cell
     - not known
     -

The ranges of the buffers are the spread over process in the Trellis data,
not between two pins of one device. nextpnr gives every load of a global
clock the same delay of zero, so no figure in hand bounds the skew of the
clock network or its insertion delay.

RGMII transmit
--------------

TXD and TX_CTL leave ODDRX1F cells on ``tx_clk``, one half of each byte on
each edge. TXC leaves an ODDRX1F of the same kind on ``tx_clk90`` with the
constant pattern 1, 0, so it rises 2.0 ns after the data change and falls
2.0 ns after the next change. Both paths pass the same cell and buffer, so
only their differences count. The PHY's transmit delay is off, and it
needs the receiver setup and hold of RGMII without internal delay.

.. list-table:: RGMII transmit, at the PHY
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - time from data change to TXC edge, a quarter of 8 ns
     - 2.00 ns
     - 2.00 ns
   * - skew between ``tx_clk`` and ``tx_clk90`` at the I/O cells (A)
     - 0.30 ns
     - 0.30 ns
   * - phase error of the 90-degree PLL output (A)
     - 0.10 ns
     - 0.10 ns
   * - duty-cycle error of the two clocks, for the falling-edge half (A)
     - 0.10 ns
     - 0.10 ns
   * - difference of two output buffers (A)
     - 0.20 ns
     - 0.20 ns
   * - board skew between TXC and any data trace (A)
     - 0.10 ns
     - 0.10 ns
   * - PHY receiver setup, hold (A)
     - 1.00 ns
     - 1.00 ns
   * - margin
     - 0.20 ns
     - 0.20 ns

The budget holds, by 0.20 ns each side on assumed figures. The fabric
feeds the ODDRX1F inputs in ``tx_clk`` with 1.885 to 3.341 ns of routed
delay on seed 2, inside the 8 ns cycle and above the cell's hold time of
zero.

RGMII receive
-------------

Each PHY runs with its receive delay on, so RXC reaches the slice centred
in the data. RXC reaches the IDDRX1F cells through its PCLK pin and a
global clock, so the capture clock arrives late by the insertion delay of
that global clock, which we call Tg. RXD and RX_CTL pass a DELAYG in the
I/O cell on their way from the pad to the IDDRX1F. The DELAYG is set to
DEL_MODE ``SCLK_ZEROHOLD``, the setting meant to match the insertion delay
of a global clock, and nextpnr packs it as a fixed 59 taps. We call the
data delay D. At the nominal tap of 25 ps, D is 1.475 ns.

nextpnr takes the tap count from DEL_MODE only while the cell carries no
integer DEL_VALUE. slang writes every parameter onto the cell, so the
synthesis declaration of DELAYG gives DEL_VALUE the string default
``DELAY0``. With an integer default the cells were packed with zero taps.

.. list-table:: RGMII receive, at the IDDRX1F
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - data valid around RXC at the pins, PHY with receive delay (A)
     - 1.20 ns
     - 1.20 ns
   * - insertion delay of RXC
     - + Tg
     - - Tg
   * - DELAYG on RXD and RX_CTL, 59 taps (read) of 25 ps (A)
     - - D
     - + D
   * - difference of the two input buffers (read, spread)
     - 0.05 ns
     - 0.05 ns
   * - duty-cycle error of RXC, for the falling-edge half (A)
     - 0.10 ns
     - 0.10 ns
   * - board skew between RXC and any data trace (A)
     - 0.10 ns
     - 0.10 ns
   * - IDDRX1F setup, hold (read)
     - 0.305 ns
     - 0.197 ns
   * - margin
     - 0.645 ns + Tg - D
     - 0.753 ns + D - Tg

The margins depend only on the difference D - Tg, which must lie between
-0.753 and +0.645 ns. With D at 1.475 ns the budget holds for Tg from
0.830 to 2.228 ns, and if the zero-hold setting matches the clock as
intended (Tg equal to D) it leaves 0.645 ns of setup and 0.753 ns of hold.
Without the delay, hold failed for any Tg above 0.75 ns.

.. list-table:: Receive margin against Tg, D = 1.475 ns
   :header-rows: 1

   * - Tg
     - Setup
     - Hold
   * - 0.50 ns
     - -0.33 ns
     - 1.73 ns
   * - 0.830 ns
     - 0.00 ns
     - 1.398 ns
   * - 1.475 ns
     - 0.645 ns
     - 0.753 ns
   * - 2.228 ns
     - 1.398 ns
     - 0.00 ns

The figures stand as follows:

* Read. The 59 taps are the DEL_VALUE that nextpnr writes into every
  receive IOLOGIC, beside the IDDRX1F of the same cell, when the 20
  receive pins are placed on their own sites. The IDDRX1F setup and hold
  and the input buffer spread come from the Trellis data.
* Assumed. The tap size of 25 ps and its spread over process, voltage and
  temperature are not in the data we hold. The PHY window, the duty-cycle
  error and the board skew are the assumed figures marked A above.
* Not known. Tg is still not given by nextpnr or by the Trellis data.

The budget therefore no longer needs a small Tg, but it now needs Tg and
D to agree within the window above. A global clock much faster than the
zero-hold setting expects (Tg below 0.83 ns) would now fail setup, where
the design without the delay passed. The receive budget stays open on
assumed figures until Tg and the tap spread are known.

In simulation the cell models give RXC no insertion delay, and the PHY
model changes the data 2.0 ns before each RXC edge. The DELAYG model adds
1.475 ns, which leaves 0.525 ns of setup and 3.475 ns of hold at the
IDDRX1F. The IDDRX1F model checks neither, so the testbench shows only
that the delayed data is still taken in the right half cycle.

IDDRX1F outputs reach the fabric in 1.170 ns or more on seed 2, which
leaves 0.64 ns of hold margin inside the receive clock. The DELAYG sits
in front of the IDDRX1F and does not change that path.

Host link
---------

Each side receives five lanes and a forwarded 300 MHz clock. The clock
drives the edge clock through ECLKSYNCB, each lane passes its DELAYF into
an IDDRX2F on that edge clock, and the link clock is the edge clock
divided by two in CLKDIVF. Training moves every lane's DELAYF to the
middle of the longest run of good taps, so any fixed offset between a lane
and the clock is taken out lane by lane. The sweep covers 128 taps of
25 ps, 3.2 ns or almost two unit intervals, so a whole eye is always in
range whatever that offset is. What is left is the part of the eye that
moves after training.

.. list-table:: Host link receive, one lane at 600 Mb/s
   :header-rows: 1

   * - Item
     - Value
   * - unit interval
     - 1.667 ns
   * - jitter and duty-cycle error of the host's data against its clock, peak to peak (A)
     - 0.30 ns
   * - intersymbol interference and crosstalk on the board (A)
     - 0.15 ns
   * - jitter of the edge clock at the IDDRX2F (A)
     - 0.10 ns
   * - eye at the sampling flop
     - 1.117 ns
   * - IDDRX2F setup plus hold (read)
     - 0.382 ns
   * - error of the centre, one tap
     - 0.025 ns
   * - drift of lane and clock paths after training, voltage and temperature (A)
     - 0.15 ns
   * - margin, split between the two sides
     - 0.56 ns

The part of the eye that the sampler sees as good, 0.735 ns or 29 taps,
is well above the sweep's floor of 8 taps. The budget holds on assumed
figures. The interface note lets the lanes of one side arrive up to one
symbol (16.7 ns) apart at the slice's pins. Each lane finds its own symbol
boundary on the comma, and the deskew holds four symbols per lane in LUT
RAM, so the design takes lane-to-lane skew of about two symbols (33 ns),
leaving room for the uneven symbol timing of the gearboxes. This is read from the RTL,
and the testbench tries only the small unequal skews of
``drifting_clocks``.

Toward the host, each lane and the forwarded clock leave ODDRX2F cells of
the same kind on the same edge and link clocks, the clock with the pattern
0, 1, 0, 1. Clock and data are edge-aligned at the pins, and the host
centres its own sampling. Between the clock and any lane of one side the
slice adds the difference of two ODDRX2F cells and two LVDS buffers (read,
under 0.01 ns) and the skew of the edge clock between the pins (A,
0.10 ns). The fabric feeds the ODDRX2F inputs with 1.059 to 3.510 ns of
routed delay on seed 2 against the 6.7 ns link cycle.

SDRAM
-----

Commands, address, DQM, CKE and BA0 leave output registers in the I/O
cells on ``sdram_clk``. The SDRAM clock leaves an ODDRX1F on
``sdram_clk`` with D0 = 0 and D1 = 1, so it rises half a cycle after each
command changes. The cell data make the clock leave 0.28 ns ahead of the
commands relative to its edge (0.74 ns against 1.018 ns), which shortens
setup and lengthens hold by that much. Both SDRAMs run from the one
``sdram_clk`` and their budgets are the same.

.. list-table:: Commands and address at the SDRAM, 7.50 ns cycle
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - half cycle
     - 3.75 ns
     - 3.75 ns
   * - clock leaves before the commands (read)
     - - 0.28 ns
     - + 0.28 ns
   * - skew of ``sdram_clk`` between two I/O cells (A)
     - 0.30 ns
     - 0.30 ns
   * - difference of two output buffers (A)
     - 0.20 ns
     - 0.20 ns
   * - board skew between clock and any command trace (A)
     - 0.30 ns
     - 0.30 ns
   * - tIS, tIH (A)
     - 1.50 ns
     - 0.80 ns
   * - margin
     - 1.17 ns
     - 2.43 ns

Bank address bit 1 of the left SDRAM is on pin AD3, whose I/O cell
register cannot be written to a bitstream, so ``sdl_ba[1]`` and, for
symmetry, ``sdr_ba[1]`` leave fabric registers. Their routed arrival at
the pad, clock-to-Q included, is 1.072 to 1.138 ns on the left and 1.157
to 1.223 ns on the right on seed 2, against the 1.018 ns of an I/O cell
register. The register is a fabric flop on the same global clock, so its
skew to the clock's ODDRX1F is the assumed global skew.

In the current RTL BA changes with the command that samples it, so the
path has one cycle. With the change now being made to the controller, BA
is set a clock ahead of every command that samples it and held through
it, which gives the path two cycles. The change does not move the earliest
next change of BA, so hold stays as it is.

.. list-table:: Bank address bit 1, worst side (right), seed 2
   :header-rows: 1

   * - Item
     - One cycle, setup
     - Two cycles, setup
     - Hold
   * - time available
     - 3.75 ns
     - 11.25 ns
     - 3.75 ns
   * - SDRAM clock leaves the ODDRX1F (read)
     - + 0.74 ns
     - + 0.74 ns
     - - 0.74 ns
   * - routed arrival of BA1 at its pad (read, seed 2)
     - - 1.223 ns
     - - 1.223 ns
     - + 1.072 ns
   * - skew, buffers and board as above (A)
     - 0.80 ns
     - 0.80 ns
     - 0.80 ns
   * - tIS, tIH (A)
     - 1.50 ns
     - 1.50 ns
     - 0.80 ns
   * - margin
     - 0.97 ns
     - 8.47 ns
     - 2.48 ns

Both hold on seed 2. The one-cycle path keeps a setup margin only while
the routed arrival of BA1 stays below 2.19 ns, and nothing in the flow
bounds that arrival on other seeds. The two-cycle path takes up to 9.7 ns
of routing, far more than any route across the die, and it is the one to
rely on.

DQ is written from I/O cell registers on the falling edge of
``sdram_clk_shift``, which is 105 degrees (2.19 ns) after ``sdram_clk``,
and read into I/O cell registers on its rising edge. The write words
change 2.19 ns + 0.28 ns after the SDRAM clock edge that sampled the word
before, and 5.31 ns - 0.28 ns before the edge that samples them.

.. list-table:: DQ at 105 degrees
   :header-rows: 1

   * - Item
     - Write setup
     - Write hold
     - Read setup
     - Read hold
   * - time available
     - 5.03 ns
     - 2.47 ns
     - 3.13 ns
     - 1.24 ns
   * - skew between the two PLL outputs at the I/O cells (A)
     - 0.30 ns
     - 0.30 ns
     - 0.30 ns
     - 0.30 ns
   * - difference of two output buffers (A), write only
     - 0.20 ns
     - 0.20 ns
     -
     -
   * - board skew (A), write only
     - 0.30 ns
     - 0.30 ns
     -
     -
   * - tIS, tIH (A) or IREG setup, hold (read)
     - 1.50 ns
     - 0.80 ns
     - 0.317 ns
     - 0.258 ns
   * - margin
     - 2.73 ns
     - 0.87 ns
     - 2.51 ns
     - 0.68 ns

For the read, a word is valid at the SDRAM from tAC (5.4 ns, A) after a
clock edge to tOH (2.7 ns, A) after the next. The clock reaches the SDRAM
2.56 to 2.94 ns after the ODDRX1F's edge (cell and buffer, read) plus a
0.5 ns trace (A), and the word comes back over another 0.5 ns trace (A)
and an input buffer of 0.92 to 0.97 ns (read). Seen from ``sdram_clk`` at
the capture register the word is then valid from 0.94 ns before an edge
to 3.43 ns after it, and the capture edge at 2.19 ns leaves the times in
the table.

Every SDRAM figure holds. At the 135 degrees used before, read hold held
by only 0.06 ns, because with the pad delays of the cell data the read
window opens about 2 ns earlier than the retention note's estimate and
closes at the same time. 105 degrees is the PLL step nearest the middle
that also keeps the write hold of the retention note's own budget.
The read-capture calibration finds the cycle of the read data, not the
phase, so it does not cover this.

Inside the slice, the DQ output registers are fed from ``sdram_clk`` in
0.85 to 1.79 ns and the two output-enable registers in up to 5.38 ns,
against 6.56 ns. The capture registers reach ``sdram_clk`` in 0.98 to
1.85 ns against 4.69 ns. The enable leaves a fabric register and reaches
the DQ pads' tristate controls within 5.08 ns of the falling edge, which
is inside the clock that the controller leaves between opening the enable
and the first WRITE.

SPI
---

SCK, CS_n and MOSI each pass a two-flop synchronizer in the core clock,
and the port acts on an SCK rise in the core cycle after the second flop
sees it. MISO leaves a fabric register. It moves after the SCK rise at
which the controller takes the bit before it, and it must be valid at the
next rise, one SCK period later. The budget therefore counts from an SCK
rise at the controller, and it holds for any duty cycle.

The routed figures are the widest of six routes of the probe. Its block
RAMs are fixed at the centre of the bottom row as in the full design, and
three seeds place its logic freely, as the full design is placed, and
three hold it in the register unit's floorplan region there, 65 rows or
more below the pins.

.. list-table:: MISO at 10 MHz, from an SCK rise at the controller
   :header-rows: 1

   * - Item
     - Latest
     - Earliest
   * - SCK on the board (A)
     - 2.00 ns
     - 0
   * - SCK pad to the first synchronizer flop (read, probe)
     - 5.983 ns
     - 3.772 ns
   * - core edge that takes the rise, one cycle at most, or inside the hold time (read)
     - 11.111 ns
     - -0.231 ns
   * - second synchronizer flop and MISO register, two core cycles
     - 22.222 ns
     - 22.222 ns
   * - skew and jitter of the core clock (A)
     - 0.60 ns
     - -0.60 ns
   * - MISO register to pad (read, probe)
     - 7.889 ns
     - 6.437 ns
   * - slow slew and load (A)
     - 5.00 ns
     - 0
   * - MISO on the board (A)
     - 2.00 ns
     - 0
   * - MISO changes at the controller
     - 56.81 ns
     - 31.60 ns
   * - next SCK rise, less 1.0 ns of SCK jitter (A)
     - 99.00 ns
     -
   * - controller setup, hold (A)
     - 10.00 ns
     - 5.00 ns
   * - margin
     - 32.19 ns
     - 26.60 ns

The budget holds by 32.19 ns of setup and 26.60 ns of hold. A launch on
the SCK fall, as mode 0 slaves usually make it, would leave 50 ns at a
50% duty cycle for the same 56.81 ns and miss by 17.81 ns, so MISO moves
on the rise.

MOSI is taken on the core edge at which the first SCK flop takes the rise,
by a flop of the same kind, so the slice samples MOSI within a window
fixed by the SCK and MOSI routes.

.. list-table:: MOSI at the slice's pins, around an SCK rise
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - core edge that takes the rise, after the rise at the pin (read, probe)
     - 3.541 ns
     - 17.094 ns
   * - MOSI pad to its first flop (read, probe)
     - -5.904 ns
     - -3.766 ns
   * - flop setup, hold (read)
     - 0
     - 0.231 ns
   * - skew of the core clock (A)
     - 0.30 ns
     - 0.30 ns
   * - MOSI must be stable from, until
     - 2.66 ns before the rise
     - 13.86 ns after the rise

The interface note asks for MOSI stable from 5 ns before to 20 ns after
each SCK rise at the pins, which leaves 2.34 ns and 6.14 ns for routes of
the full design that differ from the probe's. A controller that moves MOSI
0 to 10 ns (A) after the SCK fall, with SCK high and low for at least
40 ns each (A) and 2 ns on each trace (A), gives 28 ns before and 38 ns
after the rise at the pins.

CS_n passes the same synchronizer. A frame needs CS_n low at the core edge
that takes its first SCK rise and still low at the edge that takes its
last, which on the probe's figures needs CS_n to fall 14.05 ns before the
first rise and rise 13.69 ns after the last. SCK must stay at each level
for one core cycle and the flop's setup and hold (11.34 ns) to be seen.
The interface note asks for 20 ns of CS_n on each side of a frame and
30 ns of SCK high and low.

MDIO
----

MDC is the core clock divided by 38 (422.22 ns, 2.37 MHz), high and low
for 19 cycles each. MDC and MDIO leave fabric registers, and MDIO changes
on the core edge on which MDC falls. Read data pass a two-flop
synchronizer and are shifted in on the core edge that raises MDC, so the
first flop samples MDIO two core cycles before that edge. The routed
figures are the widest of the same six routes.

.. list-table:: MDC against clause 22
   :header-rows: 1

   * - Item
     - Period
     - High, low
   * - 38 and 19 core cycles
     - 422.22 ns
     - 211.11 ns
   * - jitter of the core clock (A)
     - -0.30 ns
     - -0.30 ns
   * - reference 100 ppm fast (A)
     - -0.04 ns
     - -0.02 ns
   * - difference of rise and fall through the pad (A)
     -
     - -1.00 ns
   * - least in clause 22
     - 400.00 ns
     - 160.00 ns
   * - margin
     - 21.88 ns
     - 49.79 ns

A divider of 36 would give exactly the 400 ns least period, with nothing
for jitter or a fast reference, so the divider is 38.

.. list-table:: MDIO from the slice, at the PHY
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - MDIO changes as MDC falls, half a period from each rise
     - 211.11 ns
     - 211.11 ns
   * - MDIO later than MDC at the pads, or MDC later than MDIO, with slow slew (read, probe, and A)
     - -7.34 ns
     - -7.01 ns
   * - skew and jitter of the core clock (A)
     - -0.60 ns
     - -0.60 ns
   * - board skew between MDC and MDIO (A)
     - -1.00 ns
     - -1.00 ns
   * - PHY setup, hold in clause 22
     - -10.00 ns
     - -10.00 ns
   * - margin
     - 192.17 ns
     - 192.50 ns

The MDC-to-MDIO figures are 7.807 + 5.0 - 5.464 ns for setup and
7.744 + 5.0 - 5.732 ns for hold, the latest of one pin with slow slew
against the earliest of the other.

.. list-table:: MDIO read data at the slice
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - one MDC period from the rise that launches the bit
     - 422.22 ns
     -
   * - PHY clock to MDIO in clause 22, 0 to 300 ns
     - -300.00 ns
     - 0
   * - MDC and MDIO on the board, 0 to 2 ns each (A)
     - -4.00 ns
     - 0
   * - MDC register to pad, with slow slew on the setup side (read, probe, and A)
     - -12.74 ns
     - 5.464 ns
   * - sampled two core cycles before the MDC edge
     - -22.22 ns
     - 22.222 ns
   * - MDIO pad to the first flop (read, probe)
     - -6.132 ns
     - 3.521 ns
   * - flop setup, hold (read)
     - 0
     - -0.231 ns
   * - skew and jitter of the core clock (A)
     - -0.60 ns
     - -0.60 ns
   * - margin
     - 76.52 ns
     - 30.38 ns

A PHY may therefore take up to 376 ns from its MDC rise to drive MDIO on
these figures, against the 300 ns that clause 22 allows. The slice
releases MDIO on the MDC fall before the first turnaround bit of a read,
within 8.70 ns of the core edge plus the slow slew (read, probe, and A),
about 200 ns before the PHY may drive at the next rise. After a read, the
idle bit that ends every frame keeps the slice off MDIO for 633 ns after
the MDC rise that takes the last data bit, and the PHY must release it
within that time (A).

What is not covered
-------------------

* Every A figure stands until a board or a device data sheet replaces it,
  above all Tg, the DELAYG tap size and the skew of the global clocks.
* Only one route of seed 2 was read. The BA1 arrival and the fabric-side
  delays change with every route.
* No budget was measured on hardware, and the eye of the host link was
  only simulated with behavioural cell models.
* The SPI and MDIO figures come from a probe of the register unit alone
  with the core PLL, not from the whole design, which does not route. Its
  routes are uncongested, and a route of the full design can be longer.
  Longer SCK, MISO, MDC and MDIO input routes can take 32 ns of the MISO
  budget and 76 ns of the MDIO read before either fails, and they only
  add to the hold margins. The MOSI and CS_n figures rest on the
  difference of two input routes, for which the interface note's figures
  leave at least 2.34 ns.
* The budgets take the first flop of each synchronizer to settle within a
  core cycle. Its failure rate is not computed.
* The slow-slew figure, the board and board controller figures and the
  PHY's release of MDIO after a read are assumed.
