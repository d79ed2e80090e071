Retention pool and SDRAM controller
===================================

Each side of the slice has one ``retention_side``. It keeps the payload of
every first transmission of its two ports in the side's SDRAM until the
payload is acknowledged, and it reads a slot back for every resend. Port
index 0 of the unit's arrays is port 0 or 2 of the slice, and index 1 is
port 1 or 3.

The unit has three parts:

* ``retention_pool``, one per port, in the core clock. It takes slot
  writes and read requests, tracks the read-after-write hazard and returns
  read frames. Its four ``cdc_fifo`` crossings belong to it.
* ``sdram_ctrl``, in ``sdram_clk``. It runs start-up, refresh, the bursts
  of both ports and the read-capture calibration.
* ``sdram_io``, the pad registers, the clock output and the read capture.

Ports
-----

The ports are those of ``slice_top``. The stream rules of the unit-to-unit
note apply, and these are the unit's own.

.. list-table::
   :header-rows: 1

   * - Port
     - Rule
   * - ``rwr_*``, ``rwr_slot``
     - Two header beats (``slot_hdr_t``, bits 63:0 first) and the payload.
       ``rwr_slot`` is taken with ``sop``. Whole 64-bit beats are stored
       and ``rwr_keep`` is ignored. Beats past 130 are dropped.
   * - ``rwr_ready``
     - Registered. Low while either crossing is in reset or nearly full.
   * - ``rwr_space_ok``
     - Registered. High when a whole slot of 130 beats fits, at most five
       slot writes wait for the SDRAM, and the SDRAM has finished start-up.
   * - ``rrq_*``
     - One slot per request. ``rrq_ready`` is registered.
   * - ``rrd_*``
     - One frame per accepted request, in request order. It has two header
       beats and ``ceil(len / 8)`` payload beats, with ``keep`` from ``len``
       on the last beat.
   * - ``retention_lost``
     - Core-clock level, described under resets.
   * - ``events[3:0]``
     - One-cycle pulses in the core clock, listed under events.

Address map
-----------

The SDRAM is addressed in 32-bit words. Slot ``s`` of port ``p`` starts at
word ``p * 2^22 + 260 * s``, which is the byte address of the interface
note divided by four, since 16,640 = 16 x 1,040. The word address maps to
row, bank and column as bits 22:11, 10:9 and 8:0. Consecutive 2 KB pages
therefore fall in consecutive banks, and port 1 starts at row 0x800.

The last 4,096 bytes of each port's region hold no slot. The controller
uses words 0x7FFC00 and 0x7FFC01 of port 1's tail for its calibration
pattern.

Slot writes
-----------

The pool pushes every beat of a kept packet into a 512-beat data FIFO
(two EBRs) and, with ``eop``, one write command of slot and beat count
into an 8-entry command FIFO. The controller takes a command only once all
its beats have crossed, so a write burst never waits for data.

A slot is written as 4 + 2 x ``ceil(len / 8)`` words. The words after the
payload and before the end of the slot are not written.

Slot reads
----------

A read request crosses in its own 8-entry FIFO, after the hazard search
described below, and is served in two steps:

#. The 4-word header is read. Its magic (word 0, bits 7:0) and length
   (word 2, bits 26:16) are checked as they arrive.
#. When the magic is ``SLOT_MAGIC`` and the length is 1 to 1,024, exactly
   ``2 * ceil(len / 8)`` payload words are read. Otherwise the frame ends
   with the second header beat, and ``events[2]`` pulses.

Words are paired into 64-bit beats in ``sdram_clk`` and cross in a 16-beat
read FIFO in distributed RAM. Only ``eop`` crosses with each beat. The pool
takes ``sop`` from its own frame tracking, ``keep`` from the length in the
frame's second header beat, and a failed header check from an ``eop`` on
that second beat. A read burst starts only when the FIFO has room for 8
beats after the beats already promised to it, so read data never back up
into the SDRAM. A builder that holds ``rrd_ready`` low stalls only its own
port's reads.

