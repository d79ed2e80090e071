Clocks and resets
=================

The slice runs on three PLL clocks from the 25 MHz board oscillator, four
receive clocks from the PHYs and one forwarded clock per host-link side.
Every crossing between them goes through a FIFO with Gray-coded pointers or
a two-flop synchronizer, and every domain has its own reset. The one
exception is the pair of SDRAM clocks, which come from one PLL and are
crossed by plain timed routes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Used by
   * - ``ref_clk``
     - 25 MHz
     - board oscillator on A2 (ULC_GPLL1T_IN)
     - the three PLLs
   * - ``tx_clk``, ``tx_clk90``
     - 125 MHz
     - PLL A, VCO 750 MHz, ``tx_clk90`` 90 degrees later
     - the four RGMII transmitters, TXC
   * - ``core_clk``
     - 90 MHz
     - PLL B, VCO 720 MHz
     - everything else, SPI and MDIO included
   * - ``sdram_clk``, ``sdram_clk_shift``
     - 133.33 MHz
     - PLL C, VCO 800 MHz, ``sdram_clk_shift`` 105 degrees later
     - both SDRAM controllers, read capture
   * - ``rx_clk[3:0]``
     - 125 MHz, PHY +-100 ppm
     - RXC pins on PCLKT0_0, PCLKT0_1, PCLKT1_0, PCLKT1_1
     - RGMII receivers
   * - ``link_l``, ``link_r``
     - 150 MHz
     - the host's 300 MHz forwarded clock on PCLKT7_1 and PCLKT2_1, through
       ECLKSYNCB to the edge clock, divided by 2 in CLKDIVF
     - each side's lanes, both directions

The PLLs are set as follows. Each one feeds back from its own CLKOP, and
every VCO lies in the device's range of 400 to 800 MHz.

.. list-table::
   :header-rows: 1

   * - PLL
     - CLKI divider
     - Feedback divider
     - Phase detector
     - Output divider
     - Outputs
   * - A
     - 1
     - 5
     - 25 MHz
     - 6
     - 125 MHz, and 125 MHz at 90 degrees (1.5 VCO cycles)
   * - B
     - 5
     - 18
     - 5 MHz
     - 8
     - 90 MHz
   * - C
     - 3
     - 16
     - 8.33 MHz
     - 6
     - 133.33 MHz, and 133.33 MHz at 105 degrees

The SDRAM clock pin is driven by an ODDRX1F from ``sdram_clk`` with the
opposite phase, so every command and write word is sampled in the middle
of its cycle. The transmit half of each link side runs on that side's own
edge and link clocks and forwards the clock back with its data, so each
side is one domain. The fourth PLL stays free as a fallback in case a
pin-sourced edge clock cannot be routed.

The SPI port is sampled in the core clock (SCK at most 10 MHz, so at least
nine core cycles per SCK period) and MDC is made from the core clock, so
neither adds a domain.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Synchronizer
   * - ``rx_clk[n]``
     - core
     - received frames after the 8-to-64 gearbox, one FIFO per port
     - ``cdc_fifo``, 512 words
   * - ``rx_clk[n]``
     - core
     - RGMII in-band link status
     - ``sync_bit``
   * - ``rx_clk[n]``
     - core
     - divided RXC toggle for the clock-present monitor
     - ``sync_bit``, three stages
   * - core
     - ``tx_clk``
     - frames to send, one FIFO per port
     - ``cdc_fifo``, 512 words
   * - core
     - ``tx_clk``
     - written-frame count, 3-bit Gray, per port
     - ``sync_bit`` per bit
   * - ``tx_clk``
     - core
     - frame-sent and underrun toggles
     - ``sync_bit``
   * - core
     - ``sdram_clk``
     - write data, per port
     - ``cdc_fifo``, 512 beats
   * - core
     - ``sdram_clk``
     - write commands and read requests, per port
     - ``cdc_fifo``, 16 entries each
   * - ``sdram_clk``
     - core
     - read data, per port
     - ``cdc_fifo``, 16 beats
   * - ``sdram_clk``
     - core
     - controller ready (start-up and calibration done), per side
     - ``sync_bit``
   * - ``sdram_clk``
     - core
     - calibration toggle, per side
     - ``sync_bit``
   * - core and ``sdram_clk``
     - each other
     - core reset and SDRAM reset, per side
     - ``reset_sync``
   * - ``sdram_clk_shift``
     - ``sdram_clk``
     - DQ capture registers into the first fabric register
     - none, one route bounded at 5.31 ns
   * - ``sdram_clk``
     - ``sdram_clk_shift``, falling edge
     - controller into the DQ output registers
     - none, one route bounded at 5.94 ns
   * - ``link_l``, ``link_r``
     - core
     - frame columns from the host, per side
     - ``cdc_fifo``, 16 entries of 42 bits
   * - core
     - ``link_l``, ``link_r``
     - frame columns toward the host (grants, completions, events,
       credits, received frames), per side
     - ``cdc_fifo``, 16 entries of 42 bits
   * - ``link_l``, ``link_r``
     - core
     - side up, heartbeat and three event toggles
     - ``sync_bit``
   * - core
     - ``link_l``, ``link_r``
     - frame-fault toggle of the core's receive framer, which takes the
       side down
     - ``sync_bit``
   * - core
     - ``link_l``, ``link_r``
     - core reset, which retrains the side
     - ``sync_bit``
   * - core
     - ``link_l``, ``link_r``
     - sequencer running, which releases the link-domain reset
     - ``sync_bit``, three stages
   * - core
     - ``link_l``, ``link_r``
     - reset of the DDR cells, CLKDIVF and the heartbeat counter
     - none, released while ECLKSYNCB holds the edge clock stopped
   * - pins
     - core
     - SPI SCK, CS# and MOSI, MDIO input
     - ``sync_bit``
   * - any
     - each domain
     - ``rst_n``, PLL lock, clock-present and ``DOMAIN_RESET`` bits
     - ``reset_sync``

