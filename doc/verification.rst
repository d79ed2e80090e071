Verification
============

The top-level testbench drives the real pins of ``slice_top`` through our
own models of the board around it and checks every frame the slice sends
against the reference model. It runs in Verilator with timing enabled, and
a C++ harness holds the test sequence, the scoreboards and the models'
frame-level logic. The models were written from the interface note and the
plan, not from the RTL.

Testbench
---------

``tb/top/tb_top.sv`` instantiates the slice, a 25 MHz board oscillator and
these models:

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - What it checks
   * - Device primitives
     - ``tb/prims/*.sv``
     - none, they give the RTL the clocks and I/O registers it configures
   * - RGMII PHY, one per port
     - ``tb/models/rgmii_phy.sv``, ``tb/top/phy.cpp``
     - preamble and SFD, FCS, TX_ER, runt frames, inter-frame gap, setup and hold of TXD and TX_CTL at TXC
   * - MDIO side of the PHYs
     - ``tb/models/mdio_phys.sv``
     - 32-bit preamble, op codes, each PHY's status polled at least every 120 us
   * - SDR SDRAM, one per side
     - ``tb/models/sdram_model.sv``
     - initialization, every command against bank state, tRCD, tRP, tRAS, tRC, tRFC, tWR, tMRD, tRRD, refresh interval, CAS latency 3, burst length and mode bits, bus turnaround, setup and hold at CLK, clock period
   * - Host end of the LVDS link, one per side
     - ``tb/models/host_link_side.sv``, ``tb/top/host_link.cpp``
     - 8b/10b code and disparity, comma alignment, deskew, column rules, frame CRC and length, grants against the posted work requests, work-request credit
   * - SPI master
     - ``tb/top/bench.cpp``
     - the ID register after every reset

The primitives model the behaviour the RTL relies on:

* ``EHXPLLL`` measures its reference, derives the VCO from ``CLKI_DIV``,
  ``CLKFB_DIV`` and the feedback output's divider, and places each
  enabled output at its own divider and its ``CPHASE`` and ``FPHASE``
  relative to the feedback output. ``LOCK`` rises 10 us after two
  reference edges (``+pll_lock_us`` changes it). The device's own lock
  time is far longer, and we do not model it.
* ``ECLKSYNCB`` gates the edge clock glitch-free, and ``CLKDIVF`` divides
  it by two, a rising ``ALIGNWD`` holding the divided clock for one extra
  edge-clock cycle.
* ``DELAYF`` delays by 25 ps per tap over 128 taps. ``DIRECTION`` is taken
  on the falling edge of ``MOVE`` (0 adds a tap), ``LOADN`` low returns to
  ``DEL_VALUE`` and ``CFLAG`` marks the end of the range.
* The DDR registers send ``D0`` first and return the first bit received
  in ``Q0``, as the ECP5 high-speed I/O technical note describes.
  ``IDDRX2F`` hands over the four bits taken in the two edge-clock cycles
  before ``SCLK`` rises.

The scoreboard of each port is the reference model's ``SenderChecker``.
It is told every work request the slice accepted, every acknowledgment the
slice received (at its last byte on RXD) and every frame the slice sent (at
its first preamble byte). It checks each frame bit for bit, new packets in
PSN order with their flags, each resend against the holes of the sender
rules, and the first-resend deadlines of 12 us, and 12 + (k - 1) x 8.85 us
for the k-th of colliding NAKs. The peer of each port is the model's
``Receiver``, which answers by the receiver rules and takes the loss hooks
of the tests. Besides the scoreboard, every sent frame is rebuilt from its
own header with ``build_data_frame`` and must match, payload included.

Signals inside the slice
------------------------

The reset tests watch a few signals inside the slice to find the first
cycle after a release and what is offered in it: the domain clocks, the
builders' output stage and the MACs' ready registers, the SDRAM pad
registers and the pools' ``rwr_space_ok``, and the right link side's
divided clock, reset synchronizer and lane gearboxes. ``tb/tests/resets.cpp``
reaches them through the members of Verilator's generated classes. Verilator
names these after the hierarchy and keeps no class for a unit it inlines,
and the port copies of a signal (``tx_ready`` in ``frame_builder``, for
example) are not kept up to date. Each signal is therefore resolved at
compile time, a test fails with the signal's name when it is missing from
a build, and each test first checks over some thousands of cycles of
traffic that its signals move as live ones do.

Every release is printed with the time of the first edge of each clock
after it, and what each port offered there:

.. code-block:: text

   540.037 us  transmit reset released at 540028 ns, first tx_clk edge after it at +8 ns, first core edge at +9 ns
   540.037 us  port 0 in the first core cycle: rest of a cut frame offered, held by tx_ready low
   549.914 us  port 1: next frame, QP 17 PSN 16421, 1086 bytes, second, behind the cut frame sent whole, on the wire at +1130 ns
   521.700 us  left SDRAM, cycle 1 after the reset released at 521692 ns (+8 ns): CKE 0, CS# RAS# CAS# WE# 1111
   497.840 us  right link reset released at 497833 ns, first link clock edge after it at +7 ns, DDR reset 0, bits taken by lanes 0 to 4 (q3 to q0): 0101 0101 0101 0101 0101

In each of the seven transmit resets we ran while writing the test, with
two mixes of frame lengths, every builder had already passed its frame
start into the MAC's queue before ``tx_ready`` fell, so the beat held in
the first cycle was the rest of a frame and never a frame start. The test
follows that frame, which goes out whole or is dropped with the cut frame
as the port note describes, and then the port's next frame.

Decisions where the interface note is silent
--------------------------------------------

* The PHY delays RXC by 2 ns after its data, as a PHY with its receive
  delay enabled does, so data are centred on both RXC edges.
* The PHY drives read data on MDIO 20 ns after the rising MDC edge. Its
  basic status register latches link down until it is read.
* The SDRAM figures beyond the interface note are those of a -7 part:
  tAC 5.4 ns, tOH 2.7 ns, input setup 1.5 ns and hold 0.8 ns, tRRD
  2 clocks, and a refresh at least every 15.625 us once initialized. Read
  data are garbage between tOH and tAC. An SDRAM-domain reset suspends the
  refresh check until the next refresh or mode register set. The board
  adds no delay.
* The host forwards a 300 MHz clock with its data edge-aligned and every
  lane 0.25 ns late, and takes the slice's data lane 0's skew after
  each returned edge. It sends an align column every 64 columns in every state.
  It answers a grant 5 us later (the specification's assumed host
  turnaround) and gives eight receive credits per port.
* The host follows the host-side rules of the host link's design note:
  train 2 until it sees train 2, train 2 again when the slice retrains,
  open grants and credits forgotten when a side comes back up.
* The peer's cable adds 50 ns each way.

Running
-------

.. code-block:: sh

   tb/run_tests.sh                  # the CI set
   tb/run_tests.sh long             # the tests outside CI
   tb/run_tests.sh smoke tail_loss  # any list
   tb/coverage.sh                   # the CI set with line coverage of rtl/
   tb/xcheck.sh                     # four-state run in Icarus

``tb/run_tests.sh`` builds the testbench into ``build/tb/normal`` and runs
the tests ``TB_JOBS`` at a time (two by default), each with a wall-clock
limit. It prints one PASS or FAIL line per test with the first failure and
its simulated time, and closes with ``N passed, N failed``. Logs go to
``build/tb/logs/normal``, and ``+verbose`` in ``TB_PLUSARGS`` lists every frame
and event. ``+ram_fill=N`` fills every ``ram_sdp`` and every single-bank
``engine_ram`` with random words from seed N at 1 ns, as block RAM can
start after configuration; the banked context RAM is not filled, because
Verilator fails on a reference into its generated banks. The build takes about a minute on two cores. The simulation
runs at about 20 us of simulated time per second, and each test spends
about 20 s in the SDRAM power-up and the host link's training, which
takes the RTL 320 us.

``tb/coverage.sh`` builds with ``--coverage-line``, runs the same tests,
merges the data with ``verilator_coverage`` and reports the line coverage
of each file in ``rtl/``. It fails below ``TB_COVERAGE_MIN`` (90 by
default).

Icarus cannot parse the RTL, so ``tb/xcheck.sh`` first has yosys elaborate
it into plain Verilog (``proc`` and ``memory -nomap``, no optimization),
then runs that with the primitive models, a small SDRAM responder
(``tb/top/xcheck_sdram.sv``) and ``tb/top/xcheck_tb.sv``. A second top,
``tb/top/xcheck_params.sv``, shortens the SDRAM power-up wait to 400 clocks
by ``defparam`` in this elaboration only, so both controllers initialize
and calibrate within the first microseconds. The RTL keeps its 27,000
clocks. A parameter on ``slice_top`` would not do, because the top-level
synthesis stitches unit netlists that carry no parameters, and slang
rejects an override of a parameter that the unit does not declare.

The bench holds reset for 1 us and runs every clock. From 3 us after PLL
lock it samples all control outputs on every edge of the 300 MHz link
clock until the run ends, and any X or Z fails the run. Meanwhile it
drives this traffic:

* SPI at 10 MHz: reads of ``ID``, ``PORT_IP``, ``PORT_UDP``,
  ``STATUS``, ``DOMAIN_RESET``, ``IRQ_STATUS`` and a counter, writes of
  ``PORT_IP`` and of ``PORT_CTRL`` on every port, and an indirect read of
  an engine word through ``QPA_CTRL`` and ``QPA_RDATA``.
* RGMII on every port, twice: an acknowledgment (a NAK on ports 1 and 3),
  a keepalive and a frame for the host, each with a good FCS.
* ``DOMAIN_RESET`` on receive domain 1 under a stream of frames, then on
  the SDRAM domain and the transmit domain, each alone, then the release.

The run also fails when a read-back differs from its expected value or
when either SDRAM controller is not ready again after its reset. The host
link never trains, because its inputs only toggle, so no packet is granted
and no payload reaches SDRAM. The run simulates 123.5 us. The elaboration
takes about a minute, the Icarus compile about 3 minutes and the run about
4 minutes, 8 minutes in all on one core.

Unit testbenches
----------------

Each unit also has a testbench of its own, written from the interface
note and the unit notes rather than from the unit's RTL. ``make benches``
runs them all in CI.

.. list-table::
   :header-rows: 1

   * - Unit
     - Command
     - Described in
   * - ``tx_control``
     - ``tests/engine/run_tb.sh``
     - the engine note, Testbench
   * - ``host_link``
     - ``tests/link/run.sh``, ``tests/link/check_code.sh``
     - the host link note
   * - ports and builder
     - ``tests/port/run.sh``
     - the port note
   * - ``retention_side``
     - ``tests/sdram/run.sh``
     - the SDRAM note
   * - ``regs``
     - ``tests/regs/run.sh``
     - ``tests/regs/README.rst``

The register bench drives ``regs`` through its SPI pins in 26 check
groups: every register's reset value and read-back, the interrupt sources
and the clear race, QP access with its time-out, per-QP statistics under
load, all 184 event counters, MDIO and resets in mid-traffic. The unit as
it was before its last rebuild fails two groups (a lost statistics
increment and IRQ_STATUS bit 8 never set), and planted faults in the
counter mapping, the interrupt clear and a reset value were each caught.

Tests
-----

The CI set (first twenty-six rows) runs in about five minutes on three cores,
and the long tests in about twelve on two, ``full_pool``, ``goodput_random``
and ``goodput_burst`` apart. The three goodput and frame-rate tests of the
CI set take 52 to 105 s each, depending on the load, and each long goodput
test 13 to 18 minutes.
Every test ends with the scoreboards' final checks and a comparison of the
host's completions against theirs.

.. list-table::
   :header-rows: 1

   * - Test
     - What it does
     - What it asserts
     - Review finding
   * - ``smoke``
     - two QPs per port, one across the PSN wrap, single-packet and
       two-packet messages of 1 to 1,025 bytes, no loss
     - every frame bit for bit, frames sent equal packets posted, no resend
     -
   * - ``errors_and_stalls``
     - 25 us host turnaround on the left side, the right side holding its
       frames for 40 us, port 3 without receive credit; into port 2 a bad
       FCS, RX_ER in a frame, an acknowledgment with wrong QPN bits and a
       frame that fails only on its opcode; a third work request for a QP
       with two long messages
     - foreign frame forwarded unchanged, nothing forwarded without credit,
       one ``WR_OVERFLOW``, counters for receive errors (2), bad
       acknowledgments, forwarded and uncredited frames, all messages done
     -
   * - ``drifting_clocks``
     - receive clocks at +100, -100 and +-90 ppm (the last two swapping
       sign every 30 us), host clocks at +-100 ppm, reference at +40 ppm,
       20 back-to-back keepalives per port six times
     - the good-frame count of each port equals the frames delivered to it,
       all messages done
     -
   * - ``reset_rx``
     - port 1's receive domain held in reset for 3 us in mid-traffic, a
       keepalive starting in the first RXC cycle after the release
     - the other ports keep sending, the keepalive is counted, all messages done
     - 7
   * - ``reset_tx``
     - the transmit domain held in reset for 2 us in mid-traffic of short
       and long frames, with the beat each builder holds on offer through
       the reset standing in the first core cycle after the release
     - no stale word offered to a transmitter in its first cycle, a held
       beat unchanged until taken, the frame after the cut one the next
       whole frame on the wire, cut frames treated as losses, each later
       frame matches its own header, all messages done
     - 7
   * - ``reset_sdram``
     - the SDRAM domain held in reset for 2 us in mid-traffic, then the
       QPs reset, reopened and given new messages
     - NOP or inhibit on both SDRAMs' pads in the first three SDRAM cycles
       after the release, ``rwr_space_ok`` low on every port in the first
       core cycle, ``QP_ERROR`` for every open QP and one
       ``RETENTION_LOST`` per port, new messages done
     - 7
   * - ``reset_link``
     - the right side's forwarded clock stopped for 2 us, later a frame
       with a bad CRC; after each the side must retrain; the right side's
       QPs are then reset and reopened
     - the four bits on each lane in the first link cycle after the link
       reset taken whole into its gearbox, the side goes down and up again
       each time, the left ports keep sending, all messages done
     - 7
   * - ``reset_core``
     - board reset in mid-traffic, an SPI read of ID starting in the first
       core cycle after the release, full bring-up and new traffic
     - ID reads 0x52545831, the link retrains, new messages done
     - 7
   * - ``tail_loss``
     - timeout 60 us; a four-packet message from PSN 1000 loses PSN 1003,
       the next one loses its final acknowledgment
     - both recovered by timeout, at least two resends, the QP stays OPEN
     - 1
   * - ``nak_during_recovery``
     - QP 10 loses 24 packets in a row (64 with ``+full``) and resends
       them; QP 11 loses every other new packet during that recovery, up
       to four, with payloads of 64 to 1,024 bytes so that its NAKs fall
       at different phases of the frame on the wire
     - every first resend within 12 us, at least two losses of QP 11 inside the recovery
     - 2, 9
   * - ``colliding_naks``
     - three QPs in lockstep with 200-byte packets; two, then three of
       them lose the same packet
     - the k-th first resend within 12 + (k - 1) x 8.85 us, five timed NAKs
     - 3, 9
   * - ``resend_bitexact``
     - 5% loss of data and of acknowledgments on ports 0 and 1, twelve
       messages of 1 to 5,000 bytes per QP, one QP across the PSN wrap, and a ten-packet
       message from PSN 100 that loses PSNs 105 and 107
     - every resend bit for bit against the scoreboard, at least five resends
     - 6
   * - ``goodput_random_short``
     - all ports at line rate, two QPs per port of 64 KB messages, timeout
       100 us, 1% keyed loss of data and of the peer's frames, seed 1,
       500 us measured
     - each port's goodput within its tolerance of the model's
     -
   * - ``goodput_burst_short``
     - as above with 64-packet bursts starting at 1 in 1,000 data frames,
       seed 13, which puts a burst on port 2
     - each port's goodput within its tolerance of the model's, at least one burst
     -
   * - ``frame_rate_64``
     - four QPs per port of 64-byte messages, no loss, 300 us measured
     - every port sends the frames the wire allows, no resend
     -
   * - ``link_burst``
     - 64 QPs per port with their reset templates, an OPEN for each and at
       once two work requests each, port by port on both sides, payload
       held back by the host, no scoreboard or peer; then a third work
       request per QP without credit
     - neither side goes down or counts a bad frame, exactly one
       ``WR_OVERFLOW`` per QP, so every work request of the burst is held
     -
   * - ``command_rule``
     - 256 OPENs and 300 one-byte messages on port 0 under the command
       credit, port 1 at line rate with 1,518-byte frames for the host;
       port 0's link drops with 255 work requests behind the sweep, then
       32 RESETs, an SDRAM-domain reset and 224 RESETs during its sweep
     - host-link event 10 unchanged, the side up, every message done, one
       ``WR_OVERFLOW`` per QP and one ``QP_CLOSED`` per RESET
     - 46
   * - ``core_reset_staged``
     - every port: three grants with the payload held, RESET, ``rst_n``
       low for 2 us with every block RAM filled at random, then the QP
       reopened 256 PSNs on with a 100-byte message
     - 1,008 free blocks and the QP in RESET after the reset; the packet
       on the wire within 100 us, COUNT 4 unchanged, engine word 2 at the
       start PSN + 1, the message done and its block freed
     -
   * - ``grant_order``
     - on four ports at once: a RESET 3 us after the seventh grant with
       staging full, a CLOSE after five grants with 10% loss, a rate-limited
       QP beside an unlimited one, and a one-packet message on an idle port
     - no ``WR_CREDIT`` ahead of the ``GRANT`` of its message's last packet,
       no ``GRANT``, ``WR_CREDIT`` or ``COMPLETION`` of a QP after its
       ``QP_CLOSED``, every ``GRANT`` of the closed QP within 8.04 us of the
       ``CLOSE``
     - 38
   * - ``round_robin_order``
     - QPs 25 to 27, timeout 30 us, no acknowledgment for 300 us, so
       timeout first resends and round-robin resends meet
     - no new packet while a QP surely has a hole and fewer than four
       round-robin resends ran in a row
     - 52
   * - ``silence_limit``
     - the peer stops after a good frame, ``PORT_SILENCE`` 30 and 120, three
       times each
     - the LED off no earlier than ``PORT_SILENCE`` and no later than
       ``PORT_SILENCE`` + 1.5 us after the last nibble on RXD
     -
   * - ``command_burst``
     - 256 OPENs, then 512 one-byte work requests on port 0, sent as fast
       as the command credit allows
     - the side stays up, every work request granted and credited, no
       ``WR_OVERFLOW`` or ``PAYLOAD_ERROR``
     - 46
   * - ``command_burst_paced``
     - as above, one command frame per 0.5 us
     - as above
     -
   * - ``frame_rate_one_byte``
     - four ports, eight QPs each, one-byte messages posted at each
       ``WR_CREDIT``, payload 0.5 us after each ``GRANT``, no loss
     - at least 297 frames per port in 200 us after 100 us of warm-up
     - 55
   * - ``nak_in_timeout_round``
     - timeout 60 us on ports 0 and 2; QP 1 loses its first five packets
       and its sixth is on the wire when its timer runs out, so the sixth's
       NAK (cumulative 0x0139e5, highest 0x0139ea) comes after the round's
       first resend; QP 2 loses its one packet (1 byte on port 0, 1,024 on
       port 2) and is in the timeout queue by then
     - the frame after QP 1's timeout first resend is its 0x0139e6, ahead of
       QP 2's timeout first resend, within 12 us of the NAK's last byte
     - 20
   * - ``round_robin_pick``
     - timeout 60 us; QPs 1 and 2 lose every frame while QP 3 streams, and
       QP 2's timer runs out 3 to 6 us before QP 1's, with no round-robin
       resend since the core reset
     - the first round-robin resend is QP 1's, the next QP 2's
     - 21
   * - ``recovery_inflight``
     - six scattered losses in a 30-packet message, the first resend of one
       of them lost too
     - resends only of holes under the sender rules, all messages done
     -
   * - ``nak_vs_timeouts``
     - eight QPs time out together while a ninth gets a NAK
     - the NAK's first resend within 12 us, all messages done
     - 2
   * - ``long_message_window``
     - window 16, one 96-packet message, no loss
     - no resend, no timeout in the QP statistics, 96 packets counted
     -
   * - ``link_down``
     - port 2's peer goes silent while the PHY reports link
     - ``PORT_DOWN`` and ``QP_ERROR`` within 1 ms, QPs in ERROR, the other
       three ports keep sending
     - 8
   * - ``keepalive_burst_loss``
     - every frame from port 1's peer lost for 650 us
     - no ``PORT_DOWN``, all messages done
     - 8
   * - ``slow_qp``
     - QP 5 at 1 Mb/s with a 64 KB message, two QPs at line rate
     - port payload rate above 0.85 Gb/s over 1.5 ms
     - 4
   * - ``wr_slow_qp``
     - a QP at 80 Mb/s holding both its work-request entries
     - its sibling's 20 messages of 8 KB within 1.6 times their wire time
     - 4
   * - ``full_pool``
     - 68 QPs of one-byte messages whose acknowledgments are held back
       until port 3 has no free block, timeout 60 ms, a keepalive every
       5 us during the hold, and the first transmissions of PSN offsets 3
       and 200 of every QP lost
     - every QP stopped at its window or a block end with 1,008 groups
       sent, no link down during the hold, every resend bit for bit equal
       to its first transmission, all messages done
     - 5
   * - ``rate_full``
     - all ports at line rate with 1% loss for 5 ms (1 ms with ``+short``)
     - payload rate of each port above 0.85 Gb/s
     - 10
   * - ``goodput_random``
     - all ports at line rate, 64 QPs per port of 64 KB messages (``+qps=``
       up to 256), timeout 500 us, 1% keyed loss of data and of the peer's
       frames, 1 ms of warm-up and 4 ms measured, seed 1 (``+seed=``)
     - each port's goodput within its tolerance of the model's
     -
   * - ``goodput_burst``
     - as above with 64-packet bursts starting at 1 in 1,000 data frames
     - each port's goodput within its tolerance of the model's
     -
   * - ``frame_rate_256``
     - four QPs per port of 256-byte messages, no loss, 300 us measured
     - every port sends the frames the wire allows, no resend
     -
   * - ``frame_rate_1024``
     - four QPs per port of 1,024-byte messages, no loss, 600 us measured
     - every port sends the frames the wire allows, no resend
     -

Goodput and frame rate
----------------------

The goodput tests load every port at line rate with QPs that always hold
two messages of whole 1,024-byte packets, and measure each port's payload
goodput over a window. The reference model alone then runs the same traffic
with the same losses, and the two figures must agree within a tolerance.
Goodput is the payload of the PSNs that the peer's cumulative PSN passed
over in the window, counted the same way on both sides. The window of each
side starts a warm-up after its own first data frame.

The model alone runs as ``PortLink`` with the testbench's 50 ns cable and
5 us host turnaround, and otherwise with the latencies that the reference
model note gives under Timing. The comparison code is shared between the testbench and the
model's ``goodput_compare`` tool, so both use the same case description
and the same count.

Loss is not drawn from the peer's loss model here. That model takes one
random draw after another, so the testbench and the model would lose
different packets as soon as their frame orders differ by one
acknowledgment. Instead each loss is a hash of the seed and the frame's
identity, with the same probabilities as the peer's loss model:

* A data frame is lost with probability 0.01, keyed on its QP, PSN and
  how often that PSN was sent.
* A frame from the peer is lost with probability 0.01, keyed on its QP
  and how many acknowledgments that QP was sent, or on the port's count
  of other frames.
* A burst starts at a data frame with probability 0.001, keyed on the
  port's count of data frames, and takes that frame and the next 63.

The same seed therefore loses the same packets on both sides, and the
goodput of the two sides can be held to a tolerance far below the spread
across seeds.

**Tolerance.** The RTL's latencies are not the model's. For each port we
run the model again with each of its latencies halved and then doubled:
the commit lead, the acknowledgment and build latencies together, the host
turnaround and the timer tick. The widest move of the port's delivered
packets over these eight runs is the latency term. To it we add two
packets, because each side aligns its window on its own first frame and
both then send back to back, so one frame can fall on the other side of
each edge. The tolerance is counted in whole packets and computed afresh
in every run, for its own seed, and a difference of exactly the tolerance
passes. One packet is 0.0020 Gb/s of a 4 ms window and 0.0164 Gb/s of a
500 us window. The start of a QP's timer, which the model takes at the
grant and the RTL at the commit, is not among these latencies (see
Weaknesses).

.. list-table::
   :header-rows: 1

   * - Form
     - Window
     - Edge term
     - Latency term, seeds 1 to 50
   * - short, two QPs per port
     - 500 us
     - 2 packets
     - 0
   * - long, random loss, 64 QPs per port
     - 4 ms
     - 2 packets
     - 0 to 2 packets
   * - long, bursts, 64 QPs per port
     - 4 ms
     - 2 packets
     - 0 to 26 packets

The latency term is zero for a port without a loss near an edge of its
window, and largest for a burst, whose 64 timeouts expire together.

**Spread across seeds.** Over seeds 1 to 50 the model alone gives
0.9075 Gb/s per port with a standard deviation of 0.0062 under random
loss, and 0.8643 Gb/s with 0.0824 under bursts, for the long forms' 4 ms
window. A burst costs a port about 0.13 Gb/s of a 4 ms window, and a port
sees one in about two runs of five, so the burst figure of a single run
says little about the mean. Over one second with 256 QPs the model gives
0.907 and 0.876 Gb/s.

**Frame rate.** A frame of L payload bytes is 62 + L bytes long (the
headers of the wire data packet and the FCS), and takes 82 + L byte times
on the wire with preamble and gap. At 8 ns a byte that is one frame every
1,168 ns for 64 bytes, 2,704 ns for 256 and 8,848 ns for 1,024. A window
of W must hold at least W divided by that time, rounded down, frames on
every port: 256, 110 and 67 frames in the tests' windows. The tests use
four QPs per port, so that the two work-request entries of one QP cannot
limit the rate.

Results
-------

The RTL of commit 8da8e49 passes all sixteen tests of the CI set, and over
that set the testbench covers 94.2% of the lines of ``rtl/`` (3,996 of
4,241, measured on commit e3cd543, which has the same RTL). The RTL of commit 184125a, which differs from it only in the reset
copies and the SDRAM bank bits of design review rows 34 to 36, passes all
thirteen long tests with the same figures as below (``rate_full`` 0.922
Gb/s on each port, ``slow_qp`` 0.923 Gb/s, ``link_down`` 860 us), and the
netlist of commit 4135374 passes the smoke test at gate level (813.0 us
simulated).

The RTL of commit 27d450e passes all sixteen tests of the CI set and all
thirteen long tests, and over the CI set the testbench covers 94.3% of
the lines of ``rtl/`` (4,255 of 4,513). The RTL of commit 73bb390, which
differs from it only in the host link's command queues, passes the same
long tests, the smoke test on its synthesized netlist (813.0 us
simulated, the RTL's figure) and the four-state check. ``rate_full`` gives 0.922 Gb/s of payload on each
port over 6.3 ms, ``slow_qp`` 0.923 Gb/s on the port with a 1 Mb/s QP, and
``link_down`` reports the port down 860 us after its peer went silent.

The RTL of commit bb8eed2 passes all twelve tests of the CI set and all
nine long tests (``tb/run_tests.sh long``, 9 passed, 0 failed). Among the
long tests, ``rate_full`` gives 0.922 Gb/s of payload on each port over
6.3 ms at 1% loss, ``slow_qp`` 0.923 Gb/s on the port with a 1 Mb/s QP,
``link_down`` reports the port down 860 us after its peer went silent, and
``full_pool`` sends 870 frames in the 634 us after the pool filled and
ends with every message complete (17.8 ms simulated, 16 minutes). Two
faults found by this testbench were fixed earlier: the engine held grants
on the ``retention_lost`` level, which fell only at a slot write, and the
RGMII receiver read its capture registers' reset value as in-band link
down after a receive-domain reset alone.

The goodput and frame-rate tests ran on commit f5cebbe with the RTL
edits then in the working tree (``runs/rtl-goodput``). With 64 QPs per
port, ``goodput_random`` and ``goodput_burst`` passed on seeds 1 to 4, and
``goodput_random`` passed with 256 QPs on seed 1. The RTL and the model
delivered the same number of packets on 24 of 32 ports and never more
than two apart. Under random loss the RTL gave 0.9061 Gb/s per port over
16 ports (0.8950 to 0.9155), and under bursts 0.8447 (0.6615 to 0.9257).
The three frame-rate tests sent one frame more than the window must hold
on every port, every gap 12 bytes. Burst seed 4 first failed at exactly
its tolerance of two packets, by the rounding of a comparison in Gb/s,
and passes since the comparison counts packets.

On commit b49c17a the short goodput tests and the frame-rate tests pass
with the same figures, but ``goodput_random`` and ``goodput_burst`` fail
and are listed as known misses. Both sides of the host link go down 18 to
29 us after the host sends 128 ``OPEN`` commands per side followed at once
by 256 work requests, work requests are lost, and port 1 sends message 2
of QP 15 first. The same frames with 100 us between the commands and the
work requests leave the link up. A later working tree still drops both
sides at the same moment, but loses no work request that the test needs,
and passes ``goodput_random`` on seed 1.

The table and notes below are the earlier run that found the two faults.

We ran every test against the RTL as it stands and against the same RTL
with one stand-in under ``build/`` (through ``TB_STUBS``, a folder of
stand-ins that replace RTL files of the same name). In the stand-in,
``retention_side`` clears ``retention_lost`` when the SDRAM domain leaves
reset instead of at the first slot write. The long tests ran with
``+short``.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL as it stands
     - With the stand-in
     - Simulated, wall time
   * - ``smoke``
     - FAIL, no grant
     - PASS
     - 812 us, 43 s
   * - ``errors_and_stalls``
     - FAIL, no grant
     - PASS
     - 1,336 us, 68 s
   * - ``drifting_clocks``
     - FAIL, no grant
     - PASS
     - 695 us, 73 s
   * - ``reset_rx``
     - FAIL, no grant
     - FAIL, port 1 declares its link down after the receive reset
     - 2,516 us
   * - ``reset_tx``
     - FAIL, no grant
     - PASS
     - 624 us, 29 s
   * - ``reset_sdram``
     - FAIL, no grant
     - PASS
     - 762 us, 35 s
   * - ``reset_link``
     - FAIL, no grant
     - PASS
     - 1,318 us, 65 s
   * - ``reset_core``
     - FAIL, no grant
     - PASS
     - 980 us, 51 s
   * - ``tail_loss``
     - FAIL, no grant
     - PASS
     - 670 us, 30 s
   * - ``nak_during_recovery``
     - FAIL, no grant
     - PASS
     - 1,088 us, 54 s
   * - ``colliding_naks``
     - FAIL, no grant
     - PASS
     - 680 us, 35 s
   * - ``resend_bitexact``
     - FAIL, no grant
     - PASS
     - 796 us, 39 s
   * - ``recovery_inflight``
     - not run
     - PASS
     - 1,516 us, 76 s
   * - ``nak_vs_timeouts``
     - not run
     - PASS
     - 1,801 us, 84 s
   * - ``long_message_window``
     - not run
     - PASS
     - 1,227 us, 56 s
   * - ``link_down``
     - not run
     - PASS, down reported 860 us after the peer went silent
     - 1,740 us, 87 s
   * - ``keepalive_burst_loss``
     - not run
     - PASS
     - 2,660 us, 138 s
   * - ``slow_qp``
     - not run
     - PASS, 0.923 Gb/s
     - 2,188 us, 112 s
   * - ``wr_slow_qp``
     - not run
     - PASS, 1,596 us against 1,416 us of wire time
     - 1,941 us, 100 s
   * - ``full_pool``
     - not run
     - FAIL, port 3 still had free blocks 30 ms after the QPs opened. The
       cause, in the test or the RTL, is not yet found
     - 35,617 us, 35 min
   * - ``rate_full``
     - not run
     - PASS with ``+short``, 0.918 Gb/s on each port at 1% loss
     - 2,291 us, 112 s

The misses of the RTL, first wrong signal each:

* Every test that sends traffic. ``retention_side`` sets
  ``retention_lost`` at core reset and at every SDRAM reset and clears it
  only at the first slot write. ``scheduler`` (``grant_room``) and
  ``retx_engine`` grant nothing while it is high, so no packet is ever
  granted and no slot is ever written. In ``smoke`` the work requests are
  taken at 969 us and ``grant_valid`` never rises.
* ``reset_rx``. After ``DOMAIN_RESET`` held port 1's receive domain for
  3 us, ``rgmii_rx`` takes in-band status from the reset value of
  ``in_byte`` in the first RXC cycle after ``rx_rst`` falls. ``inband_up``
  is low at 514.28 us, ``link_down`` rises, and the host gets
  ``PORT_DOWN`` at 514.59 us and ``QP_ERROR`` for QP 17 at 516.54 us. The
  reset table of "Clocks and resets" says that ``link_down`` does not
  change.

With the stand-in, ``tb/coverage.sh`` gave 95.1% line coverage of
``rtl/`` over the CI set (3,673 of 3,864 lines, without the replaced
``retention_side``). On the RTL of commit bb8eed2, with no stand-in, it
gives 94.5% (3,970 of 4,201 lines). The lowest files are ``regs.sv``
(76%), ``skid_buffer.sv`` (80%), ``mdio_master.sv`` (82%),
``event_counters.sv`` (84%), ``retention_pool.sv`` (85%) and
``link_train.sv`` (86%). The register unit's own bench reaches much of
what the top-level CI set leaves in ``regs.sv``, but its coverage is not
merged here.

``tb/xcheck.sh`` passes: 70,477 samples from 6 us to 123.5 us with no
unknown control output and no unknown data output. Both SDRAM controllers
calibrate at the first try (read latency 5) and are ready at 5.4 us, and
again at 94.4 us after their reset. All 36 frames are driven and every
checked read-back matches.

Each check was seen to fail once on a bad input:

* The scoreboard failed on the first frame of port 1 QP 3 when a copy of
  ``smoke`` told it a destination IP one higher than the QP's template.
* The SDRAM model reported the early command and the missing precharge all
  when a small bench activated a bank 0.1 us after the clock started.
* ``xcheck_tb`` reported every sample and failed with a stand-in top level
  that drives ``irq_n`` unknown.
* ``tb/xcheck.sh`` failed on a copy of the RTL whose ``sdram_ctrl`` no
  longer loads ``wait_count`` in ``S_INIT_PRECHARGE``. BA and DQM of both
  SDRAMs were unknown from 6.0 us, in 65,137 samples.
* It failed on a copy whose register unit no longer resets ``qpa_busy``.
  ``spi_miso`` was unknown from 63.8 us, during the read of ``QPA_RDATA``,
  in 1,919 samples.
* While we wrote the testbench its own checks caught three of its faults
  (a training column of D0.0 instead of D5.2, an inter-frame gap measured
  4 ns short, and deadlines checked before the frame that met them had
  reached the scoreboard).

Weaknesses
----------

* The primitive figures are typical, not taken from the data sheet: 25 ps
  per ``DELAYF`` tap and a 10 us PLL lock. The PLL's dynamic phase shift,
  ``CLKDIVF`` ratios other than 2 and ``IDDRX2F``'s own ``ALIGNWD`` are
  not modelled.
* No pin sees a board delay, so the setup and hold checks at the SDRAM,
  the PHY and the host check the RTL's clock phases in zero-delay
  simulation only.
* By default every host lane has the same skew, which keeps the number of
  simulation time slots down. Only ``drifting_clocks`` gives the lanes
  unequal skews.
* The scoreboard cannot follow a transmit reset, because a frame flushed
  inside the slice looks like a skipped PSN. After that reset each frame is
  checked alone against its own header.
* A frame reaches the scoreboard at its last byte, so deadlines are
  checked 10 us late. The times themselves are exact to one RGMII byte.
* The access in the first cycle after a reset is placed exactly only for
  the receive domain (a keepalive) and the core (an SPI read). After a
  transmit, SDRAM or link reset it is whatever traffic waits at the
  release, which is not aimed at that cycle.
* The indirect QP writes are not polled for completion, which assumes
  that each one ends within the 5.6 us of the next SPI transfer.
* ``full_pool`` needs more than 17 ms of simulated time and ``rate_full``
  5 ms, so we run them only outside CI. ``full_pool`` takes about 16
  minutes of one core, within the 30-minute limit of each test but not
  far from it on a loaded machine.
* ``full_pool`` puts its own keepalives on the receive queue while it
  holds acknowledgments, because the peer model owes an acknowledgment at
  every moment and so never sends one. Any other test that holds
  acknowledgments must do the same.
* The Icarus run checks the yosys elaboration of the RTL, not the source.
  Its host link never trains, so the grant, payload and resend paths and
  every SDRAM burst other than calibration stay idle, and its SDRAM
  responder tells words apart by bank and column only.
* The goodput tests lose packets by their keyed hash, not through the
  peer's own loss model, so the sequence of that model's draws is not
  what they test. The keyed loss has the same probabilities.
* The reference model starts a QP's timer when a packet is granted with
  nothing outstanding, while the interface note (Timeouts) starts it at
  the first commit, and the RTL follows the interface note. With full
  staging the RTL's timeout resends leave up to about 60 us later than
  the model's. The goodput of a 4 ms window does not move with it, and no
  test asserts the time of a timeout resend.
* At the start the model grants seven packets of QP 0 before the others
  have work, where the RTL sends one packet of each QP in turn. A keyed
  burst, which counts data frames, therefore hits other QPs on the two
  sides, and the resends inside a window differ by up to ten while the
  goodput agrees.
* The long goodput tests measure 4 ms with 64 QPs per port, against one
  second with 256 in the model's own goodput run, because each QP takes
  46 us of SPI setup on each port. The 256-QP form (``+qps=256``) takes
  53.7 ms of simulated time and about 50 minutes.
* The frame-rate tests run without loss, so no test asserts the frame
  rate with resends interleaved at small payloads.
