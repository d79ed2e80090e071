Port front end
==============

Each of the four ports has three units: ``port_rx`` takes frames from the
PHY and sorts them, ``frame_builder`` turns committed packets into whole
frames, and ``port_tx_mac`` puts those frames on the RGMII pins. The receive
path runs in its own RXC domain up to a crossing FIFO, the builder runs in
the core clock, and the MAC crosses into ``tx_clk``.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``rgmii_rx``
     - RXC
     - IDDRX1F capture, preamble and SFD, FCS check, in-band status, 8-to-64 packing
   * - ``skid_buffer``, ``rx_parser``
     - core
     - field capture, acknowledgment records, keepalives, frames for the host
   * - ``rx_forward_buffer``
     - core
     - 4 KB buffer toward the host, whole frames only
   * - ``link_monitor``
     - core
     - silence timer and ``link_down``
   * - ``frame_builder``
     - core
     - header templates, checksums, payload alignment, retention copy
   * - ``fcs_append``
     - core
     - 64-bit CRC-32 and FCS insertion
   * - ``resend_buffer``
     - core
     - one retention slot for the resend being rebuilt
   * - ``port_tx_mac``, ``rgmii_tx``
     - core, ``tx_clk``
     - half-word split, crossing FIFO, preamble, gap, ODDRX1F outputs

Receive path
------------

RX_CTL and RXD[3:0] are taken by IDDRX1F on RXC, each through a DELAYG
in its zero-hold setting that delays the data by about the insertion delay
of the RXC global clock (Interface timing, section RGMII receive). Q0 is
the rising-edge half and gives RX_DV and the low nibble, Q1 gives RX_DV
xor RX_ER and the high nibble. A frame starts at an SFD (0xD5) after any
number of 0x55 bytes, and any other byte in the preamble drops the frame
unseen.

The last four bytes are held back in a window, so the CRC runs over the
frame without its FCS and the window holds the FCS when RX_DV falls. A
frame is good when the window equals the complemented CRC, no byte had
RX_ER and it has 64 to 1,522 bytes with the FCS. A longer frame is counted
as too long and dropped, and its bytes past 1,518 are not packed.

Bytes are packed into 64-bit words, first byte in bits 7:0. A full word is
held until the next byte arrives or the frame ends, so the last word of a
frame always carries the end flag and the status. The word goes to the
crossing FIFO from a register.