A toggle synchronized by ``sync_bit`` changes at most once per two cycles
of the slower of its two clocks, so no change is lost.

The first flop of every synchronizer takes its input straight from one
register of the source clock, or from its pin, with no logic between. A
decode of several bits, such as a compare of a state, can pulse for a
moment when more than one bit changes, and a receiving edge that catches
the pulse passes it on as a real event. An inverter counts as logic as
well. Where the far side needs a state, that state gets a register of its
own, set and cleared together with it (side up in ``link_train``,
``clock_ok`` in ``link_clocking``), and a ``cdc_fifo`` passes each side's
own reset to the far side and inverts it there. The input of a reset
synchronizer may join several resets, registers, pins and PLL lock, by OR
and inversion only. Such an input rises only when one of its sources
rises, and a short drop while one source falls as another rises is
absorbed by the chain. A transfer between the two SDRAM clocks also leaves
one register and enters the next without logic.

``make test`` checks these rules on every run with
``scripts/check_crossings.py --elaborated`` on the design as yosys
elaborates it with ``flow/elaborate.tcl``, with processes, flattening and
constant folding only. At that level a state machine keeps its own
encoding, so a decode stays a cell of its own even where synthesis would
recode the machine one-hot and hide it in a single flop. The check finds
each ``sync_bit``, ``reset_sync`` and ``cdc_fifo`` by the source file of
its registers. It then traces every register, RAM and DDR-cell input back
through logic to the clocks that launch it, and it fails on:

- a synchronizer whose first flop is fed through logic, by more than one
  register or by a register of its own clock
- a Gray pointer synchronizer that is not fed by its pointer register
- a reset synchronizer whose input passes through anything but OR and
  inversion
- any other crossing, a RAM read in another clock outside a ``cdc_fifo``,
  or an asynchronous input from another clock outside a reset synchronizer
- logic between two clocks of one source, such as the two SDRAM clocks
- a netlist that it cannot read, or a cell type that it cannot trace

On the design the check reads the following:

.. list-table::
   :header-rows: 1

   * - Input
     - Count
   * - synchronizers fed by one register of another clock
     - 102
   * - synchronizers of input pins (SPI, MDIO)
     - 4
   * - reset synchronizers and FIFO reset chains, inputs
     - 71
   * - Gray pointer bits, in 28 FIFOs
     - 384
   * - ``sdram_clk`` to ``sdram_clk_shift``, and back
     - 68 and 64
   * - input pins into registers without a synchronizer (SDRAM DQ capture)
     - 64
   * - reset of the DDR cells, the only exception
     - 28

``scripts/test_check_crossings.sh`` passes the small design of its routed
test at this level, and fails it with a decoded count in front of a
synchronizer, with a level taken into the other clock directly, and with a
pointer synchronizer fed through logic. It also fails each top of
``tests/cases/crossings/planted_inputs.sv``: a 4-bit state decoded in
front of a synchronizer, two registers joined by OR, a register of the
synchronizer's own clock, a decoded reset, a reset of another clock into
a plain register, a RAM shared between clocks and logic between two
outputs of one PLL. A missing, truncated or unparsable netlist and a
mapped one fail as well.

