Host link
=========

``host_link`` joins the slice to the host controller over two
source-synchronous LVDS sides. The left side serves ports 0 and 1 and the
right side ports 2 and 3. Each side has five data lanes and a clock pair in
each direction, runs in its own 150 MHz link clock and crosses into the 90
MHz core through ``cdc_fifo``. The link clock keeps the lanes, training and
the choice of each column, and the framing, CRC and packing run in the
core. The two sides share nothing, so a side that is down, retraining or
without a clock never stalls the other.

The rules seen at the pins, including every rule that the host must
follow, are in the interface specification, section "Host link". This note
gives the micro-architecture.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``link_clocking``
     - pin, core
     - ECLKSYNCB, CLKDIVF, start-up sequence, clock watch, link-domain reset
   * - ``link_lane_rx`` (5 per side)
     - link
     - DELAYF, IDDRX2F, 4:10 gearbox, comma alignment by bit slip, running disparity
   * - ``link_lane_tx`` (5 per side)
     - link
     - 10:4 gearbox, ODDRX2F
   * - ``link_train``
     - link
     - DELAYF eye sweep and centring, deskew start, train 2 handshake
   * - ``link_deskew``
     - link
     - four-deep lane FIFOs in LUT RAM, lined up on align columns, popped on high tick
   * - ``link_rx_filter``
     - link
     - column classes, in-frame bit, training columns seen, frame columns into the crossing
   * - ``link_tx_mux``
     - link
     - training, idle and align columns around the frame columns from the crossing
   * - ``link_rx_frame``
     - core
     - frame state, CRC check, packing into 64-bit words
   * - ``link_tx_frame``
     - core
     - headers, body bytes and CRC of frames toward the host, one column per cycle
   * - ``link_rx_buffer``
     - core
     - word buffer and the two ports' command queues in one block RAM
   * - ``link_fifo``
     - core
     - body buffer and length FIFO, on ``ram_sdp``
   * - ``link_side``
     - link, core
     - one side with its two crossing FIFOs, three 8b/10b decoders and three encoders
   * - ``link_core_rx``
     - core
     - frame parsing toward the ports, payload match and sum
   * - ``link_staging`` (one per port)
     - core
     - 8 KB payload ring, grant descriptor ring, stream toward the frame builder, staging credit return
   * - ``link_core_tx``
     - core
     - grants, command credit, events in grant order and received frames toward the host, received-frame credit

Clocking and resets
-------------------

The host's forwarded 300 MHz clock enters on the side's PCLK pin and drives
ECLKSYNCB, whose output is the edge clock of the side's IDDRX2F and ODDRX2F
cells. CLKDIVF divides it by two into the link clock. The slice's transmit
half runs from the same edge clock, so each side has exactly one link
domain. The forwarded transmit clock is an ODDRX2F with the fixed pattern
0101, which puts its edges on the data transitions.

A small sequencer in the core clock starts each side. It is reset by
``arst_n`` alone, so a core reset does not restart the clocks.

#. Hold: ECLKSYNCB stopped, CLKDIVF and the DDR cells in reset, 16 cycles.
#. Release the resets with the edge clock still stopped, 16 cycles.
#. Start the edge clock and wait for four heartbeat edges within 512 cycles.
   Without them the sequence starts over.
#. Run, with the link-domain reset released through three flops of the
   link clock.

We stop the edge clock while the divider leaves reset so that SCLK and ECLK
start in a fixed phase. The heartbeat is a counter bit in the link clock
that toggles every eight cycles. The core clock watches it, because a
stopped forwarded clock has no edge of its own to act on. No edge for 64
core cycles (0.7 us) puts the side back into Hold, which resets its link
domain and, through the joint reset of ``cdc_fifo``, clears its two crossings.
A core reset is carried into the link clock and restarts training, so the
host sees train 1 and knows that the slice lost its state.

``sublink_up`` is the link-domain ``up`` through a two-flop synchronizer,
and it is forced low while the sequencer is not running.

Lanes
-----

Each receive lane goes pin, DELAYF, IDDRX2F (four bits per link clock, Q0
oldest) and a gearbox that keeps the newest 13 bits and the count of bits
not yet used. A symbol leaves whenever ten bits are ready, which is two
link cycles in five. The count runs from 0 to 9, and its next value, the
symbol strobe and the window slice are a written-out table of the count
and the slip, because the adder and compare in their place were the
longest path of the link clock. The symbol is cut from the window in two
registered steps, two bits and then one, which costs fewer LUTs than a
four-way select and adds a cycle of latency. During training the aligner
drops one bit whenever four symbols pass without a comma, and alignment is
frozen from the deskew on. A slip that meets an empty count is held for a
cycle, because the cut's extra cycle would otherwise put every slip on an
empty count and no lane would align.

A side has three decoders, in ``link_side``. Lanes 0 and 1 share one,
lanes 2 and 3 share another and lane 4 has its own. A lane takes a symbol
at most every second cycle, because after a take at most three bits are
left and a new one needs six. When both lanes of a pair take a symbol in
the same cycle, the second is decoded in the next cycle, which is always
free. Its raw symbol holds for that cycle, and the lane keeps its own
running disparity. The pair's symbol is chosen from the lanes' cuts in the
cycle before, and the half of the decoder that needs only the code is
registered with the choice. The half that applies the running disparity
follows in the next cycle, so each half is about three LUT levels. The deskew does not care that a lane's symbol comes a cycle
late.

The decoder takes each 6-bit and 4-bit sub-block on its own and checks
the disparity that each one needs, the P7/A7 choice and the K28 and Kx.7
forms. An unbalanced sub-block sets the running disparity, so a lane that
starts with the wrong disparity recovers on its first unbalanced symbol.
The 6-bit sub-block is decoded from a written-out table of its 48 valid
codes. The decoder was checked against a separately typed clause 36 table
on all 2,048 symbol and disparity pairs (``tests/link/check_code.sh``).

The deskew pops the lane FIFOs only on high tick. Its pop rules use lane
flags (not empty, head is an align symbol, overflow) registered in the
cycle before, because a write in between can only make a lane fuller.