.. list-table:: Receive FIFO word (72 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - data
   * - 64
     - sop
   * - 65
     - eop
   * - 68:66
     - index of the last valid byte, with eop
   * - 69
     - good, with eop
   * - 70
     - too long, with eop
   * - 71
     - aborted

A data word that finds the FIFO full (or not ready because either side is
in reset) is lost. The rest of that frame is dropped, and an aborted
marker word is written once the FIFO takes a word again, so the core side
discards the part it already has and counts an overrun. A frame that
starts while a marker is still waiting is dropped too. The core side reads
a word every cycle, so in practice the FIFO only fills while the core is
stalled behind an acknowledgment that ``tx_control`` does not take.

In-band status is read whenever RX_CTL is low on both edges. We treat it
as down only when it positively says so: link bit 0 clear, or a speed other
than 1000 Mb/s. The value starts as up after a receive reset, so resetting
the RXC domain alone never takes the link down. A PHY must therefore send
in-band status between frames (RXD = 0xD for link up, 1000 Mb/s, full
duplex).

Classification
--------------

The FIFO's block RAM output is slow, so words reach the parser through a
two-register skid buffer. The parser captures fields as words pass. Word 1 gives the EtherType and
IHL, word 2 the protocol, words 3 and 4 the destination IP and UDP port,
word 5 opcode, flags, QPN high bits, QP index and the top of the
cumulative PSN, word 6 the rest of it and the highest PSN, and words 7 to
11 the 32-byte bitmap, which is copied straight into ``ack.bitmap`` because
the bit order on the wire is the record's order. Each comparison against
``cfg`` is registered as its word passes, and the frame is sorted one cycle
after its last word.

.. list-table::
   :header-rows: 1

   * - Frame
     - Result
   * - bad FCS, RX_ER or shorter than 64 bytes
     - dropped, receive error
   * - longer than 1,522 bytes
     - dropped, too long
   * - ours, opcode 0x02, QPN high matches, at least 90 bytes before the FCS
     - ``ack`` record, acknowledgment (and NAK, ECE) events
   * - ours, opcode 0x02, otherwise
     - dropped, bad acknowledgment
   * - ours, opcode 0x03
     - keepalive event only
   * - anything else that is good
     - forwarded to the host without FCS, or dropped if it does not fit

"Ours" means EtherType 0x0800, IHL 5, protocol 17, destination IP equal to
``PORT_IP`` and UDP destination port equal to ``PORT_UDP``. Where the
specification is silent we decided the following:

* An acknowledgment shorter than 90 bytes before the FCS has no whole
  bitmap and is dropped as a bad acknowledgment.
* A keepalive is any good frame of ours with opcode 0x03. Its QPN is not
  checked.
* While ``PORT_CTRL`` enable is clear, good frames are still counted, no
  record or frame is passed on, and ``link_down`` stays high.

The ``ack`` output holds one record. When a second acknowledgment is ready
before ``tx_control`` has taken the first, the parser stalls on that frame
and the receive FIFO absorbs the incoming words (512 words, about 33 us of
line rate). To keep ``ack_ready`` off the word path, the parser also pauses
for one cycle after any frame that ends while a record is still held.

Forwarding buffer
-----------------

The buffer has 512 words of 64 bits (4 KB), with sop, eop and the last
byte index stored beside each word. Its inputs are registered. A frame is written from the committed
boundary as it arrives. When it is kept, the boundary moves past it. When
it is dropped, or a new frame starts first, the write pointer returns to the
boundary. The read side offers only words before the boundary, so a frame
is never offered before it is whole, and a two-entry queue behind the RAM
read gives one beat per cycle on ``fwd_*``. A frame that meets a full
buffer stops writing, is dropped when it ends and is counted.

Link state
----------

``link_down`` is set by any of these causes and held until a good frame
arrives while none of them is present:

* ``PORT_SILENCE`` microseconds (``cfg.silence_us``) of ``us_tick`` without
  a good frame
* ``phy_link_up`` low (MDIO)
* ``clock_present`` low
* in-band status down
* ``PORT_CTRL`` enable clear

Every good frame counts, whatever it is, and ``link_down`` is high after a
core reset until the first good frame. The silence timer has a resolution
of one microsecond, so the link goes down between ``PORT_SILENCE`` and
``PORT_SILENCE`` + 1 us after the last good frame.

.. list-table:: Receive events (``rx_events``), one-cycle pulses
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - good frame
   * - 1
     - receive error (FCS, RX_ER or runt)
   * - 2
     - acknowledgment passed to ``tx_control``
   * - 3
     - the acknowledgment is a NAK
   * - 4
     - keepalive
   * - 5
     - the acknowledgment carries ECE
   * - 6
     - bad acknowledgment (QPN high bits or length)
   * - 7
     - frame forwarded (its last beat left on ``fwd_*``)
   * - 8
     - frame dropped, forwarding buffer full
   * - 9
     - frame dropped, receive FIFO overrun or flush
   * - 10
     - ``link_down`` rose
   * - 11
     - frame too long
   * - 15:12
     - 0

Transmit MAC
------------

Beats from the builder enter a two-beat queue whose ready is registered,
which keeps the FIFO's level logic out of the builder's pipeline. Each beat
is written to the crossing FIFO as two 32-bit words, so the FIFO is 36 bits
by 512 and fits one EBR. At 90 MHz the split still carries 2.9 Gb/s against
1 Gb/s of wire. ``tx_level`` is the FIFO level in 64-bit words, rounded up,
plus the queued beats, and is registered, so it is one cycle old.

In ``tx_clk`` two words wait in a queue ahead of the byte sequencer, and
the FIFO is read from registered state only. A frame starts when its first
word is at the head and either its last word has been written or at least
16 64-bit words (1 us of wire) are in the FIFO. The FIFO level is compared
two clocks late, against a threshold that allows for the words moved out
since. A frame therefore never starts on the level with fewer than 16
64-bit words, and the threshold asks for at most one 32-bit word more. The MAC knows a last word
has been written from a 3-bit Gray count of written frames, which crosses
on one ``sync_bit`` per bit. The count steps at most once per 16 writes, so
only one bit is ever in flight. After a flush the count is trusted again
only once it reads zero.

A frame is sent as seven 0x55 bytes, 0xD5 and the frame bytes, followed by
at least 12 idle byte times. TXD and TX_CTL leave through ODDRX1F on
``tx_clk`` (D0 low nibble and TX_EN, D1 high nibble and TX_EN xor TX_ER).
TXC leaves through an ODDRX1F on ``tx_clk90`` with D0 high and D1 low, so it
rises 2 ns after the data change, as a PHY without its own transmit delay
expects.

If the next word is missing in mid-frame, the MAC sends one byte with
TX_ER, counts an underrun and drops the rest of that frame up to its last
word. A flush of the crossing FIFO under a frame in progress also ends it
with one TX_ER byte. A transmit reset stops the frame at once without an
error byte, so the PHY sends a short frame that fails its FCS.

.. list-table:: MAC events, one-cycle pulses in the core clock
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - frame sent whole
   * - 1
     - underrun, frame cut with TX_ER
   * - 3:2
     - 0

Both events are toggles in ``tx_clk`` taken into the core clock by
``sync_bit``. They are at least 84 byte times apart, so no toggle is
missed. A transmit reset may produce one false count of each, because the
toggles return to zero.

Frame builder
-------------

The builder handles one frame at a time:

#. Idle, ``txsel_ready`` high. A ``txsel`` is taken and the QP's template
   is fetched (four RAM reads).
#. For a new packet, the staged packet's ``new_tag`` must equal the
   descriptor's QP, message, offset and length, and ``rwr_space_ok`` must be
   high. For a resend, the two slot header beats must have arrived, with
   magic 0xA5 and the descriptor's QP and PSN. In both cases ``tx_level``
   must be at most 116 words, so the whole frame and the two words of the
   output stage fit behind what the MAC still holds.
#. The checksum sweep ends (see below).
#. The frame is emitted beat by beat into ``fcs_append``. For a new packet
   the two slot header beats and then every payload beat also go to
   ``rwr_*``, with ``rwr_slot`` from the descriptor.

The new-payload stream and the stream toward the MAC each pass through a
two-beat register stage with a registered ready, because the staging RAM
and the MAC's FIFO sit near the top of the die, far from the builder. The
input stage takes beats only from the moment a new-packet commit reaches
step 2 until the end of that packet. The staging counts a packet as
started when its first beat is taken, and ``new_avail`` must not lose a
packet that the engine has not committed yet.

``next_req`` is high while the builder is idle and ``tx_level`` is at most
30 words. With the MAC's own queue and one word in service that is about
256 bytes, or 2 us of wire.

A tag mismatch drops the staged packet (every beat to its end) and counts a
tag error. A slot mismatch drops the slot, counts a slot error and drains
the rest of it. No frame is sent in either case, so the QP's timeout
recovers the packet.

Headers are built from the descriptor, the slot header for a resend, the
template and ``cfg``, exactly as the wire data packet of the interface
specification. MAC addresses go out most significant byte first, so bits
47:40 of ``PORT_MAC`` and of template words 1 and 0 are the first byte on
the wire. A resend takes FIRST and LAST from its slot header and always
carries RESEND and ACK_REQ.

.. list-table:: Template RAM, two halves of 1,024 by 16 bits
   :header-rows: 1

   * - Address
     - High half
     - Low half
   * - 4 q
     - destination MAC 31:16
     - destination MAC 15:0
   * - 4 q + 1
     - destination MAC 47:32
     - UDP source port
   * - 4 q + 2
     - destination IP 31:16
     - destination IP 15:0
   * - 4 q + 3
     - destination QPN 23:16
     - destination QPN 15:0

Template words 1 and 3 share a slot, one in each half, and each half has
its own write enable, so every register write is a plain write. A register
access waits while a fetch uses the read port and answers in the next
cycle. Words 5 to 15 read as zero and ignore writes.

*Checksums.* The payload is never buffered for a checksum. The IPv4 sum
covers the header constants, the total length and both addresses. The UDP
sum covers the pseudo-header, the UDP header, the transport header and the
payload sum, which is ``new_sum`` for a new packet and the slot header's
``sum`` for a resend. That sum is the 16-bit ones'-complement sum of the
payload read as big-endian 16-bit words from its first byte, with a zero
after an odd last byte. The payload starts at byte 58, an even offset, so
it adds in unchanged. A UDP result of 0 is sent as 0xFFFF.

Both sums are taken by sweeping the header itself through the beat
multiplexer, one 16-bit word (header bytes 2w and 2w + 1) per cycle, into
two 17-bit accumulators with an end-around carry. Each sum therefore
needs one adder, and the words come from the multiplexer that emits the
frame anyway. The sweep takes each word once its field is known:

.. list-table::
   :header-rows: 1

   * - Builder state
     - Words
     - Fields
   * - template fetch
     - 13, 14, 18, 24
     - ``cfg`` and the descriptor
   * - source
     - 17, 15, 16, 22, 23
     - the template
   * - sum
     - 8, 19, 20, 21, 25, 26, 27, 28
     - lengths, flags, message and offset (from the slot for a resend)

The sweep pauses at the end of each row until the builder reaches the
next state, so a resend's checksums are ready ten cycles after its slot
header arrives. A new packet does not wait in the source state and leaves
the sum state about fifteen cycles after its template is read. For a
minimum frame the builder's own loop is then about 35 core cycles from
``txsel`` to its last beat, to which the commit latency of ``tx_control``
adds, against about 60 cycles of wire per frame.

The constant words (the version, flags, TTL and protocol) are folded into
the start values, 0xC513 for IPv4 and 0xFFFC for UDP. The IPv4 sum takes
words 8 and 13 to 16. The UDP sum takes word 8, the total length, in place
of the pseudo-header's UDP length and protocol, and its start value takes
back the difference of 3. While the sweep runs, the UDP checksum field
holds the payload sum, so word 20 brings it in. Word 28 (bytes 56 and 57)
is always zero and closes both sums with a last fold. A word is read from
the beat in its own byte order, which the ones'-complement sum allows, and
both results are swapped back. The word is registered ahead of the adders
to keep the beat multiplexer and a carry chain out of one cycle.

*Alignment.* The header is 58 bytes, so payload beat k lands in frame
beats 7 + k and 8 + k, two bytes further on. A two-byte carry register
does the shift. When the last payload beat has more than six bytes, one
extra frame beat carries its tail. Bytes of the last beat past the payload
are forced to zero, which gives the pad byte of a one-byte payload (a
60-byte frame).

*FCS.* ``fcs_append`` runs two 32-bit CRC steps per beat, which keeps up
because the MAC takes a beat every other cycle. Each next-state bit is the
parity of a fixed mask of the state xor the data block. A frame that does
not end on a 32-bit boundary has its last block stepped whole, with the
zero bytes past the frame end, and then p = 3 - (last byte index mod 4)
backward steps of one zero byte each take those bytes out again. The
backward step is the inverse of a zero-byte step, a fixed mask per bit
computed by a constant function. The FCS register is then rotated by one
byte per cycle, p times, so that an output byte i past the frame end takes
byte i mod 4 of the register, which is FCS byte (i + p) mod 4, and no byte
multiplexer is needed. The FCS goes into the last beat, or into
one extra beat when more than four data bytes are in the last beat. The
backward steps and the rotation add at most six cycles at the end of a
frame. The CRC register is preset as the first beat of a frame enters.

*Resends.* A resend is cut-through. The slot is written into a 128-word
buffer as it arrives from ``rrd_*``, and emission starts once the header
beats are in. A payload beat is read into the block RAM's output register
and then moved into a fabric register, because the RAM's clock-to-output
delay is too long to feed the beat multiplexer. Each register is refilled
in the cycle after it empties, which gives a beat every other cycle, the
rate at which ``fcs_append`` takes them. The payload read stalls when it
catches up with the slot, and the MAC's 1 us start margin covers the
SDRAM stalls of the retention side.

*Retention copy.* ``slot_hdr_t`` is 114 bits. Beat 0 carries bits 63:0 and
beat 1 carries bits 113:64 with zeros above. Payload beats go to ``rwr_*``
unshifted, with the staged ``new_keep``.

.. list-table:: Builder events, one-cycle pulses
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - new frame emitted
   * - 1
     - resend emitted
   * - 2
     - tag mismatch, staged packet dropped
   * - 3
     - slot mismatch, slot dropped

The builder writes a new packet's frame without a gap as long as
``new_valid`` and ``rwr_ready`` stay high within the packet, which
``host_link`` promises by offering only whole packets and the retention
side by ``rwr_space_ok``.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Cell
   * - RXC
     - core
     - received words, 72 bits
     - ``cdc_fifo``, 512 deep
   * - RXC
     - core
     - in-band status, level
     - ``sync_bit``, reset value up
   * - core
     - ``tx_clk``
     - frame words, 36 bits
     - ``cdc_fifo``, 512 deep
   * - core
     - ``tx_clk``
     - written-frame count, 3-bit Gray
     - ``sync_bit`` per bit
   * - ``tx_clk``
     - core
     - frame and underrun toggles
     - ``sync_bit`` each

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the port
   * - ``rx_rst`` alone
     - The frame in progress is lost. The receive FIFO clears as one unit and
       the parser drops any part it holds. ``link_down`` does not change.
   * - ``tx_rst`` alone
     - The frame on the wire stops. The transmit FIFO clears, the core side
       drops the rest of that frame from the builder, and ``tx_ready`` stays
       low until both sides are out of reset.
   * - ``core_rst``
     - Everything in the core clock restarts, both FIFOs clear, the receive
       side drops its frame in progress and the MAC cuts its frame with
       TX_ER. ``link_down`` is high until the next good frame.

``tx_ready`` follows the FIFO's ready one cycle late, so one beat can enter
the MAC's queue in the first cycle of a reset. It is dropped with the rest
of its frame.

Only control state has a reset: valids, sequencer states, counts, pointers,
the link and event outputs, TX_CTL and TXD. Data registers have none,
because every one of them is written before its valid or state lets it be
read. We do this to keep the reset nets small and the slices of each unit
full, since every flip-flop pair of an ECP5 slice shares its set/reset.
Note what this means at the unit ports:

* ``ack``, ``rwr_data``, ``rwr_keep``, ``rwr_slot``, ``tx_data``,
  ``tx_keep``, ``tx_sop``, ``tx_eop`` and every ``fwd_*`` field except
  ``fwd_valid`` are defined only while their valid is high (``rwr_slot``
  with ``rwr_sop``). After a reset they hold stale data, or X in a
  four-state simulation, until the first transfer.
* Bytes of a receive word past its last valid byte are those of an earlier
  frame, or X after an ``rx_rst`` in a four-state simulation.
* ``qpa_rdata`` is defined only with ``qpa_rvalid``, as before.

The template words, the slot header and the frame fields of the builder,
the frame fields and CRC of the receiver, and the word queues of the MAC are
among the registers without a reset. So are ``rwr_keep``, the backward step
count of ``fcs_append``, the receiver's match flags and the end flags of
the receive word.

Synthesis turns a constant load under a condition into a synchronous
set/reset of the flip-flop, which is a reset net like any other. We avoid
those where the constant is not needed:

* The parser no longer clears its match flags at the sop. A frame is taken
  as ours only when its word index has passed word 5, and an
  acknowledgment is accepted only when it has passed word 11, so flags left
  over from an earlier frame are never used.
* The receive word takes its end flags, FCS result and last byte whatever
  its kind. A word without eop and an abort marker carry values there that
  nobody reads.
* The header keep of ``rwr_keep`` and the last byte of a one-byte payload
  are ORed in.

A few small registers keep their reset only because their constant loads
would otherwise become synchronous set/reset nets of one to eight
flip-flops each. These are the receive packing count, ``sop_pending`` and
``dropping``, the parser's word index, the builder's beat counters and
``rwr_*`` flags, and the step state of ``fcs_append``. The CRC presets of
the receiver and of ``fcs_append`` and the checksum start values of the
builder remain synchronous sets, because they are the algorithms' start
values.

In the flat unit netlists (``make build/synth/<unit>.unit.json``) the
flip-flops on a reset net fall from 267 to 252 in ``port_rx`` and from 145
to 132 in the builder, and their reset nets from 10 to 6 and from 4 to 3.
``port_tx_mac`` is unchanged at 190 on 5 nets, all of them crossings,
synchronizers, pin registers and control state.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - EBRs
   * - receive crossing FIFO
     - 512 x 72
     - 2
   * - forwarding buffer
     - 512 x 69
     - 2
   * - transmit crossing FIFO
     - 512 x 36
     - 1
   * - header templates
     - 2 x 1,024 x 16
     - 2
   * - resend slot
     - 128 x 64
     - 2

This is five EBRs for ``port_rx`` and ``port_tx_mac`` and four for the
builder, the specification's budget for each.

Verification
------------

``tests/port/run.sh`` lints the three units and runs a self-checking
Verilator bench of one port (``tests/port/port_tb.sv``). It checks the
wire against its own frame construction, CRC and checksums, so it shares no
arithmetic with the RTL. It covers:

* template writes and reads through ``qpa``
* new frames with payloads of 1, 2, 6, 7, 8, 9, 63, 64, 65, 1000, 1023 and
  1024 bytes, bit for bit, and their retention copies
* resends rebuilt from those copies, bit for bit, one with a slowly arriving
  slot
* a slot that stalls for 33 us in mid-frame, which must end in TX_ER and an
  underrun count
* a tag mismatch
* acknowledgments, NAK and ECE, bad QPN, keepalive, RX_ER, a frame that
  fails only on opcode, long frames, a full forwarding buffer and a frame
  of 1,523 bytes
* in-band link down, in-band 100 Mb/s, silence, MDIO link down
* ``rx_rst`` and ``tx_rst`` in mid-frame
* a loopback of the MAC into the receiver

The bench does not yet cover a core reset alone, an access in the first
cycle after each reset, a receive FIFO overrun behind a stalled ``ack``, or
drifting RXC beyond the 100 ppm it uses. The top-level testbench covers the
port through the pins.