The Gray-coded pointers of every ``cdc_fifo`` must change one bit at a
time at the receiving flop. Two bits launched one source cycle apart
arrive in order when the skew between them is below the source period,
and the receiving flop sees at most one changing bit when the skew is
below its own period. We bound both with one rule that is stricter than
each: the routed delay of every pointer bit, from its source register to
the first synchronizer flop, must stay below the period of the faster of
the two clocks. The skew between the bits must also stay below the period
of the receiving clock. The Gray count of written frames, synchronized bit
by bit from the core clock into ``tx_clk``, is held to the same rules.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Bound on pointer delay
     - Bound on skew
   * - ``rx_clk[n]`` to core, core to ``rx_clk[n]``
     - 8.0 ns
     - 11.1 ns, 8.0 ns
   * - core to ``tx_clk``, ``tx_clk`` to core
     - 8.0 ns
     - 8.0 ns, 11.1 ns
   * - core to ``sdram_clk``, ``sdram_clk`` to core
     - 7.5 ns
     - 7.5 ns, 11.1 ns
   * - core to link clock, link clock to core
     - 6.7 ns
     - 6.7 ns, 11.1 ns

nextpnr ignores false-path and maximum-delay constraints, so
``scripts/check_crossings.py`` applies these bounds to the routed design.
It finds every crossing in the synthesized netlist by tracing each flop,
block RAM and LUT RAM input back through logic to the clocks that launch
it, sorts each into a pointer, a synchronizer, a reset synchronizer or
FIFO storage, and fails on any other crossing and on a first flop that is
not fed by a flip-flop directly. It then reads each pointer
bit's routed arrival at its first synchronizer flop from the report that
nextpnr writes with ``--detailed-timing-report``, which counts from the
launching clock edge and includes clock-to-Q. It fails on a crossing
whose net is missing from the report, on a missing report section and on
an entry it cannot parse. The only crossing without a synchronizer that
it accepts is the reset of the DDR cells, named in the script.
``scripts/test_check_crossings.sh`` routes a small design with one FIFO and
a Gray count, passes it, and fails it with one pointer bit detoured by
12 ns (skew), by 7.5 ns (delay), with a bit dropped from the report, with
the section missing, with an unparsed delay, with a level taken into
the other clock without a synchronizer and with a decoded count in front
of a synchronizer.

On the route of seed 2 in ``runs/hold-check`` the check lists 32 FIFOs
with 64 pointers, the four Gray counts of written frames, 56 single-bit
synchronizers, 12 synchronizers of pins and PLL lock, and 38 reset
synchronizers and FIFO reset chains. Yosys merges the synchronizers of
FIFOs that share both resets, so some of them are listed once for several
FIFOs. Every bound holds:

.. list-table:: Routed pointer delays, seed 2 (ns)
   :header-rows: 1

   * - Crossing
     - FIFOs
     - Longest bit
     - Largest skew
     - Delay bound
   * - ``rx_clk[n]`` and core, both pointers
     - 4
     - 1.596
     - 0.877
     - 8.0
   * - core and ``tx_clk``, both pointers
     - 4
     - 1.405
     - 0.618
     - 8.0
   * - written-frame count, core to ``tx_clk``
     - 4
     - 1.147
     - 0.263
     - 8.0
   * - core and ``sdram_clk``, both pointers
     - 16
     - 2.008
     - 1.100
     - 7.5
   * - core and the link clocks, both pointers
     - 8
     - 1.562
     - 0.820
     - 6.7

The longest single-bit synchronizer input is the core reset that retrains
the left link side, at 5.34 ns. With one pointer bit of a read-request
FIFO raised by 7.0 ns in a copy of the same report the check fails on the
delay bound (8.111 ns against 7.500 ns), and raised by 7.5 ns it fails on
the skew as well (7.703 ns against the 7.500 ns period of ``sdram_clk``).

FIFO data are written in the cycle that moves the write pointer, and the
reader sees that pointer two of its own cycles later at the earliest. The
storage therefore needs no bound of its own as long as a write reaches
the read port within two read cycles. nextpnr does not time a LUT RAM
write against a read in another clock, so this is argued, not measured.