The transmit lanes share one gearbox schedule. A column is loaded when
fewer than four bits are left, which happens with zero or two bits left, and
four bits go to the ODDRX2F every cycle. Loads are therefore two or three
cycles apart. Three encoders in ``link_side`` prepare the next column
ahead of its load, lanes 0 to 2 in the cycle of a load and lanes 3 and 4
in the cycle after, and ``link_tx_mux`` loads the column after it at the
end of that cycle. The codes wait in a register for the next load, so the
gearbox never sees an encoder, and the encoders read only the mux's
``col_send`` register.

Training
--------

``link_train`` sweeps all 128 DELAYF taps of the five lanes together. At
each tap it waits 160 link cycles for the aligner, then watches 200 cycles.
A tap is good for a lane when no decode error and no slip was seen and at
least 16 commas arrived. Each lane keeps its longest run of good taps, all
taps are loaded back to zero, and each lane moves up to the middle of its
run. MOVE is high for two cycles and DELAYF acts on its falling edge, with
DIRECTION held at 0 (more delay).

The run, best run and their starts of the five lanes sit in a ring of
registers that turns one lane per cycle, so one incrementer and one set
of compares serve all five. The verdicts are registered in the first of
six record cycles and shift along with the ring in the other five. After
the sweep one more turn writes each lane's centre into its run start and
checks the eye widths. Each centring step turns the ring once more to
find the lanes that move, then pulses MOVE. The ring and the per-lane
observation registers have no reset, because the ring is cleared by a
full turn in the load state and the counts are cleared before each
observation. Whether the timer is zero or below 8 and whether the tap is
the last are flags set together with the timer and the tap, and the fault
inputs are registered, so no wide compare sits in front of the state and
timer loads.

A lane whose longest run is below 8 taps (200 ps) fails the sweep. After the
move the lanes are watched once more, then the deskew gets 1,024 cycles to
find an align column on all five lanes at once.

.. list-table::
   :header-rows: 1

   * - Step
     - Link cycles
     - Time
   * - sweep, 128 x (161 + 201 + 6 + 4)
     - 47,616
     - 317 us
   * - centring and final check
     - 1,530
     - 10 us
   * - deskew
     - up to 1,024
     - up to 7 us

A side is therefore up about 0.33 ms after the host starts sending train 1,
and the testbench sees it at 330 us from reset. With 25 ps taps the sweep
covers 3.2 ns, almost two unit intervals of 1.67 ns, so every lane has at
least one whole eye in range.

While aligned and not yet up the side sends train 2, for at least 64 link
cycles, and then goes up on a train 2 column, on two idle columns in a row
or on a start column. Without that minimum a host that was already aligned
and sending train 2 could see the slice go straight from train 1 to idle,
and would then wait for train 2 for ever. The bring-up testbench meets this
case whenever the host aligns first. A decode error, a deskew fault, a bad
frame or a full receive FIFO takes it back to the start of the sweep. Train
1 from the host while up takes it back to aligned only, because the slice's
own receiver is still good.

Framing
-------

The link clock keeps only what the lanes and training need. Framing, the
frame CRC and the packing into 64-bit words run in the core clock, and
each side's two clocks exchange frame columns through two crossing FIFOs
of 16 entries. An entry is one column, its kind (START, DATA, END or CUT)
and its five bytes, byte k from lane k. Idle, align and training columns
never cross.

A side moves 60 M columns/s each way (five lanes of 600 Mb/s, 8 bits in
10), which is 0.4 columns per link cycle. The deskew lets a column leave
only on high tick, so a burst is at most 0.5 per link cycle (75 M/s). Each
core framer takes or gives one column per core cycle (90 M/s), 1.5 times
the line rate and 1.2 times the burst. A framer on two cycles per column
would reach only 45 M/s, so every loop of the core framers is one CRC step
or one small count.

*Receive, link clock.* ``link_rx_filter`` classes each deskewed column in
one registered step (idle, align, start, end, train 1, train 2, data or
bad) and keeps an in-frame bit, set by a start and cleared by an end.
Inside a frame it writes data and end columns into the crossing and skips
align columns. Outside a frame it writes only the start, and raises
``seen_train1``, ``seen_train2`` and ``seen_far_up`` for ``link_train``.
The in-frame bit keeps a body column of D10.2 or D5.2 bytes from being
taken as training. A column with a decode error, a mix of K and data
symbols, K symbols that differ or an unknown K is a column fault. An idle or start inside a frame, or an end or
data column outside one, is an order fault. Either fault inside a frame
writes a CUT and clears the bit. Every fall of ``aligned`` writes a CUT as
well, in a frame or not, because the core framer waits for one after a
fault of its own.

*Receive, core clock.* ``link_rx_frame`` reads the crossing in every cycle
in which it holds an entry and never stalls it. A column passes these
registers:

#. The crossing's output. The frame state steps here. The body length in
   the first data column gives ceil((20 + L) / 5) data columns, a count of
   the bytes still to come marks the last column one column ahead, and
   the fill of the word being packed steps by five.
#. The CRC register takes the column's step, and the five bytes are turned
   by the fill into their places in a 64-bit word.
#. The word being filled takes the turned bytes, and a completed word
   goes to the word buffer. After the last column the compare of the CRC
   register with the residue is registered here.
#. The last word leaves with ``eop`` and its bad flag.

The CRC register runs over every data byte, CRC and pad included, and must
end at the 802.3 residue 0xDEBB20E3 advanced by the p zero pad bytes. Five
constants cover p = 0 to 4, so no partial-column CRC step is needed. Each
CRC bit is one reduction XOR over a constant mask of the 72 input bits,
derived from the bit-serial definition. A bit takes up to 39 of the 72,
which is three to four LUT levels. The words, ``{bad, eop, sop, data}``
with the first byte in bits 7:0, are the same as before the framer moved,
so ``link_core_rx`` reads them unchanged from the word buffer.

.. list-table::
   :header-rows: 1

   * - Case
     - Found
     - Action
   * - CUT inside a frame
     - step 1
     - an extra word closes the frame with ``eop`` and bad set
   * - body length above 2,047, an end before the last column, a data
       column after it, a start inside a frame
     - step 1
     - fault, the frame is closed, columns are dropped until a CUT
   * - CRC mismatch
     - step 3
     - the last word is bad, fault, columns are dropped until a CUT
   * - word buffer full
     - step 3
     - the word is lost, the frame is closed once there is room, fault,
       columns are dropped until a CUT