Read after write
----------------

A NAK can come back before the first transmission's slot has reached the
SDRAM, and after a timeout a resend can even be asked for while its first
frame is still being written. The pool therefore keeps the slots of its
last eight started writes, counting a ``sop`` on offer as started. A read
request whose slot matches one of them, or the ``sop`` on offer, is
marked to wait. It carries the number of writes started so far, and the
controller takes it only when that many writes of the port have issued
their last WRITE. Since ``rwr_space_ok`` stays low while six writes are
queued, no unfinished write is ever older than the eight kept. A marked
request pulses ``events[0]`` or ``events[1]`` as it is pushed.

The kept slots sit in a small distributed RAM. The ``sop`` on offer is
compared when the request is taken, and the kept slots one per clock over
the next eight clocks, with the valid flags of the clock in which the
request was taken. The request is pushed with the last compare.
``rrq_ready`` is low from the request until that last clock, so a port
takes at most one request every eight clocks. Read requests come with
resends, one per frame, so this costs no throughput. A slot replaced
during the search belongs to a write that is already done. A flush during
the search drops the request, which then gets a stand-in frame like every
other lost request.

A waiting request holds back the later requests of its own port, because
frames return in request order. Writes are never held back by reads.

Controller
----------

We close every bank after every burst, with an explicit PRECHARGE, and do
not keep rows open. Slots are placed by a free list, so successive writes
and reads of a port land in unrelated rows, and the two ports interleave.
A closed-page controller has one fixed burst shape, no row table and no
precharge-all before refresh, which keeps the sequencer short enough for
177 MHz, and it costs about 5 clocks per burst.

Three pieces of the controller's state avoid wide registers:

* The next word address of each port's read and write operation is held
  in a 4-entry distributed RAM. A new operation writes its start address
  there, and every burst writes its next address back with its last
  column. No operation is chosen in the clock after a pop, so loads are
  at least two clocks apart. When a load and a write-back fall in the same
  clock, the write-back follows a clock later, before the burst's
  precharge has ended.
* Every clock leaves a tag in a 16-entry delay line of distributed RAM,
  which is read back ``read_latency + 1`` clocks later to place the word
  now arriving. Stored tags are never cleared. A tag is dropped when its
  port has been cleared since its READ left, which a per-port count of
  clocks since the last clear tells.
* The power-up wait is counted by the refresh counter, which starts to
  time refreshes only after the calibration.

The mode register is 0x030, for CAS latency 3, burst length 1 and
sequential order. A burst is one ACTIVE and a run of single-word READ or WRITE commands, one
per clock. Write bursts are at most 32 words and never cross a 32-word
boundary. Read bursts are at most 16 words and never cross a 16-word
boundary, so that two fit in the read FIFO. Either way a burst stays in
one row.

.. list-table:: One burst of n words, in clocks from its ACTIVE
   :header-rows: 1

   * - Step
     - Read
     - Write
   * - first column command
     - 2 (tRCD)
     - 2 (tRCD)
   * - PRECHARGE
     - max(n + 2, 6) (tRAS)
     - max(n + 3, 6) (tWR, tRAS)
   * - next ACTIVE, any bank
     - 2 after PRECHARGE (tRP, tRC)
     - 2 after PRECHARGE
   * - burst period
     - max(n + 4, 8)
     - max(n + 5, 8)

A write after a read starts its first WRITE 6 clocks after the last READ,
when the SDRAM has long stopped driving DQ (see pin timing). No DQM masking
is needed, and DQM is high only during start-up.

At each burst boundary the next burst is chosen in this order:

#. a refresh that is 64 clocks overdue
#. a read header, round-robin between the ports
#. a refresh that is due, every 1,900 clocks (14.25 us)
#. a read payload burst, round-robin
#. a write burst, round-robin

So resend reads go before writes, and a new resend waits for at most one
burst in progress. A refresh waits for at most the burst in progress after
it becomes overdue, so refreshes are at most 2,005 clocks (15.0 us) apart.

