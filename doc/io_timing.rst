Interface timing
================

Every external interface of the slice leaves or enters through an I/O
cell register, so the timing at the pins rests on the fixed delays of the
I/O cells and pads and on the phase of the clocks that drive them. The
budgets below take those delays from the speed-8 timing data of the
Trellis database, which is also what nextpnr uses, and the routed delays
from the route of seed 2 recorded in ``runs/hold-check``. Every other
figure is assumed and marked A. The SDRAM figures are the assumed -7
figures of the interface note, the PHY figures are the usual RGMII setup
and hold, to be replaced by the PHY's own, and the board figures are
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
   * - LVDS output and input buffers
     - 0.957 to 0.959 ns, 0.437 ns
     - read
   * - skew of one global clock, or of two outputs of one PLL, between any two loads
     - 0.30 ns
     - A
   * - difference of two output buffers of one bank
     - 0.20 ns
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

What is not covered
-------------------

* Every A figure stands until a board or a device data sheet replaces it,
  above all Tg, the DELAYG tap size and the skew of the global clocks.
* Only one route of seed 2 was read. The BA1 arrival and the fabric-side
  delays change with every route.
* No budget was measured on hardware, and the eye of the host link was
  only simulated with behavioural cell models.