A fault of the core framer toggles a bit that ``sync_bit`` brings into the
link clock, where it is a frame fault of ``link_train``. The side then goes
to the start of the sweep, ``aligned`` falls and the filter writes a CUT.
Until that CUT the framer drops every column, so frames that the host
sent right behind a bad one are never taken, whatever the phase of the two
clocks. A bad CRC reaches ``link_train`` 14 to 16 link cycles after the
filter wrote the frame's END into the crossing (testbench, seven cases):
about four core cycles through the crossing, three to the registered
compare and one for the toggle, then two link cycles of synchronizer and
the registered fault input of ``link_train``. The CUT follows about three
link cycles later. A frame of the host takes at least six columns (100
ns), so a frame right behind a bad one is mostly either in the core
framer when the verdict comes, and is closed then, or still on the lanes
when the CUT comes. The discard covers the frames that fall between. A CRC
verdict comes three cycles after the frame's last column. If a CUT has
already arrived by then, the side went down for a reason of its own and
no other CUT will follow before it trains again, so the framer does not
wait for one.

*Transmit, core clock.* ``link_tx_frame`` takes control records through a
one-entry hold, the port, length and CRC lead of each received frame
through a 16-entry length FIFO, and body words through a body buffer of
512 words. It serves control records first at every frame boundary. A
received frame starts only when its length entry is in, and
``link_core_tx`` writes that entry after the last body word, so the body is
always there.

To avoid a partial-column CRC step the CRC register starts at the 802.3
initial value wound back by z zero bytes, with z = (5 - (16 + L) mod 5)
mod 5. Each column then feeds five bytes, the last z of the previous column
and the first 5 - z of this one, and the CRC of the header and body is
complete exactly on the column that holds the last body byte.
``link_core_tx`` works out z for each received frame, and a record frame
always has z = 4. A column passes three registers:

#. The framer chooses START, the next DATA column or END. The five bytes
   are selected from a 128-bit window by a shifter of four, two and one
   bytes, the window moves on by a word from the body buffer when the
   offset passes eight, and each lane is marked data, CRC byte 0 to 3 or
   pad from the bytes still to go before the CRC. The CRC input is formed
   from this column and the last four bytes of the previous one.
#. The CRC register takes the step while the column moves to the output
   register.
#. The CRC lanes are filled from the CRC register and the column is
   written into the crossing.

The writer sees the crossing's level a cycle late, with up to four columns
on their way, so it stops at a level of 12.

*Transmit, link clock.* ``link_tx_mux`` chooses each column from the
crossing's head: training while the side is not up, an align column every
100 columns and whenever the crossing is empty inside a frame, idle when
it is empty outside one, and otherwise the head. It keeps its own in-frame
bit and starts a frame only at a START entry. The choice is registered in
every cycle and used in the cycle after a load, when the encoders have
finished with ``col_send``.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Cell
     - Width x depth
     - Memory
   * - frame columns from the host, link to core
     - ``cdc_fifo``
     - 42 x 16
     - LUT RAM (11 DPR16X4)
   * - frame columns toward the host, core to link
     - ``cdc_fifo``
     - 42 x 16
     - LUT RAM (11 DPR16X4)
   * - ``up``, three event toggles, heartbeat, core reset
     - ``sync_bit``
     - 1
     - flops
   * - frame-fault toggle of the receive framer, core to link
     - ``sync_bit``
     - 1
     - flops

Behind the crossings the core keeps these buffers per side:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Width x depth
     - Memory
   * - received words toward ``link_core_rx``, and the command queue of
       each port
     - 67 x 256, and 49 x 128 per port
     - 2 EBR, shared
   * - body words of received frames toward the host
     - 64 x 512
     - 2 EBR
   * - port, body length and CRC lead of each received frame
     - 15 x 16
     - LUT RAM (4 DPR16X4)
   * - control record toward the host
     - 79 x 1
     - flops

The depths follow from the rates under Framing:

* Receive crossing. A write reaches the core's reader after one link
  register, two synchronizer flops and the binary register, about four
  core cycles (44 ns). In that time and one more link cycle the filter
  writes at most 0.5 x 51 / 6.67, about 4 entries, so about 5 are held
  while the core reads in every cycle. 16 is the native depth of a
  DPR16X4. A full crossing is still a frame fault, and the testbench
  asserts that it never happens.
* Transmit crossing. The writer stops at a level of 12, so the crossing
  never holds more than 16. A pop reaches the writer after about five core
  cycles (55 ns, 3.3 columns drained), and the writer refills at one column
  per core cycle against 0.67 drained, so the crossing stays close to the
  stop level during a frame. An empty crossing inside a frame sends an align
  column, which the interface allows. The testbench counts these and
  sees none at full rate both ways.
* Length FIFO. ``link_core_tx`` checks ``rxf_ready`` when it picks a frame
  and pushes the frame's entry two cycles after its last word, and it may
  pick the next frame in between. Ready is therefore a level of 14 or
  less, so the entry on its way and the one of the frame just picked both
  fit. A one-entry hold here would lose or misalign frames, because
  ``link_queue`` ignores a push when full. The testbench asserts that no
  push meets a full FIFO.
* Word buffer. 256 words are 2 KB, 6.8 us of link traffic at 2.4 Gb/s.
  The parser never waits for the engine (Commands toward the engine). It
  takes a word in every cycle except while it matches a payload to its
  grant and adds up its sum, while the command hold is taken, and in the
  cycle after a command queue borrows the read port. A minimum PAYLOAD
  (three words) costs it about eight cycles and arrives at most every 8.4
  cycles in a burst of the deskew and every 10.5 cycles at line rate, so
  the buffer holds a few words. The traffic bench records a peak of two
  words in its command cases.
* Body buffer. 512 words hold two bodies of the largest received frame
  toward the host (2,047 bytes, 256 words).

A grant waits for the columns of the previous received frame that are
still in the transmit crossing (up to 16, 0.27 us at 60 M columns/s) and
for one received frame that the framer started just before it (310
columns, 5.17 us). The specification's staging budget charges only the
frame, so its first line grows by 0.27 us to 5.44 us. We charge the wait
in the budget, and the writer's stop at 12
bounds it at 16 columns. The testbench takes a grant one core cycle after
a 1,514-byte frame starts behind another and sees its GRANT frame
complete at the host 5.52 us later, against 5.94 us for the budget's
wait, the grant frame (0.10 us) and the link latency (0.40 us).