Start-up follows the device figures of the interface note. CKE rises when
``sdram_rst`` is released, and after 27,000 clocks (202.5 us) come
PRECHARGE ALL, two REFRESH commands 9 clocks apart, the mode register and
the calibration.

Bandwidth
---------

Every frame a port sends writes one slot or reads one, so we count the
SDRAM clocks per frame against the frame's wire time at 1 Gb/s. The burst
periods above give the cost. A read also pays its header burst and 7
clocks until the header's length is known, which we count as lost although
other work usually fills them. A write pays one clock more when it follows
a read. Slots start on any 4-word boundary, and each row of the table takes
the worst start.

.. list-table::
   :header-rows: 1

   * - Payload (bytes)
     - Slot words
     - Write (clocks)
     - Read (clocks)
     - Frame on the wire (clocks)
     - Two ports busy
   * - 1
     - 6
     - 18
     - 23
     - 90
     - 52%
   * - 17
     - 10
     - 22
     - 31
     - 106
     - 59%
   * - 64
     - 20
     - 31
     - 39
     - 156
     - 51%
   * - 256
     - 68
     - 84
     - 99
     - 361
     - 55%
   * - 1,024
     - 260
     - 306
     - 339
     - 1,180
     - 58%

The busy share adds refresh, 10 clocks per 1,900 (0.5%). The worst payload
length is 17 bytes, at 59% of all SDRAM clocks, below the specification's
70% of 4.27 Gb/s. At maximum frames the two ports move 1.88 Gb/s of slot
data in at most 58% of the clocks. Both ports streaming full-slot reads
and writes with no idle time reach 3.47 Gb/s in the bring-up test, 81% of
the peak.

Resend latency
--------------

A resend read that finds no other read queued on its port waits for the
burst in progress and for a header of the other port. In clocks of
``sdram_clk`` unless marked:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - hazard search, 8 core clocks
     - 89 ns
   * - request crossing, 3 core and 3 SDRAM clocks
     - 56 ns
   * - registered hazard check, choice, pop and address, 5 clocks, and
       one more behind another operation's pop
     - 45 ns
   * - burst in progress, a 32-word write
     - 37 clocks, 278 ns
   * - header of the other port
     - 8 clocks, 60 ns
   * - own header burst, read latency and pairing, 13 clocks
     - 98 ns
   * - read FIFO crossing, 4 core clocks
     - 44 ns
   * - total to the first header beat
     - 670 ns

An overdue refresh can take the place of the other port's header and adds
at most 3 clocks more, for 692 ns. This stays within the plan's 0.7 us
line for the SDRAM, with 8 ns to spare. The bring-up test measures at most
528 ns for a lone read while both ports write and the other port reads.

Read capture and calibration
----------------------------

DQ is captured by I/O registers on ``sdram_clk_shift`` and moved to
``sdram_clk`` in the next fabric register. The number of ``sdram_clk``
cycles from a READ leaving the controller to its word in ``sdram_clk``
depends on board and pad delays, so we measure it. After the mode register
is set, the controller writes two pattern words, reads them back and takes
the cycle at which the first one appears (5 clocks with the testbench's
SDRAM model). A failed attempt pulses ``events[3]`` and is retried. After
eight failures the controller runs with 5 clocks.

Resets
------

``sdram_rst`` resets the controller, which starts the SDRAM again from
the 200 us wait. Every crossing resets as one unit, so whatever was queued
in either direction is gone.

* ``retention_lost`` is high from an SDRAM reset, and from a core reset or
  power-up, until the controller has finished its start-up and
  calibration. A user must act on its rising edge, since the level also
  covers power-up. ``STATUS``
  shows the level.
* ``rwr_space_ok`` stays low until start-up and calibration end.
* A write packet cut by the reset is dropped to its ``eop``.
* Every read request accepted before the reset still gets one frame. A
  frame cut in the middle is padded to the length its header gave, and
  each request whose frame had not started gets a stand-in of two header
  beats. Made-up beats carry whatever the read FIFO last held, with the
  magic and the length field cleared, so a stand-in has magic 0 and length
  0. Each such frame pulses ``events[2]``. A builder that checks the magic
  sends none of them.