The two SDRAM clocks are 105 degrees apart at 133.33 MHz, so the paths
between them are ordinary single-cycle paths of fixed length. Each is one
route without logic:

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Routed, seed 2
   * - ``sdram_clk_shift`` to ``sdram_clk``, T - phase
     - 5.31 ns
     - 0.98 to 1.85 ns
   * - ``sdram_clk`` to the falling edge of ``sdram_clk_shift``, T/2 + phase
     - 5.94 ns
     - 0.85 to 1.79 ns into the DQ output registers, up to 5.38 ns into
       the two output-enable registers

nextpnr times the DQ output registers on the rising edge of
``sdram_clk_shift``, because it does not follow the clock inversion inside
the I/O cell, so its own cross-clock figure for this pair is not the
bound. ``scripts/check_hold.py`` applies the bounds above.

Hold
----

nextpnr-ecp5 checks hold and prints a result only when it finds a
violation. It checks two flops on one clock net, and two clocks that it
can trace into each other through logic. It does not relate the outputs of
one PLL, nor an edge clock and its CLKDIVF output, so no path between
them is checked. It also gives every load of a global clock the same
routing delay, so on one clock it compares the shortest arrival with the
flop's hold time alone. The canary runs and their log lines are in
``runs/hold-check``.

Within one global clock, hold holds when the shortest arrival at a flop,
clock-to-Q and routing together, exceeds the flop's hold time by more than
the skew of the clock network between the two flops:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - clock-to-Q of a slice flop
     - 0.33 to 0.40 ns
     - read, Trellis speed-8 cell data
   * - hold time of a slice flop, M and DI inputs
     - 0.23 ns
     - read, Trellis speed-8 cell data
   * - hold time of an EBR input, worst pin (WEB)
     - 0.32 ns
     - read, Trellis speed-8 cell data
   * - shortest routed arrival at any flop, every clock
     - 0.639 ns
     - read, seed 2 report
   * - shortest routed arrival at an EBR input (address, hold 0.005 ns)
     - 0.413 ns
     - read, seed 2 report
   * - skew of one global clock between any two loads
     - 0.30 ns
     - assumed
   * - margin, 0.639 - 0.232 - 0.30
     - 0.107 ns
     -

The shortest arrival is a hop between neighbouring flops, which every
placement has, so the margin does not rest on the route. The global skew
is the weak figure here. It may not exceed 0.41 ns.

Between related clocks the check is done by hand from the routed
arrivals, with the time from the launching edge to the capturing edge:

.. list-table:: Transfers between related clocks and into DDR cells, seed 2
   :header-rows: 1

   * - Transfer
     - Shortest arrival
     - Hold requirement
     - Margin
   * - ``tx_clk`` to ``tx_clk90``
     - none
     -
     - TXC's ODDRX1F has constant inputs, so no data cross
   * - fabric to ODDRX1F (RGMII TXD, TX_CTL), ``tx_clk``
     - 1.885 ns
     - 0 ns (read) + 0.30 ns skew
     - 1.59 ns
   * - IDDRX1F to fabric (RGMII RXD, RX_CTL), receive clocks
     - 1.170 ns
     - 0.232 ns + 0.30 ns
     - 0.64 ns
   * - fabric to ODDRX2F (link TXD), link clocks
     - 1.059 ns
     - 0 ns (read) + 0.30 ns
     - 0.76 ns
   * - IDDRX2F to fabric (link RXD), link clocks
     - 1.223 ns
     - 0.232 ns + 0.30 ns
     - 0.69 ns
   * - edge clock to CLKDIVF output
     - none
     -
     - inside IDDRX2F and ODDRX2F, in phase from the start-up sequence
   * - ``sdram_clk`` to the falling edge of ``sdram_clk_shift``
     - 0.847 ns
     - edge 1.56 ns before launch, 0 ns hold, 0.30 ns skew
     - 2.11 ns
   * - ``sdram_clk_shift`` to ``sdram_clk``
     - 0.980 ns
     - edge 2.19 ns before launch, 0.232 ns hold, 0.30 ns skew
     - 2.64 ns

The gearing between the edge clock and the link clock happens inside the
DDR cells. It is correct only when CLKDIVF and the cells leave reset with
the edge clock stopped, which the start-up sequence of ``link_clocking``
does, and no routed path can show it.

Reset sources
-------------

