Host link
=========

``host_link`` joins the slice to the host controller over two
source-synchronous LVDS sides. The left side serves ports 0 and 1 and the
right side ports 2 and 3. Each side has five data lanes and a clock pair in
each direction, runs in its own 150 MHz link clock and crosses into the 90
MHz core through ``cdc_fifo``. The two sides share nothing, so a side that
is down, retraining or without a clock never stalls the other.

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
   * - ``link_rx_frame``
     - link
     - column classes, frame CRC check, packing into 64-bit words
   * - ``link_tx_frame``
     - link
     - training, idle and align columns, frames with CRC
   * - ``link_side``
     - link, core
     - one side with its four crossing FIFOs, the CRC network that both framers share, three 8b/10b decoders, three encoders and the column queue
   * - ``link_core_rx``
     - core
     - frame parsing toward the ports, payload match and sum
   * - ``link_staging`` (one per port)
     - core
     - 8 KB payload ring, grant descriptor ring, stream toward the frame builder
   * - ``link_core_tx``
     - core
     - grants, events and received frames toward the host, received-frame credit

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
domain and, through the joint reset of ``cdc_fifo``, clears its four FIFOs.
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
cycle before and registered, so the choice is not in front of the
decoder. The deskew does not care that a lane's symbol comes a cycle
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
in the cycle after, and the column leaves the queue then. The codes wait
in a register for the next load, so the gearbox never sees an encoder.
The encoders read a registered copy of the queue's head, which holds
still during a load, so the LUT RAM's read stays off their path.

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
observation.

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

Both framers of a side step their CRC through one five-byte network in
``link_side``. A free-running tick gives the transmit framer the network's
input registers on low tick and the receive framer on high tick, and each
framer loads the step into its CRC register in the following cycle. The
deskew therefore lets a column leave only on high tick, which is one column
every two cycles and still beats the 0.4 per cycle that the lanes deliver.
The input registers keep the long wires between the two framers and the
network out of the CRC loop. Each CRC bit is one reduction XOR over a
constant mask of the 72 input bits, derived from the bit-serial
definition, because the bit-serial form itself synthesized to chains ten
LUTs deep.

*Receive.* A column passes three registers. The first is the deskew output.
The second holds the column's class (idle, align, start, end, train 1, train
2, data or bad) and, from the frame state that settled after the previous
column, everything the data step needs: whether this is a data column of the
frame, whether it completes a word, whether it is the last column, whether
the length is too long, and the word being filled with the column's bytes
already turned into place. The third stage steps the frame state, offers the
CRC input and moves the words on. A frame runs from its start column over
its data columns, and align columns are skipped wherever they fall. The body
length in the first data column gives the number of data columns, ceil((20 +
L) / 5), and a count of bytes still to come marks the last column one column
ahead. The CRC register runs over every data byte, CRC and pad included, and
must end at the 802.3 residue 0xDEBB20E3 advanced by the p zero pad bytes.
Five constants cover p = 0 to 4, so no partial-column CRC step is needed.
The bytes are turned into place and packed into 64-bit words with the first
byte in bits 7:0. Whether a column loads the word being filled, clears it
or completes an output word is also decided at the class stage, and each
decision is registered in one copy per half word and one for the output
word. The third stage then drives each group of word registers from one
register of its own. The last word of a frame, with ``eop`` and a bad
flag, leaves three cycles after the last column, because the CRC register
takes the step of that column a cycle after it and the compare with the
residue is registered in the cycle after that. A frame cut short by a fault is closed by an extra word with
``eop`` and bad set.

*Transmit.* The framer takes two link cycles per column, which still beats
the 2.5 cycles that the gearbox needs. To avoid a partial-column CRC step
the CRC register starts at the 802.3 initial value wound back by z zero
bytes, with z = (5 - (16 + L) mod 5) mod 5. Each column then feeds five
bytes, the last z of the previous column and the first 5 - z of this one,
and the CRC of the header and body is complete exactly on the column that
holds the last body byte. The core works out z for each received frame and
sends it with the frame's length, because a mod-5 in the link clock was its
critical path. A record frame has no body and always has z = 4.

The framer runs a fixed two-cycle schedule, and a column goes through
five steps:

#. On low tick the column is chosen (align, training, idle, start, data
   or end) from state that settled in the cycle before. The flags on the
   counts (align due, body words left, CRC bytes left, last data column)
   are registered when the counts change, from the counts before the
   change, so no compare sits in front of the choice. The choice is
   registered as a few action bits, and the byte select, the lane codes
   and the head of the body FIFO are registered in the same cycle.
#. On high tick the action bits load the frame state, the byte window and
   the staged column, and pop the crossing FIFOs.
#. On the next low tick the CRC input is formed from the staged column and
   offered to the network.
#. The CRC register loads the step.
#. The lanes are filled from the codes and the column is pushed into the
   column queue in front of the encoders.

Only the action registers see the choice logic, so the wide registers of
the framer are loaded from registers and never from the decode of the
training state or the queue count. The action is kept in several copies,
one per 16 bits of each window word and one for the rest of the framer,
and synthesis is told to keep them apart. The training state reaches each
framer through its own registered copy in ``link_side``.