A core reset alone clears the pools and, through the crossings and a
synchronized copy of the reset, every queued operation in the controller.
The controller finishes the burst in progress, with stale data if its FIFO
was cleared, and keeps refreshing. The SDRAM keeps its contents, but no QP
survives a core reset, and ``retention_lost`` is set as after power-up.

Only control state has a reset: the sequencers and operation states, the
counts and pointers, the valids, the pad registers and the events. The
following registers are loaded before the state or valid that reads them,
so they have none:

* the burst registers, the loader's slot and its two seen flags
* the remaining length and the loading flag of each port's operation
* the wait count, the distance to the burst boundary and the clocks since
  the last ACTIVE
* the calibration count
* the read beat, its header checks and the fields of the arriving word's
  tag (its valid bit has the reset)
* the write word ``dq_out``
* the hazard search request, its index and its hold flag
* the payload counts of the read stream

DQ is driven only with its enable, so ``dq_out`` never reaches the pins
unless a WRITE loaded it. ``rrd_data`` is defined only while ``rrd_valid``
is high, as before.

Synthesis turns a constant load under a condition into a synchronous reset
of the flip-flop, which is a reset net like any other. Where such a
register needs no reset, its constant loads are written as logic (an AND
with the inverted condition or an OR of the condition), which costs no
LUTs here. ``wait_next`` and ``pick_port`` keep their reset, because
without it their constant loads became synchronous reset nets. Across the
retention side, the flip-flops on a reset net fall from 849 to 768 and the
reset nets from 9 to 5, counted in the flat unit netlist of
``make build/synth/retention_side.unit.json``. What remains is mostly the
crossings, the pad registers and the controller's control state.

Events
------

.. list-table::
   :header-rows: 1

   * - Bit
     - Pulse
   * - 0
     - a read request of port index 0 waits for a queued write of its slot
   * - 1
     - the same for port index 1
   * - 2
     - a read frame ended without its slot data, on either port (one pulse
       per cycle, so two in the same cycle count once)
   * - 3
     - a read-capture calibration attempt failed

Pin timing
----------

Commands, address, DQM, CKE and BA0 leave I/O registers on ``sdram_clk``.
``sd_clk`` comes from an ODDRX1F on ``sdram_clk`` with D0 = 0 and D1 = 1,
so it is ``sdram_clk`` inverted and leaves through the same kind of output
register as the commands. Its rising edge falls half a cycle after every
command changes, and the pad delays of clock and commands largely cancel.
A PLL phase for the SDRAM clock would need its own output and leave the
command timing to the routing. CKE is low during ``sdram_rst`` and
reaches the pad high in the third cycle after its release, behind the
controller's and the I/O cell's registers (``reset_sdram`` shows two
cycles of inhibit and then NOP).

An ECP5 I/O cell has one clock for its input and output registers. DQ is
captured by I/O registers on the rising edge of ``sdram_clk_shift``, so the
DQ output registers use the falling edge of the same clock, in the same
cells. A write word leaves the controller with its WRITE command, reaches
the pin T/2 + phase later, a cycle ahead of the command, and is sampled
T - phase after it changes.

The DQ output enable is a fabric register, because nextpnr always places
an inverter between an inferred tristate and the pad's T input, so a
register cannot reach T directly. To keep its routing out of the write
timing, the controller opens the enable one clock before the first WRITE
of a burst and closes it one clock after the last. A write burst therefore
starts 6 clocks after the last READ rather than 5.

Figures marked A are assumed, because no ECP5 data sheet value is in hand
for these paths. The SDRAM figures are the assumed -7 figures of the
interface note, and the phase is that of ``sdram_clk_shift`` after
``sdram_clk``.