Commands toward the engine
--------------------------

``link_core_rx`` builds a record of 48 bits and a kind bit for each QP
command and work request and hands it to the queue of its port. The queue
keeps both kinds in one order and offers its head to the engine as
``qpcmd`` or ``wr``. It has 128 places, for which the host holds a credit
(interface, section "Host link"), and the specification's section "Host
commands" shows that the credit does not slow a port at line rate.

The two queues of a side live in the word buffer's block RAM
(``link_rx_buffer``), which has room to spare because the parser never
waits for the engine:

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 255
     - received words toward ``link_core_rx``
   * - 256 to 383
     - command queue of the side's first port (0 or 2)
   * - 384 to 511
     - command queue of its second port (1 or 3)

The RAM has one write port and one read port, and the word buffer and the
queues share them:

* Write. The receive framer never stalls the crossing, so its words
  cannot wait and go first. A record waits in a hold register for a cycle
  without a word. The framer writes at most five words in eight cycles and
  at most three in a row, and records come at least seven cycles apart, so
  the hold is always free in time. The parser still waits at the end of a
  command frame while the hold is taken.
* Read. The word buffer reads ahead in every cycle, so that its output
  register always holds its head. When a port's head register is empty and
  its queue holds a record, the RAM reads that record instead. The word
  buffer then shows no word in the next cycle and reads its head again,
  which costs the parser two cycles at most. A port loads a record at most
  once per engine event.

Each queue counts the records in the hold and the RAM from 0 to 128, and
the count's top bit is the full flag that the parser reads at the end of a
frame. The count rises on the parser's push and falls when a record moves
to the head, so a record in the hold always has its place. A load reads
only records already written, whose write pointer is a register, so the
RAM is never read where it is written. The head loads from the RAM's
output one cycle after the read, and the read is decided from registered
flags only, so no ready of the engine reaches the RAM's address.

A record whose queue is full came without credit. It is dropped, and the
parser pulses its refused flag (Events) and goes on with the next frame.
So one port's commands never hold up the other port's frames, and the
word buffer never fills behind a busy engine. Its own fault for a lost
word stays as it was.

*Credit.* Each port counts the places owed to the host. A record moving
to the head adds one. While the side is down the count is set to the free
places, 128 less the records waiting, so the first ``COMMAND_CREDIT``
after the side comes up returns every free place. Once 16 or more are owed
and the side is up, ``link_core_tx`` takes a ``COMMAND_CREDIT`` record
with the whole count, after grants and payload errors and ahead of the
engines' events, and the count drops by the amount taken. With the host's
credit, the owed places and the records on their way the sum is always
128, so a host that keeps its credit never meets a full queue.

A link reset or a side going down empties the word buffer but not the
queues, because every record in them is a whole frame with a good CRC.
A core reset empties both and clears the owed counts.

Moving the queues out of LUT RAM frees the 104 DPR16X4 cells of four
queues of 32 records. With the flow's synthesis commands on ``host_link``
alone, on the sources before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Queues in LUT RAM
     - Queues in the word buffer RAM, with the credit
   * - LUT4
     - 10,120
     - 10,222
   * - CCU2C
     - 858
     - 886
   * - DPR16X4
     - 306
     - 202
   * - LUT sites (LUT4, two per CCU2C, six per DPR16X4)
     - 13,672
     - 13,206
   * - flip-flops
     - 7,912
     - 8,078
   * - EBR
     - 24
     - 24

The hold, the pointers and counts, the owed places, the head registers
and the selects on the RAM's address and write data add about 100 LUT4,
28 CCU2C and 166 flip-flops, and the unit takes 466 LUT sites fewer.

Resets and a side going down
----------------------------

The crossing FIFOs reset as one unit from either side (``cdc_fifo``). The
core-side buffers follow them:

* A reset of the link clock alone (``rst_n``, a missing forwarded clock or
  a core reset carried over) clears both crossings. When the receive
  crossing leaves reset its ``rd_flushed`` pulse sends the receive framer
  idle, empties the word buffer and reaches ``link_core_rx`` as
  ``rx_flushed``, so a partial frame is dropped at both ends. The side is
  down, so the transmit side empties as below.
* A reset of the core clock resets the framers and buffers and both
  crossings, and is carried into the link clock, where it retrains both
  sides.
* A side that goes down without a reset (a decode error, a bad frame, or
  train 1 while up) keeps its crossings. A fault takes the side back to
  the sweep, ``aligned`` falls and the filter writes a CUT, so the core
  closes a partial frame with a bad word. Train 1 comes only between
  frames and leaves ``aligned`` high. While ``side_up`` is low in the core, the transmit framer writes nothing
  into the crossing, and the record hold, the length FIFO and the body
  buffer are emptied. The mux drops every entry while the side is not up,
  one per column load, so the 16 entries are gone within 48 link cycles,
  before the side can come back up (at least 64 link cycles of train 2).
  Once up again the mux starts only at a START entry.

``record_ready``, ``rxf_ready`` and ``bulk_ready`` are low while the side
is down. The side comes up only after training, which needs both ends of
the crossings out of reset, so no port of ``link_core_tx`` accepts a
transfer while the logic behind it is in reset. The receive framer's own
fault toggle is cleared by a core reset and its synchronizer by a link
reset, which can show the link clock one extra fault right after a reset,
while training is at its start and ignores it.

The core reset reaches the unit's core-clock logic through eight
registered copies in ``host_link``, one per load group:

* the receive half of each side: the read side of the receive crossing,
  the receive framer, the word buffer with both command queues and
  ``link_core_rx``,
* the transmit half of each side: ``link_core_tx``, the event holds, the
  record hold, the length FIFO, the body buffer, the transmit framer and
  the write side of the transmit crossing,
* each port's staging.

Every copy is asserted with the core reset and released one cycle after
it, all in the same cycle. The unit therefore behaves as under a core
reset one cycle longer, and every ready and valid of the unit stays low
for that cycle. Each side's retraining still takes the core reset itself
as data.

Registers that hold only data have no reset. A register goes without one
when it is read only while a reset valid, state or pointer bit says that it
holds a value. This covers the header fields and records of
``link_core_rx``, the heads and stream fields of ``link_staging``, the
column, CRC and word registers of both framers, the record hold's data and
the deskew's output column. Registers whose value reaches a pin, such as
the encoders' codes, keep their reset.