A column is pushed four cycles after it was chosen, so two more columns can
be in flight when the framer reads the queue count. It chooses only while
the queue holds three columns or fewer, so at most seven of its eight
entries are ever used, the column being encoded included. The queue sits in
LUT RAM, whose asynchronous read port needs no multiplexer, and a column
leaves it when its second half is encoded. An align column goes out every
100 columns, also inside frames, and also whenever the body FIFO is empty
in the middle of a frame.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Cell
     - Width x depth
     - Memory
   * - received frame words, link to core
     - ``cdc_fifo``
     - 67 x 512
     - 2 EBR
   * - control records (grants, events), core to link
     - ``cdc_fifo``
     - 79 x 16
     - LUT RAM
   * - received-frame port, length and CRC lead, core to link
     - ``cdc_fifo``
     - 15 x 16
     - LUT RAM
   * - received-frame body words, core to link
     - ``cdc_fifo``
     - 64 x 512
     - 2 EBR
   * - ``up``, three event toggles, heartbeat, core reset
     - ``sync_bit``
     - 1
     - flops

The block RAM of the received-word FIFO is slow to its output (4.26 ns), so
``link_core_rx`` first takes the head into a two-entry buffer that reads
whenever it has room. Control records have their own FIFO so that a grant
never waits behind the bytes of a received frame in the crossing. The framer
starts a received frame only when its length entry has arrived, which the
core writes a cycle after the last body word, so the body is already in its
FIFO. A received frame that meets a full receive FIFO in the link clock
takes the side down, because the core drains that FIFO at 5.76 Gb/s against
2.4 Gb/s.

Staging
-------

Each port keeps its payload in a ring of 1,024 words of 64 bits (four
EBRs) and its grants in a ring of 512 descriptors of 67 bits (two EBRs),
each a grant and its packet's size in words, worked out once when the
grant is taken.
A packet takes a sum word and ceil(len / 8) payload words of the payload
ring. ``grant_ready`` is low when the side is down, in the cycle after a
grant was accepted (its size is added to the used count then), and when
fewer than 129 words are free. Asking for room for the largest packet
keeps the grant's length out of the ready path and means that 7 maximum
packets fit and the grant of an eighth waits. The descriptor ring never
fills, because at most 448 packets of one byte fit in the payload ring.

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
then ``hev`` (the two ports in turn). Received frames go through their own
FIFO and the framer serves control records first at every frame boundary,
so a grant waits at most for the frame already on the lanes.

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
     - decode error or deskew fault on the left, right side
   * - 6, 7
     - bad frame (CRC, length, column order) or full receive FIFO, left, right
   * - 8, 9
     - training started over after a failed sweep or deskew, left, right
   * - 10, 11
     - frame from the host refused (unknown type, other side's port, bad payload length or no matching grant), left, right
   * - 12, 13
     - received frame dropped (no credit, port link down or side down), left, right
   * - 14, 15
     - event for the host dropped (side down, or a second ``PAYLOAD_ERROR`` while one waits), left, right

Pulses 4 to 9 come from the link clock through toggle synchronizers, so two
of the same kind closer than about three core cycles count once.

Resources and timing
--------------------

The figures are from the per-unit synthesis of the build flow
(``make build/synth/host_link.unit.json``, wide LUTs off), counting a CCU2C
as two LUTs, and from place and route out of context
(``runs/ooc-link/README.md``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Before the area rework
     - Now
   * - LUT4 plus two per CCU2C
     - about 4,500
     - 14,221 (12,129 LUT4, 1,046 CCU2C)
     - 11,662 (10,016 LUT4, 823 CCU2C), not met
   * - flip-flops
     -
     - 9,038
     - 8,508
   * - EBR
     - 24
     - 32
     - 32 (24 staging, 8 crossings)
   * - LUT RAM (DPR16X4)
     -
     - 46
     - 100
   * - core clock, out of context
     - 120 MHz
     - 123.9 to 135.7 MHz
     - 120.6 to 138.7 MHz on three seeds
   * - link clocks, out of context
     - 200 MHz
     - 140.1 to 168.1 MHz
     - 154.7 to 169.4 MHz on three seeds (not met)

We take eight EBRs more than the plan, two per port for the grant
descriptors. They removed the hold register, the output queue and most of
the pointer arithmetic of an earlier staging, about 300 LUTs per port, and
took the staging RAM off the core clock's critical path.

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
   * - staging
     - 4
     - 369
     - 340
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
of traffic. The next steps we see are to build the frame headers toward
the host in the core and to use the block RAM's output register in the
body FIFO.

Known weaknesses
----------------

* The LUT count is about 2.6 times the plan's budget, and the 100 LUT RAM
  cells take about 600 LUT sites on top.
* The link clocks reach 154.7 to 169.4 MHz out of context, short of the
  200 MHz target. The remaining paths are the body FIFO's block RAM
  output, whose 4.26 ns clock-to-output alone limits the clock to about
  165 MHz unless the RAM's output register is used, and the receive
  framer's column class.
* The core clock reached 120.6 MHz on seed 1, against 127.6 MHz before the
  area rework, on a path (``side_up`` through the record choice into the
  record FIFO's write count) that the rework did not change.
* Each received symbol reaches the deskew one cycle later than before the
  area rework, for the two-step cut, and one more when the other lane of
  its pair takes a symbol in the same cycle. The added latency is under
  15 ns.
* Staging holds 7 packets of 1,024 bytes, and a grant asks for room for
  the largest packet whatever its own length.
* ``new_avail`` falls only when the builder takes the first beat of the last
  staged packet. A scheduler that commits a second new packet before that
  beat is taken can commit one that is not staged.
* The bring-up testbench wraps the payload ring but not the descriptor
  ring, and no payload in it commits while a re-sent grant is still
  waiting to go out.
* The RD+ and RD- forms of every symbol were checked exhaustively, but the
  eye sweep, DELAYF timing and DDR gearing were only simulated with the
  behavioural cell models, in which the eye is almost the whole unit
  interval.
* Nothing in the link clock was timed with the real I/O cells, because
  nextpnr refuses DELAYF out of context.