Each domain's reset is asserted asynchronously and released on the
domain's own clock by ``reset_sync``.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset by
   * - core
     - ``rst_n``, PLL B lock
   * - ``tx_clk``
     - ``rst_n``, PLL A lock, ``DOMAIN_RESET`` bit 4
   * - ``sdram_clk``
     - ``rst_n``, PLL C lock, ``DOMAIN_RESET`` bit 5
   * - ``rx_clk[n]``
     - ``rst_n``, a missing RXC (eight core cycles without a change of the
       divided toggle, which includes any core reset), ``DOMAIN_RESET``
       bit n
   * - ``link_l``, ``link_r``
     - ``rst_n``, a missing forwarded clock (the core clock watches a
       heartbeat of the link clock), a core reset

Every crossing FIFO resets as one unit. A reset on either side is carried
into the other, both pointers clear, a partial frame is dropped, and both
sides stay not ready until both are out of reset. So no port accepts a
transfer while the logic behind it is in reset, and no stale entry is
replayed after it.

Inside a domain, each unit takes its reset through registered copies
(``reset_copy`` at the top level, and copies of the same form inside the
host link and the register unit, which take the domain's reset itself),
one per group of at most about 500 flip-flops. A copy is asserted with the
domain's reset and released one cycle after it, every copy of one reset in
the same cycle, and the unit's readies stay low for that cycle too.
Registers that hold data and are read only while a valid, state or
pointer bit says they hold a value take no reset, so such data at a
unit's outputs is defined only while its valid is high. The reset nets
then reach 11,836 of the 49,467 flip-flops, 499 at most from one net
(synthesis of commit ``184125a``).

A reset of one domain
---------------------

The table gives what a reset of each domain alone does. In every case the
other domains keep running, and a transfer offered in the first cycle
after the reset ends is either taken whole or refused by ``ready`` low.

.. list-table::
   :header-rows: 1

   * - Domain
     - During the reset
     - Afterwards
     - Test
   * - ``rx_clk[n]``
     - Port n ignores RXD. The frame in progress is dropped, and an
       acknowledgment in it is lost like any lost frame. The silence count
       keeps running in the core, and a stopped RXC declares the link down
       at once.
     - Port n accepts the next frame that starts after the release. Lost
       acknowledgments are covered by later ones or by the timeout.
     - ``reset_rx``
   * - ``tx_clk``
     - TX_CTL is low on all four ports. The frame on the wire is cut and
       reaches the peer with a bad FCS, and a frame already queued behind it
       in the transmit crossing is dropped with it. The builders see
       ``tx_ready`` low and hold their next frame.
     - Sending resumes with the next whole frame. The QPs count the cut
       and the dropped frame as sent and recover both by NAK or timeout.
     - ``reset_tx``
   * - ``sdram_clk``
     - Both SDRAMs lose refresh, so retention is lost on both sides. Every
       QP of the four ports that is not in RESET goes to ERROR, its blocks
       are freed, and the host gets ``RETENTION_LOST`` and ``QP_ERROR``
       events. CS# is held high.
     - The controllers run the SDRAM start-up sequence again, and no new
       packet is committed until it ends. A packet committed just before
       the reset is sent once the SDRAM side leaves reset, without a
       retention write. The host
       resets each QP in ERROR, gets ``QP_CLOSED`` with its next PSN and
       opens it again with a start PSN at least 256 after that. QPs opened
       again then run normally.
     - ``reset_sdram``
   * - ``link_l`` or ``link_r``
     - The side is down and sends training. Its two ports stop granting.
       Link frames in flight both ways are lost: the core drops the
       partial frame from the host and empties the buffers of frames
       toward the host. The other side keeps running.
     - The side trains again, and the slice sends every open grant once
       more. The board controller sees the side change in ``IRQ_STATUS``.
       Work requests, commands, credits, completions and events lost with
       the side are not recovered by the slice, so the host resets the QPs
       of that side that had frames in flight and reopens each at least
       256 PSNs after the next PSN that its ``QP_CLOSED`` carries.
     - ``reset_link``
   * - core
     - Every unit in the core clock resets. Both link sides retrain, every
       receive domain is held in reset, and the SPI port ignores transfers.
       Registers take their reset values.
     - Every QP is in RESET with no blocks held, and the pools are empty.
       The board controller must write the port registers again, and the
       host opens its QPs again. No ``QP_CLOSED`` reports the old next
       PSN, so the host counts it as its start PSN plus the grants it has
       received for the QP. That is never below the old next PSN, because
       no packet is sent before its grant reaches the host. The host opens
       the QP at least 256 PSNs after it. A core reset leaves the per-QP
       statistics, the scheduler words and the templates as they were.
     - ``reset_core``

Outputs during a reset hold a safe level. TX_CTL is low, SDRAM CS# is
high, and ``irq_n`` is high while the core is in reset.