A register that is written in every cycle, or in a state that every reset
passes, also goes without a reset when nothing reads it before that write.
In the link clock these are:

.. list-table::
   :header-rows: 1

   * - Register
     - Why no reset is needed
   * - gearbox window of each receive lane
     - the first cut after a reset comes at a count of 8 and takes only bits
       written since
   * - gearbox bits of each transmit lane
     - the first cycle after a reset loads a code with no bits left over, and
       the nibble toward the ODDRX2F keeps its reset
   * - column classes of the receive filter
     - read only with ``class_valid``
   * - entry of the receive filter, kind and bytes
     - written in every cycle and read by the crossing only with ``push``
   * - lane flags of the deskew
     - taken on every low tick, and the tick is low in the first cycle
   * - second-lane select of each shared decoder
     - read only with the pair's valid
   * - registered choice of the transmit mux
     - the first advance comes in the second cycle after a reset
   * - ring turn, ring operation, registered fault and tap of the training
     - the load state follows every reset and restart, clears the ring with a
       full turn and sets the tap to zero, and the fault is read only once up
       or aligned

In the core clock the read look-ahead of ``link_fifo`` has no reset and no
clear, because it is used only on a pop, which needs ``rd_valid`` and
therefore a cycle in which the look-ahead was written.

The running disparities, the gearbox counts, the deskew pointers and
overflow flag, the training state and timer, the filter's frame bit and
pulses, the encoders' codes, the toggles of the status crossings and every
valid, pointer and count keep their reset.

Staging
-------

Each port keeps its payload in a ring of 1,024 words of 64 bits (four
EBRs) and its grants in a ring of 32 descriptors of 59 bits in LUT RAM
(30 DPR16X4). A descriptor is the grant alone. The packet's size in words
is worked out from its length again at the open and out heads, which
costs two small adders and saves eight bits in every entry.
A packet takes a sum word and ceil(len / 8) payload words of the payload
ring. Staging does not count its room. The port's engine holds the
staging credit (note "Transmit control", Staging credit and host-event
order) and decides a grant only with room for a packet of 1,024 bytes and
a free descriptor, so 7 maximum packets fit and the grant of an eighth is
not made. Staging takes every grant that comes, and ``grant_ready`` is low
only while the side is down or the port is in reset. When the builder
takes the last word of a packet, staging returns the packet's words and
its descriptor on ``stage_free`` and ``stage_free_words`` in the next
cycle. In simulation a grant that would overfill the payload ring or the
descriptor ring stops the run with an error.

The pointers count grants in 8 bits, and bits 4:0 address the ring. They
are wider than the ring needs because the send pointer also orders the
events toward the host (Toward the host).

The depth of the descriptor ring comes from the grant round trip of the
specification's staging budget (18.65 us, with the wait of Crossings and
the time from freed room to the next grant). Short packets are limited by
descriptors and not by words. A minimum frame takes 84 byte times, which
is 0.672 us at 1 Gb/s, so a port sends 27.8 of them in one round trip.
With the frame on the wire and the committed frame, 29.8 grants must be
outstanding for line rate at minimum frames, and the ring holds 32. The
other 2.2 cover about 1.5 us more, so at minimum frames the port keeps
line rate for a host turnaround of up to about 6.5 us, against about
30 us at maximum frames. The budget's line for the own payload frame
(3.52 us) is far longer than a short payload frame, so the real margin is
larger.

.. list-table::
   :header-rows: 1

   * - Pointer
     - Ring
     - Moves when
   * - tail
     - descriptors
     - a grant is accepted
   * - open
     - descriptors
     - a matching payload is complete and good
   * - send
     - descriptors
     - a grant is read for a GRANT frame
   * - sent
     - descriptors
     - follows send while no grant is read or waiting for ``link_core_tx``
   * - out
     - descriptors
     - the builder takes the last word of a packet
   * - write base
     - payload
     - with open, by the committed packet's size
   * - read
     - payload
     - the sum word is read, or the builder takes a word

The descriptor ring has one read port. It serves three registered heads in
a fixed order: the open grant, the next grant toward the host and the tag
of the next packet for the builder. Each head asks again only after its
previous read has returned.

A PAYLOAD is matched against the open head on qp, msg, offset and length.
Its body words are written behind the packet's sum word as they arrive, and
the sum is accumulated over 16-bit big-endian words with bytes past the
length at zero. The sum runs in registered steps, so the packet commits
four cycles after its last word: the sum word is written, open and the
write base move. Only bits 15:0 of the sum word are defined. A bad or short
frame leaves the grant open. A PAYLOAD that does not match is dropped with
a ``PAYLOAD_ERROR`` event. Up to one such event per port waits for the
link, and another one meanwhile is counted only.

The payload RAM's read address runs one word ahead whenever a word is
taken, so its output register always holds the word at the read pointer
and the stream to the builder needs no queue. A packet starts two cycles
after it is committed and its tag is loaded. The sum word goes to
``new_sum`` and the tag to ``new_tag``, both valid from the first beat to
the last. ``new_avail`` is high while a committed packet's first beat has
not been taken.

When a side comes up, send moves back to open, so every open grant goes to
the host again, oldest first. A payload that commits while send equals
open moves send past it, because that grant needs no second GRANT.

Toward the host
---------------

Each cycle ``link_core_tx`` writes at most one control record, taken in
this order: a grant (the two ports in turn), a ``PAYLOAD_ERROR`` of its own,
a ``COMMAND_CREDIT`` (Commands toward the engine), then ``hev`` (the two
ports in turn). Received frames go through their own buffers and the
framer serves control records first at every frame boundary, so a grant waits at most for the rest of one frame in the
transmit crossing and one whole frame (Crossings).

A ``hev`` record comes with the tag that ``tx_control`` gave it, the
count of its port's grants that the engine had decided when the record
left it. Staging keeps ``sent``, which follows the send pointer whenever
no grant is being read or waits for ``link_core_tx``, so every grant before
sent has been handed toward the host. The send pointer also moves past a
grant whose payload commits before it is sent again, which the host had
received before its side went down. The record is reached once sent has
reached its tag, that is while (sent - tag) mod 256 is below 128.