.. list-table:: Commands and address at the SDRAM
   :header-rows: 1

   * - Item
     - Value
   * - half period available, 7.50 ns / 2
     - 3.75 ns
   * - difference of clock-to-pad between any two output registers in banks 6 and 8 (A)
     - 1.00 ns
   * - board skew between clock and any command, data or mask trace (A)
     - 0.30 ns
   * - setup margin, 3.75 - 1.00 - 0.30 - tIS 1.5
     - 0.95 ns
   * - hold margin, 3.75 - 1.00 - 0.30 - tIH 0.8
     - 1.65 ns

.. list-table:: Write data at the SDRAM, phase 105 degrees (2.19 ns)
   :header-rows: 1

   * - Item
     - Value
   * - setup available, T - phase
     - 5.31 ns
   * - hold available, phase
     - 2.19 ns
   * - setup margin, 5.31 - 1.30 - tIS 1.5
     - 2.51 ns
   * - hold margin, 2.19 - 1.30 - tIH 0.8
     - 0.09 ns

For reads, a word is valid at the SDRAM from tAC (5.4 ns) after one clock
edge to tOH (2.7 ns) after the next, a 4.8 ns window. It reaches the capture
register after the round trip of clock-to-pad, two traces and the input
path, which we take as 4.5 to 7.0 ns (A, with clock-to-pad 3.0 to 4.5 ns,
each trace 0.5 ns and the input path 0.5 to 1.5 ns). Seen from ``sdram_clk`` at the
capture register, the word is then valid from 1.15 ns to 3.45 ns after a
clock edge. With 0.5 ns of setup and of hold for the input register (A),
the capture edge must fall between 1.65 ns and 2.95 ns.

Write hold needs a phase of at least 1.30 + 0.8 = 2.10 ns, so the phase
must lie between 2.10 ns and 2.95 ns, 101 to 142 degrees, on these
assumed figures. The interface budget of the routed design, with the
pad delays of the cell data, puts the read window about 2 ns earlier,
where 135 degrees left 0.06 ns of read hold. The PLL therefore gives 105
degrees (2.19 ns), which lies inside both windows: 0.09 ns of write hold
here, and 0.68 ns of read hold and 0.87 ns of write hold in the interface
budget.

Between the two clocks there is one kind of path in each direction, and
the phase sets its length. From the capture registers into ``sdram_clk``
it is T - phase (5.31 ns), and from the controller into the DQ output
registers T/2 + phase (5.94 ns). Each is one route without logic.

Bank address
~~~~~~~~~~~~

The left SDRAM's BA1 is on pin AD3, whose special bottom I/O tile has no
IOLOGIC fuses in the Trellis database, so ecppack cannot write its pad
register. Its register is kept in the fabric on both sides, and its
clock-to-pad includes fabric routing that the table above does not bound.
We therefore give BA a two-clock path to the SDRAM instead of one:

* The controller loads BA only in its idle state (``S_IDLE``), from the
  registered choice of the next burst. BA is therefore set at the latest
  in the clock in which a burst is taken, one clock ahead of its ACTIVE.
* BA then holds through the burst's READ or WRITE commands and its
  PRECHARGE. It can change again in the clock after that PRECHARGE, while
  the command is a NOP.
* The mode register is set before the first burst, while BA still holds
  its reset value of zero. PRECHARGE ALL and REFRESH do not sample BA.

A command that samples BA (ACTIVE, READ, WRITE, PRECHARGE or MODE) thus
always finds BA unchanged since the clock before it. This costs no
bandwidth, because the clock between the choice of a burst and its ACTIVE
was already there, and the burst shapes and periods of the controller
section are unchanged. The SDRAM testbench gives the same figures with
and without it.

.. list-table:: BA1 at the SDRAM, from a fabric register
   :header-rows: 1

   * - Item
     - Value
   * - setup available, T + T/2
     - 11.25 ns
   * - board skew (A)
     - 0.30 ns
   * - largest BA1 clock-to-pad beyond that of ``sd_clk`` for the setup
       margin, 11.25 - 0.30 - tIS 1.5
     - 9.45 ns
   * - hold margin with BA1 no faster than an I/O register (A),
       3.75 - 1.00 - 0.30 - tIH 0.8
     - 1.65 ns