``link_core_tx`` tests each record from the cycle it arrives from the
engine's region, and a flag keeps the verdict until the record is taken.
Its one-record hold raises its registered ready only for a reached record,
or for any record while the side is down. A record taken while the side
is down, or readied then and taken as the side comes back up, is dropped.
The hold therefore passes only records whose grants have gone, and the
merge chooses among them and the grants as before, so a record that waits
for its grants never holds back the other port. A record follows its grant
by about four cycles. After a side comes up, sent steps back with the
open grants as they go out again, which only delays records.

The window of 128 covers the distance between a tag and sent:

* A tag is at most 32 ahead of the oldest grant that staging still holds,
  because the engine's descriptor credit counts every grant decided and not
  yet freed.
* Sent is at or after that oldest grant, except after a side comes up,
  when it steps back to the open grants while payloads that the host
  pushes from its old list can still commit and free up to 32 grants. A
  tag is therefore at most 64 ahead of sent.
* Sent never passes a tag unseen, because every record is tested in every
  cycle from its arrival and a verdict once given stays.

In simulation the hold stops the run when a record that is not reached has
its tag more than 64 ahead of sent.

A received frame is forwarded when the side is up, its port's
``link_down`` is low and the port holds credit. It is otherwise taken and
dropped, which also empties a dead port's queue. Credit adds up to 65,535
and is cleared when the side goes down. Frames longer than the 2,047-byte
body are cut there. The receive path of a gigabit port never delivers one.

While a side is down its ``hev`` records are taken and dropped, its grants
wait, and every grant still open is sent again, oldest first, when the side
comes back up.

Events
------

``link_events`` carries one-cycle pulses in the core clock, counted by the
registers as COUNT 160 + b.

.. list-table::
   :header-rows: 1

   * - Bit
     - Pulse
   * - 0, 1
     - left, right side came up
   * - 2, 3
     - left, right side went down
   * - 4, 5
     - decode error, column fault or deskew fault on the left, right side
   * - 6, 7
     - bad frame (CRC, length, column order), full receive crossing or full word buffer, left, right
   * - 8, 9
     - training started over after a failed sweep or deskew, left, right
   * - 10, 11
     - frame from the host refused (unknown type, other side's port, bad payload length, no matching grant or a full command queue), left, right
   * - 12, 13
     - received frame dropped (no credit, port link down or side down), left, right
   * - 14, 15
     - event for the host dropped (side down, or a second ``PAYLOAD_ERROR`` while one waits), left, right

Pulses 4 to 9 come from the link clock through toggle synchronizers, so two
of the same kind closer than about three core cycles count once. The
receive framer's own faults reach bits 6 and 7 directly in the core clock.

Testbenches
-----------

``tests/link/run.sh`` runs two benches against a behavioural host on both
sides, and each bench plays the engines, so it counts their grants and
tags their host events. ``tb_host_link`` brings the link up and checks the
functions seen at the ports (58 checks), among them:

* the first ``COMMAND_CREDIT`` of each port,
* the 129 words of each maximum packet and the 2 or 3 of each short one
  coming back as staging credit, and none before the builder takes them,
* a ``WR_CREDIT`` offered 0 to 8 cycles ahead of its grant reaching the
  host after the ``GRANT``, a record of one port that waits for its grant
  while the other port's record passes, and records dropped when the side
  goes down, with a record offered as it comes back waiting for its grant.

``tb_link_traffic`` checks the crossings and the framers under load, faults
and resets (96 checks):

* a PAYLOAD whose body holds whole columns of D10.2 and of D5.2,
* seven maximum payloads per port of one side back to back, while port 0
  sends 1,514-byte and port 1 60-byte frames toward the host at line rate,
  with every body checked and no frame dropped,
* a grant taken one core cycle after a 1,514-byte frame starts behind
  another, timed to the host,
* a grant reaching the host link 12 cycles before to 12 cycles after a
  1,514-byte frame of the other port is ready, so that the framer starts
  that frame just before or just after the grant. The ``GRANT`` starts at
  most 185 ns after the grant left the engine unless the framer started
  the received frame first, within 6 cycles of it,
* a push without a grant around a grant and its ``WR_CREDIT``, with the
  credit always after the ``GRANT`` and the ``PAYLOAD_ERROR`` on either side,
* the grant-order model's case (``murphi_grant_window``): 24 open grants on
  each port of a side that goes down, the host pushing one port's payloads
  from its old list as the side comes back, and new grants with credits
  on the credit that those packets free,
* a bad CRC followed by RX_CREDIT and WORK_REQUEST, back to back at three
  clock phases and after one to four idle columns,
* a bad CRC while a frame toward the host is half in the body buffer and
  while one is on the lanes, and train 1 at the start of a frame toward
  the host, with the later frames checked and no RX_FRAME before its
  credit,
* the forwarded clock stopped in a PAYLOAD and in an RX_FRAME,
* a core reset while a frame toward the host is copied, with a grant and
  a frame offered in the first cycle after it and no staging credit coming
  back after it,
* 64 OPENs per port of the left side and then two work requests per QP,
  back to back, against an engine that takes a QP command every 24 core
  cycles and a work request every 14, with every record checked in order
  and the side up throughout,
* one ``COMMAND_CREDIT`` of 128 places per port after the side comes up,
  and every place back, less those still gathering, once the engine has
  taken the commands,
* a host that spends its command credit as soon as it has any on port 0,
  while port 0's engine takes nothing for 80 us, as in a sweep, and
  RX_CREDIT frames with 100-byte bodies fill the rest of the side for
  port 1, with no frame refused, every record in order, every RX_CREDIT
  taken and the side up,
* 200 work requests at once to port 0 without credit against an engine
  that takes nothing, of which the queue keeps 128 and the head one, with
  the rest counted as refused, the side up and the kept records in order
  once the engine runs again.

Throughout, it asserts that the receive crossing never fills, that no
length entry meets a full FIFO, that the transmit crossing never refuses
the framer, that the word buffer loses no word and that no align column
fills a frame for want of columns at full rate. Copies of the design with
one fault each failed it: the one-entry command holds of each port, the
body buffer left full when the side goes down, the writer's stop at 15, a
two-entry length FIFO, the filter without its in-frame bit for training
columns, the mux without both of its drop rules, the receive crossing
read in every second cycle only, command queues of 64 places, the word
buffer showing a borrowed record as a word, the owed places not set while
the side is down, the hold written over a word of the framer, host events
taken without their grant count, and staging without its credit return.
``run.sh`` also runs ``tb_host_link`` with an eighth maximum grant into
held staging and with a tag 100 grants ahead, and fails unless the
overfill check of staging and the window check of ``link_core_tx`` stop
each run.

Resources and timing
--------------------

The figures are from the per-unit synthesis of the build flow (the
commands of ``flow/synth_unit.tcl`` on ``host_link``, wide LUTs off),
counting a CCU2C as two LUTs, and from place and route out of context
(``runs/ooc-link/README.md``). The columns for the descriptors come from
one pair of runs on the same sources apart from ``link_staging``. The last
column is the framing in the core clock, from the same commands on the
sources as they stand and from run 29 of the out-of-context record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Before the area rework
     - Descriptors in EBR
     - Descriptors in LUT RAM
     - Framing in the core
   * - LUT4 plus two per CCU2C
     - about 4,500
     - 14,221 (12,129 LUT4, 1,046 CCU2C)
     - 11,651 (10,011 LUT4, 820 CCU2C)
     - 11,426 (9,794 LUT4, 816 CCU2C)
     - 12,112 (10,476 LUT4, 818 CCU2C), not met
   * - flip-flops
     -
     - 9,038
     - 8,688
     - 8,084
     - 8,123
   * - EBR
     - 24
     - 32
     - 32 (24 staging, 8 crossings)
     - 24 (16 staging, 8 crossings)
     - 24 (16 staging, 8 core buffers)
   * - LUT RAM (DPR16X4)
     -
     - 46
     - 100
     - 220
     - 202
   * - core clock, out of context
     - 120 MHz
     - 123.9 to 135.7 MHz
     - 120.6 to 138.7 MHz on three seeds
     - 129.0 to 140.5 MHz on three seeds
     - 138.1 to 141.6 MHz on three seeds
   * - link clocks, out of context
     - 200 MHz
     - 140.1 to 168.1 MHz
     - 154.7 to 169.4 MHz on three seeds (not met)
     - 153.8 to 177.5 MHz on three seeds (not met)
     - 173.1 to 184.9 MHz on three seeds (not met)

Moving the framing to the core clock shifts logic between the clocks as
below. Each register is counted in its clock, each LUT and carry in the
clock of the first register that it feeds, and each RAM in its write
clock. The figures are for the whole unit from the flow's commands, before
the move on the sources of run 25 and after it on the sources as they
stand. About 280 LUT-equivalents feed only the
DDR cells and are in neither clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - LUT4 plus two per CCU2C, before
     - after
     - flip-flops, before
     - after
     - DPR16X4, before
     - after
     - EBR, before
     - after
   * - each link clock
     - 3,443 to 3,459
     - 1,532 to 1,540
     - 2,090
     - 1,068
     - 27
     - 26
     - 2
     - 0
   * - core clock
     - 4,243
     - 8,760
     - 3,904
     - 5,987
     - 166
     - 150
     - 20
     - 24

Per side the link clock loses about 1,910 LUT-equivalents and 1,020
flip-flops, and the core gains about 2,260 and 1,040. The unit grows by 686
LUT-equivalents, about 343 per side, mostly the second CRC network of each
side, which the two framers shared in the link clock. LUT RAM falls by 9
cells per side: the column queue (12) and the record and length crossings
(24) go, and the two column crossings (22) and the core's 16-entry length
FIFO (4) come. The EBR count stays at 24, which holds only with the
descriptors in LUT RAM.

The grant descriptors moved from two EBRs per port into LUT RAM, which
brings the unit to the 24 EBRs of the plan. The flattened figures above
fall with the change, flip-flops by 604 where the staging itself loses 24,
so we take its cost from a run with the hierarchy kept:

.. list-table::
   :header-rows: 1

   * - Staging of one port
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - EBR
   * - descriptors in EBR
     - 214
     - 63
     - 334
     - 0
     - 6
   * - descriptors in LUT RAM
     - 241
     - 62
     - 328
     - 30
     - 4

Over the four ports that is 108 LUT4 more, 4 CCU2C and 24 flip-flops
less, and 120 DPR16X4 cells, which take about 720 LUT sites at six per
cell, so about 830 LUT sites in all. Out of context,
on seed 1, the packed unit grows by 508 logic cells and 120 RAM write
ports (``TRELLIS_COMB`` 12,451 to 12,959, ``TRELLIS_RAMW`` 100 to 220). The
pointers are six bits wide instead of nine, and the read address
register replaces the RAM's 59-bit output register. The ring itself
stays, because it removed the hold register, the output queue and most
of the pointer arithmetic of an earlier staging, about 300 LUTs per port.

The area rework took out logic that was copied per lane or built from
wide multiplexers. The largest cuts were:

* the column queue in LUT RAM, about 480 LUTs per side,
* three decoders per side instead of five, about 200 per side,
* the eye record as a ring through one set of adders, about 250 per side,
* the deskew FIFOs in LUT RAM, about 170 per side,
* three encoders per side instead of five, about 100 per side.

With the hierarchy kept, the units come to these LUT-equivalents per copy.
The side's own logic now holds its three decoders and three encoders.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Before
     - Now
   * - receive lane
     - 10
     - 155
     - 53
   * - transmit lane
     - 10
     - 72
     - 18
   * - side's own logic
     - 2
     - 915
     - 971
   * - training
     - 2
     - 575
     - 319
   * - deskew
     - 2
     - 268
     - 104
   * - receive framer
     - 2
     - 575
     - 569
   * - transmit framer
     - 2
     - 1,030
     - 978
   * - core receive
     - 2
     - 652
     - 600
   * - core transmit
     - 2
     - 519
     - 519
   * - staging, with its descriptor ring
     - 4
     - 369
     - 365
   * - crossing FIFOs
     - 8
     - 111 on average
     - 111 on average

Each DPR16X4 takes the LUTs of about three slices, so the 54 added hold
about 320 LUT sites that the count above does not show. The rest of the
gap to the budget is in logic that the function needs as it stands. The
transmit framer's byte select, CRC lead and header multiplexers, the
receive framer's word packing and the shared CRC networks are each a few
hundred LUTs per side. Sharing one ``link_core_rx`` between the sides would
save about 550 more, but a work request held back by a busy engine would
then stall the other side's receive FIFO, which can hold only about 14 us
of traffic. Building the frame headers toward the host in the core was
the next step we saw, and it came with the framing (Framing).

The latest rework left the function as it was and took three steps: the
resets of data registers went, the parser builds the command record that
the queues store, and each queue's full flag is the top bit of a count
instead of a pointer difference. The figures below come from the flow's
synthesis commands on ``host_link`` alone and from ``flow/ooc_link.sh`` on
seeds 1 and 2, on the sources before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - LUT4
     - 10,896
     - 10,165
   * - CCU2C
     - 857
     - 858
   * - DPR16X4
     - 306
     - 306
   * - LUT sites (LUT4, two per CCU2C, six per DPR16X4)
     - 14,446
     - 13,717
   * - flip-flops
     - 7,979
     - 7,914
   * - EBR
     - 24
     - 24
   * - largest core reset load
     - 4,495
     - 115
   * - largest link reset load
     - 546
     - 460
   * - core clock, seeds 1 and 2
     - 135.9 and 133.1 MHz
     - 133.3 and 134.6 MHz
   * - left link clock, seeds 1 and 2
     - 188.7 and 174.6 MHz
     - 170.9 and 170.5 MHz
   * - right link clock, seeds 1 and 2
     - 180.2 and 163.5 MHz
     - 178.3 and 175.3 MHz

Most of the saving is in the core receive path. With the hierarchy kept
``link_core_rx`` loses about 110 LUT4 and 57 flip-flops per side, the
receive framer about 100 LUT4 per side, and the four command queues about
170 LUT4 together. The core clock's worst path had been the queue's full
flag through the parser's stall into its input buffer, and is now the
flags of the parser's input word (``eop``, ``bad``) into its decisions.
The link clocks' worst paths after the rework are a lane's cut, the
deskew's column into the filter, the far-side flag of the receive
crossing and the core fault's synchronizer into the training state. Of
these only the deskew's column changed, by losing its reset, so we take
the link clocks' spread over the two seeds as placement noise, but the
left side is slower on both seeds.

The gap to the budget stays. The four CRC networks of the framers take
about 300 LUT4 each, the transmit framer's byte window and CRC lead
another 300 per side, and the LUT RAM cells of the descriptor rings,
deskew and crossings about 1,210 LUT sites.

With the room counted in the engine, each staging loses its used-word
count, its pending flag and its full flag, its four pointers grow to 8
bits and it gains ``sent``, and the event holds move into ``link_core_tx``
with their tag test. With the flow's synthesis commands on ``host_link``
alone the unit goes from 10,120 to 10,038 LUT4, from 858 to 814 CCU2C and
from 7,912 to 7,868 flip-flops, with 306 DPR16X4 and 24 EBRs before and
after. At the top level each port's grant stage holds one grant instead of
two, 59 flip-flops less, and its event stage carries the 8-bit tag. With
the staging credit of ``tx_control`` (note "Transmit control", Resources)
the packed design goes from 64,945 to 64,960 logic cells and from 49,298 to
49,222 flip-flops, with 794 LUT RAM write ports and 160 EBRs before and
after (``make pack`` on the sources before and after).

Known weaknesses
----------------

* The LUT count is about 2.6 times the plan's budget, and the 202 LUT RAM
  cells take about 1,210 LUT sites on top.
* The link clocks reach 170.5 to 178.3 MHz out of context on seeds 1 and
  2, short of the 200 MHz target on every seed. The remaining paths are a lane's cut
  through the pair's choice into the decoder's code half, the training
  state into the ring, the deskew's column into the filter and the write
  room of the receive crossing inside ``cdc_fifo``, 5.4 to 5.8 ns each
  with about 70% in routing.
* The discard of columns after a fault of the core framer is never
  needed in the testbench, which passes without it as well. Its cases
  (a frame behind a bad one after zero to four idle columns, at several
  clock phases) are all caught by the verdict or by the CUT, so no test
  shows that the discard works.
* The transmit mux drops entries while the side is not up and also drops
  any entry but START outside a frame. Either rule alone empties a frame
  cut by the side going down, so the testbench passes with either one
  taken out, and also when the core framer keeps writing while the side
  is down.
* Sent that follows the send pointer while a grant still waits for
  ``link_core_tx`` passes both benches, because the grant reaches the
  merge before the record it would release. Only the grant-order model
  catches it.
* A full command queue drops the record, so no load of the benches fills
  the word buffer, and its lost-word path is not exercised. No check
  fails when received frames go ahead of control records at a frame
  boundary.
* The core clock reached 120.6 MHz on seed 1 after the area rework,
  against 127.6 MHz before it, on a path (``side_up`` through the record
  choice into the record FIFO's write count) that the rework did not
  change. With the descriptors in LUT RAM it reaches 129.0 to 140.5 MHz,
  and its worst path is the record enables of ``link_core_rx``. With the
  framing in the core it reaches 138.1 to 141.6 MHz, and its worst paths
  are ``link_core_rx``, the received-frame handshake of ``link_core_tx``
  and the block RAM outputs of the word and body buffers (4.62 ns
  clock-to-output). A first
  version that kept the RAM's registered output put the descriptor read
  on the core clock's worst path, at 116.4 MHz on seed 2.
* Each received symbol reaches the deskew one cycle later than before the
  area rework, for the two-step cut, and one more when the other lane of
  its pair takes a symbol in the same cycle. The added latency is under
  15 ns.
* Staging holds 7 packets of 1,024 bytes, and a grant asks for room for
  the largest packet whatever its own length.
* Staging holds 32 grants. Line rate at minimum frames rests on the
  arithmetic under Staging and needs a host turnaround of about 6.5 us or
  less. No bench or top-level test runs minimum frames at line rate.
* ``new_avail`` falls only when the builder takes the first beat of the last
  staged packet. A scheduler that commits a second new packet before that
  beat is taken can commit one that is not staged.
* The bring-up testbench fills and wraps the descriptor ring on one port
  only, and no payload in it commits while a re-sent grant is still
  waiting to go out.
* The RD+ and RD- forms of every symbol were checked exhaustively, but the
  eye sweep, DELAYF timing and DDR gearing were only simulated with the
  behavioural cell models, in which the eye is almost the whole unit
  interval.
* Nothing in the link clock was timed with the real I/O cells, because
  nextpnr refuses DELAYF out of context.