BA1 changes on the clock edge at which the last command that sampled it
leaves its I/O register, so its hold is that of the table above. Whether
the routed net and the output buffer of BA1 stay within 9.45 ns has not
been checked, because nextpnr gives no clock-to-pad figures. The longest
single net of the full-chip runs so far took 6.7 ns.

Timing exception: this is a multicycle path inside ``sdram_clk``, so it
rests on a check rather than on the timing report. ``sdram_io`` contains
a simulation check (outside synthesis) that stops the simulation when BA
at the pad registers differs from its value one clock earlier while the
registered command samples it. It runs in every simulation of the RTL.
BA0 keeps its I/O register and follows the same rule.

Results
-------

.. list-table:: One side, out of context at 120 MHz core and 177.78 MHz SDRAM clock, seeds 1 and 2
   :header-rows: 1

   * - Figure
     - Value
     - Plan
   * - LUT4 (logic, carry and distributed RAM)
     - 2,459
     - about 2,000
   * - flip-flops
     - 1,686
     -
   * - flip-flops with a reset
     - 849
     -
   * - EBR
     - 4
     - 4
   * - core clock
     - 141.6 and 147.1 MHz
     - 120 MHz
   * - ``sdram_clk``
     - 191.9 and 184.7 MHz
     - 177.78 MHz

The LUT figure is the LUT4 count of ``flow/ooc_sdram.sh`` plus two per
CCU2C and six per distributed RAM cell. Every seed meets both clocks.
Taking the resets off the data registers moved the LUT figure by 3 and the
clocks by less than 6 MHz. Seed 3 was not run again.

The worst ``sdram_clk`` path on both seeds runs from the registered choice
through the selection of the operation's words left into ``burst_left``,
with 1.65 ns of logic and 3.6 to 3.8 ns of routing. Before the change it
was the block RAM's clock-to-output into a write beat register, with no
logic between them, so about 190 MHz is the ceiling of this structure. The
burst registers and BA are loaded in every idle clock from the registered
choice, and only the move out of idle waits for the full test of that
choice, which keeps that test off their enables. The LUT figure still
misses the plan's estimate. The eight crossings take about 1,000 of it,
with their pointer logic and their distributed RAM, and the figure counts
each distributed RAM cell as six LUTs. The run record in
``runs/ooc-sdram`` gives the figures and causes.

Verification
------------

``tests/sdram/run.sh`` builds the bring-up testbench with Verilator and the
testbench's SDRAM model, which checks every device timing figure. It
covers slots of every length on both ports at once, a whole block of full
slots and the last slot of each region, a packet longer than a slot,
reads back with random
``rrd_ready``, reads of slots whose writes have just started, reads of
unwritten slots, a full load, lone reads under load (at most 528 ns to
the first header beat), an SDRAM reset in mid-traffic, and a core reset
with a request held through its release.

With the hazard check removed from the controller, with the pool's hazard
search skipping one kept slot, or with slots placed 256 words apart, the
testbench fails.

The bank check of ``sdram_io`` runs in every simulation of the RTL, this
testbench included. ``tests/sdram/bank_lead.sh``, which ``run.sh`` calls,
builds the testbench once more with a copy of the controller that loads BA
with the ACTIVE instead of a clock ahead, and passes only if the check
stops that simulation. It does so at the first calibration ACTIVE, where
BA goes from 0 to 2.

It does not cover ``sdram_clk_shift`` phases other than 105 degrees, a
calibration that fails, or a packet without ``eop``. A command load that
meets a burst's address write-back in one clock, and a port cleared with
a READ in flight, each have a case of their own, and each case was seen to
fail on a planted fault.
The pads were placed in context with a throwaway wrapper, as the run
record describes, and are otherwise only placed in the full-chip run.
