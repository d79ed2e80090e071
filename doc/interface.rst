Interface of the transmit slice
===============================

This note gives everything that is seen at the pins and registers of the
slice. Byte order on every wire is network order (most significant byte
first) unless a field says otherwise. PSN arithmetic is modulo 2^24, and
"a before b" means that (b - a) mod 2^24 is in [1, 2^23).

Wire data packet
----------------

Every data packet is an Ethernet II frame carrying IPv4 without options and
UDP. The slice sends only data packets. Offsets are from the first byte of
the destination MAC address.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
     - Value
   * - 0
     - 6
     - destination MAC
     - QP template
   * - 6
     - 6
     - source MAC
     - port register ``PORT_MAC``
   * - 12
     - 2
     - EtherType
     - 0x0800
   * - 14
     - 1
     - version, IHL
     - 0x45
   * - 15
     - 1
     - DSCP, ECN
     - 0x02 (ECT(0))
   * - 16
     - 2
     - total length
     - 20 + 8 + 16 + payload
   * - 18
     - 2
     - identification
     - 0
   * - 20
     - 2
     - flags, fragment offset
     - 0x4000 (DF)
   * - 22
     - 1
     - TTL
     - 64
   * - 23
     - 1
     - protocol
     - 17
   * - 24
     - 2
     - header checksum
     - computed
   * - 26
     - 4
     - source IP
     - port register ``PORT_IP``
   * - 30
     - 4
     - destination IP
     - QP template
   * - 34
     - 2
     - UDP source port
     - QP template
   * - 36
     - 2
     - UDP destination port
     - port register ``PORT_UDP``
   * - 38
     - 2
     - UDP length
     - 8 + 16 + payload
   * - 40
     - 2
     - UDP checksum
     - computed over the pseudo-header, UDP header, transport header and payload; 0xFFFF is sent for a result of 0
   * - 42
     - 1
     - opcode
     - 0x01 data
   * - 43
     - 1
     - flags
     - see below
   * - 44
     - 3
     - destination QPN
     - QP template
   * - 47
     - 3
     - PSN
     -
   * - 50
     - 2
     - message number
     - from the work request
   * - 52
     - 3
     - payload offset
     - byte offset of the payload in its message
   * - 55
     - 3
     - reserved
     - 0
   * - 58
     - 1 to 1024
     - payload
     -
   * - end
     - 0 to 1
     - pad
     - zero bytes up to 60 bytes before the FCS
   * - end
     - 4
     - FCS
     - IEEE 802.3 CRC-32

Every packet of a message carries 1,024 bytes of payload except the last,
which carries the rest (1 to 1,024 bytes). A maximum frame is 1,086 bytes.

The flags byte:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - FIRST
     - first packet of a message
   * - 1
     - LAST
     - last packet of a message
   * - 2
     - ACK_REQ
     - the receiver must answer at once
   * - 3
     - RESEND
     - the packet is a resend
   * - 4
     - ECE
     - congestion echo, only in acknowledgments
   * - 5
     - NAK
     - only in acknowledgments
   * - 7:6
     - reserved
     - 0

The sender sets ACK_REQ on a packet that is a resend, the last packet of a
message, the packet whose PSN has bits 3:0 equal to 15, or the packet after
which the QP's window is full. A resend is bit for bit the frame first sent,
except that RESEND and ACK_REQ are set and both checksums and the FCS follow
from that.

Acknowledgment and keepalive
----------------------------

An acknowledgment uses the same Ethernet, IPv4 and UDP headers, addressed to
the slice's port. The slice accepts a frame as an acknowledgment when its
EtherType is 0x0800, IHL is 5, protocol is 17, the destination IP equals
``PORT_IP``, the UDP destination port equals ``PORT_UDP``, the FCS is good
and the opcode is 0x02 or 0x03. The IPv4 and UDP checksums of received
frames are not checked. Every other frame, including one that fails only on
opcode, goes to the host. A frame with a bad FCS, or longer than 1,522
bytes with its FCS, is counted and dropped.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 42
     - 1
     - opcode, 0x02 acknowledgment
   * - 43
     - 1
     - flags, NAK (bit 5) and ECE (bit 4)
   * - 44
     - 3
     - QPN of the slice's QP: bits 23:8 equal ``PORT_QPN_HIGH``, bits 7:0 the QP index
   * - 47
     - 3
     - cumulative PSN: every PSN before it was received
   * - 50
     - 3
     - highest PSN received
   * - 53
     - 5
     - reserved
   * - 58
     - 32
     - received bitmap, bit (p mod 256) for PSN p at byte 58 + (p mod 256) / 8, bit (p mod 8), valid for p in [cumulative, cumulative + 256)

An acknowledgment whose QPN high bits do not match is counted and dropped.
The frame is 94 bytes with its FCS. A keepalive has opcode 0x03, a zero QPN
and no bitmap, and is padded to the minimum frame.

Receiver rules
--------------

The receiving end is ours too, and the slice relies on these rules.

* It keeps, per QP, the cumulative PSN, the highest PSN received and the
  received bitmap over [cumulative, cumulative + 256). A packet outside that
  range is discarded, and a packet before the cumulative PSN is a duplicate.
* It owes a QP an acknowledgment when a packet with ACK_REQ arrives,
  duplicates included, and when a packet arrives whose PSN is after
  highest + 1, because that packet opens a new gap. It also owes one 20 us
  after any packet of the QP that no acknowledgment has yet covered.
* It keeps at most one owed acknowledgment per QP and sends it as soon as
  its wire allows, ahead of its other frames, built from the QP's state
  when it is sent. The NAK flag
  is set when a PSN in [cumulative, highest] is missing. An acknowledgment
  frame takes 114 byte times against 84 for a minimum data frame, so
  answering every ACK_REQ one by one could fall behind without bound.
* It starts some frame to each port at most 10 us after the end of its
  previous one. Where nothing else is due, that frame is a keepalive.
* Frames toward the slice are at most 1,522 bytes with the FCS, so 64 sent
  back to back and lost in a row span at most 789 us, within the 850 us
  silence limit.
* It sets ECE in an acknowledgment when any packet since its previous
  acknowledgment of that QP carried ECN 11.

Sender rules
------------

These rules fix the frames and their order. The reference model implements
them exactly.

*QP state.* A QP is in RESET, OPEN, DRAIN or ERROR. ``QP_COMMAND OPEN``
takes it from RESET to OPEN with base and next PSN equal to the start PSN.
``CLOSE`` takes OPEN to DRAIN, in which no new packet is granted and the QP
goes to RESET once every PSN is acknowledged. ``RESET`` takes any state to
RESET, frees the QP's blocks, drops its work requests and answers with a
``QP_CLOSED`` event whose argument is the QP's next PSN. The host sends a
new ``OPEN`` only after that event, so every credit and completion of the
old QP reaches it first, and with a start PSN at least 256 after that next
PSN, so a delayed acknowledgment of the old QP falls before the new base
and merges nothing. After a core reset no ``QP_CLOSED`` comes, and the host
takes the start PSN plus the grants it received as the next PSN. A QP in
ERROR stays there until ``RESET``.

*Two pointers.* ``next`` is the PSN after the last first transmission that
the builder committed, and the grant pointer is the PSN after the last
granted packet. A packet's PSN, block, slot and flags are fixed at its
grant. The window and the blocks follow the grant pointer. The holes, the
check of a cumulative PSN and the timer follow ``next``.

*New packets.* A QP may be granted a new packet when it is OPEN, has a work
request, the grant pointer - base is below its window (1 to 240), its token bucket is not
negative and the packet does not need a new block from an empty free list.
A packet needs a new block when it is the first PSN of its 16-PSN group that
the QP holds.

*Acknowledgments.* An acknowledgment whose cumulative PSN is after next is
dropped and counted. Otherwise the bitmap is merged into the QP's
acknowledged bitmap for PSNs in [base, next) that are also in
[cumulative, cumulative + 256), base moves to the cumulative PSN when that
is after base, and the highest SACKed PSN moves to the acknowledgment's
highest PSN when that is later and before next. When base passes the
highest SACKed PSN, that is set to base, so a stale value can never look
later than base after the PSN space wraps. Blocks whose 16 PSNs are all
before base, and a QP's partly used block when base equals the grant
pointer, are freed.
Each freed PSN that was the last of a message completes that message, and
completions are reported in order.

*Recovery rounds.* A hole is a PSN in [base, highest SACKed) that is neither
acknowledged nor marked in the resent bitmap, or after a timeout in
[base, next at the expiry), extended to the highest SACKed PSN when that is
later. A NAK starts a new round, which clears the resent bitmap,
only when its highest PSN was first sent after the last resend of the
current round, or when no round is open. A NAK puts the QP in the NAK
first-resend queue only when it starts a round or when it raises the
highest SACKed PSN over a PSN that is neither acknowledged nor marked. Any
other NAK only merges its bitmap, so a QP in recovery, whose own resends
draw NAKs, cannot hold back another QP's first resend. A timeout always starts a
new round, clears the resent bitmap and puts the QP in the timeout
first-resend queue. Each resend takes the first hole from base, marks it
resent and records next as the round's mark.

*Timeouts.* The deadline is ``PORT_TIMEOUT`` microseconds after the latest
of the last base advance, the last resend, the last expiry and the first
commit after the QP had nothing outstanding, and runs while any PSN is
outstanding. Staging can hold hundreds of granted one-byte packets, so the
timer starts at the commit and not at the grant. An expiry comes only
after more than ``PORT_TIMEOUT`` us have passed since the event that
restarted the timer. It is due within ``PORT_TIMEOUT`` + 5 us of that
event, and is then taken behind any acknowledgments, frame requests,
commands and other expiries already waiting on the port. Every expiry adds
one to the retry count, which a base advance clears. The QP goes to ERROR
when the count passes ``PORT_MAX_RETRY``.

*Frame order.* When the wire needs its next frame, the port takes, in this
order: the head of the NAK first-resend queue; the head of the timeout
first-resend queue; a round-robin resend, except that after four such
resends in a row one staged new packet goes first; a staged new packet in
grant order. A round-robin resend is taken from the first QP with holes
at or after the round-robin pointer, as the holes stand when the frame is
committed. The pointer then moves to the QP after the one picked. First
resends and new packets leave it where it is, and it starts at QP 0 after
a core reset. The next frame is committed when the frame on the wire has
at most 2 us left.

A frame can be committed while an engine event is running, and its resend
is looked up after the events taken ahead of it. The lookup finds no hole
when one of those events removed the QP's last hole (an acknowledgment or
a ``RESET``, for example). The port then commits another frame, and the
pointer has moved all the same.

*Link down.* A port declares its link down after ``PORT_SILENCE`` (850 us
by default) without a good frame, when MDIO reports the PHY's link down,
when RGMII in-band status shows link down, or when its receive clock stops.
Every QP of the port that is not in RESET then goes to ERROR, its blocks
are freed and the host gets one ``PORT_DOWN`` event and one ``QP_ERROR``
event per QP. Frames of QPs that this sweep has not yet reached can still
be sent after the link goes down or the port is disabled. Both SDRAMs run
in the one sdram_clk domain, so its reset does the same for all four ports
with the ``RETENTION_LOST`` event.

Host link
---------

Each side (left for ports 0 and 1, right for ports 2 and 3) has five data
pairs and one clock pair in each direction. The host forwards a 300 MHz
clock, and data are double data rate, so each lane runs at 600 Mb/s. The
slice's transmit side is clocked from the host's forwarded clock and
forwards it back edge-aligned with its data, and each receiver centres its
own sampling. The lanes of one side may arrive up to one symbol (16.7 ns)
apart at the slice's pins.

*Lane coding.* Each lane carries IEEE 802.3 clause 36 8b/10b, bit a first.
A column is one symbol on each of the five lanes at the same symbol time.
Control columns carry the same K symbol on every lane.

.. list-table::
   :header-rows: 1

   * - Column
     - Symbols
     - Use
   * - idle
     - K28.5
     - between frames; the comma gives word alignment
   * - align
     - K28.3
     - at least once every 128 columns, for deskew across lanes
   * - start
     - K27.7
     - first column of a frame
   * - end
     - K29.7
     - column after the last data column of a frame
   * - train 1
     - K28.5, D10.2
     - alternating columns, sent while the sender's receiver is not aligned
   * - train 2
     - K28.5, D5.2
     - alternating columns, sent once the sender's receiver is aligned

*Training.* After reset each side sends train 1. A receiver centres each
lane's DELAYF in the data eye, aligns words on the comma and deskews the
lanes on align columns, then sends train 2. A direction is up when its
receiver is aligned and it sees train 2 from the far end, after which idle,
align and frames follow. A code violation, a disparity error or a bad frame
CRC takes the side down and training restarts. The ports of that side stop
granting until it is up again. The rules below fix what each end does.

* Align columns are sent at least once every 128 columns in every state,
  training included, and may fall between the data columns of a frame. A
  receiver skips them wherever they are. The slice sends one every 100
  columns.
* Outside a frame, a data column of D10.2 on every lane is train 1 and one
  of D5.2 is train 2. Any other data column outside a frame, and any column
  whose lanes disagree, is a fault.
* Once its own receiver is aligned, the slice sends train 2 for at least 64
  link cycles (about 25 columns) and then goes up on the next train 2
  column, pair of idle columns or start column from the host. The host
  keeps sending train 2 until it has seen train 2 from the slice, and may
  start a frame as soon as it does. The slice takes a frame that starts
  while it still sends its 64 link cycles of train 2.
* Train 1 from the far end while up means that the far end lost
  alignment. The slice then sends train 2 again and waits for train 2, and
  the host must do the same.
* A side is up about 0.33 ms after the host starts sending train 1, most of
  it the slice's sweep of 128 DELAYF taps.
* A core reset of the slice retrains both sides, so the host sees train 1
  and knows that the slice lost its state. Staging is then empty and no
  grant is open.

*Frames.* Frame bytes go to lanes 0 to 4 in turn, byte k in lane k mod 5.
A frame is a 16-byte header, a body of 0 to 2,047 bytes and a CRC-32 (the
Ethernet polynomial, over header and body, sent least significant byte
first), padded with zero bytes to a whole column.

* Inside a frame only data and align columns may appear. The end column
  follows the last data column, with align columns allowed between them,
  and a frame with body length L has exactly ceil((20 + L) / 5) data
  columns.
* Header, body and CRC together leave the residue 0xDEBB20E3. The pad is
  not covered by the CRC, and a non-zero pad fails the check.
* Byte 1 of every header is the port number, 0 to 3. The slice writes zero
  in every field that a frame type does not use and ignores such fields on
  input. The argument is a 32-bit big-endian number.
* ``WORK_REQUEST``, ``QP_COMMAND`` and ``RX_CREDIT`` frames may carry a body,
  which is ignored. A frame for a port of the other side, a frame of an
  unknown type and a ``PAYLOAD`` whose length is outside 1 to 1,024 are
  dropped and counted.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - frame type
   * - 1
     - port (bits 1:0, the side's two ports are 0 and 1 on the left and 2 and 3 on the right)
   * - 2 to 3
     - body length in bytes
   * - 4
     - QP index
   * - 5
     - command or event code
   * - 6 to 7
     - message number
   * - 8 to 10
     - offset, or start PSN
   * - 11
     - reserved
   * - 12 to 15
     - argument

.. list-table::
   :header-rows: 1

   * - Type
     - Direction
     - Name
     - Fields
   * - 0x01
     - to slice
     - WORK_REQUEST
     - QP, message number, argument = message length in bytes (1 to 2^24 - 1)
   * - 0x02
     - to slice
     - QP_COMMAND
     - QP, command (1 OPEN, 2 CLOSE, 3 RESET), start PSN, argument bits 7:0 = window
   * - 0x03
     - to slice
     - PAYLOAD
     - QP, message number, offset, body = payload
   * - 0x04
     - to slice
     - RX_CREDIT
     - argument = received frames the host can take, added to the port's credit
   * - 0x81
     - to host
     - GRANT
     - QP, message number, offset, argument = payload length
   * - 0x82
     - to host
     - RX_FRAME
     - body = received frame without its FCS
   * - 0x83
     - to host
     - COMPLETION
     - QP, argument = number of messages completed, in order
   * - 0x84
     - to host
     - EVENT
     - QP, code (see below), argument = the QP's next PSN for ``QP_CLOSED``, otherwise 0
   * - 0x85
     - to host
     - WR_CREDIT
     - QP, argument = work-request entries freed
   * - 0x86
     - to host
     - COMMAND_CREDIT
     - argument = command places returned (16 to 128)

*Work requests.* Each QP has two work-request entries. After ``OPEN`` the
host holds two credits for the QP, spends one on each ``WORK_REQUEST`` and
gets one back by ``WR_CREDIT`` when the last packet of that message has
been granted. A work request for a QP without a free entry is dropped with
a ``WR_OVERFLOW`` event.

*Command credit.* Each port takes ``WORK_REQUEST`` and ``QP_COMMAND``
frames into a queue of 128 places, and the host holds a credit for them.
It spends one for each such frame and sends none without credit. The slice
returns places in ``COMMAND_CREDIT`` frames of at least 16 places each, so
the host's credit, the places on their way back and the frames in the queue
or on their way to it always add up to 128. After a side comes up the
host's command credit for its ports is zero, and the slice returns every
free place in the same way, 128 when the queue is empty. The queue keeps
its frames while a side is down.

A frame that a host sends without credit is taken if its queue has room,
and is otherwise dropped and counted in host-link event 10 or 11, with no
other effect. Beyond the 128 places a port holds one more frame at the
head of its queue and one in the engine's input register. The host treats
every frame that it sent without credit as possibly lost, and resets
their QPs. A host that keeps the credit never loses a command, whatever
its ports carry, and the side stays up.

*Grants.* The slice grants each packet before the host may push it. The host
pushes payload in the order of the grants of each port, each ``PAYLOAD``
exactly as granted. A push that does not match the oldest open grant of its
port on QP, message number, offset and length is dropped with a
``PAYLOAD_ERROR`` event. Each port has 8 KB of staging and never has more
granted payload outstanding than fits in it. The slice decides a grant only
while staging has room for a packet of 1,024 bytes and for one more of its
32 grants, counting every grant already decided whose packet the frame
builder has not yet taken. Staging therefore holds 7 maximum packets, and
the grant of an eighth is decided only once the frame builder has taken the
first. Smaller packets take their length rounded up to 8 bytes, plus 8
bytes for their sum. No grant is decided while the port's side is down.

A decided grant never waits for staging room. Its ``GRANT`` frame starts on
the lanes at most 0.3 us after the grant leaves the engine, which the
testbench sees as the grant handshake of ``tx_control``. It also waits for
the rest of every frame toward the host that the framer started up to
0.07 us after that instant (the frame then on the lanes, or a received
frame that starts as the grant arrives), for one control frame already
handed to the framer and for the ``GRANT`` frames of the side that wait
ahead of it. A grant that leaves the engine as its side goes down goes out
once the side is up again, behind the grants that the side sends again.

Every ``COMPLETION`` and ``WR_CREDIT`` of a port, and every ``EVENT`` that
the port's engine makes, reaches the host after each ``GRANT`` of that
port that the slice decided in the same event or before it. So the
``WR_CREDIT`` of a message follows the ``GRANT`` of its last packet, and a
``QP_CLOSED`` or ``QP_ERROR`` follows every ``GRANT`` of its QP. A
``PAYLOAD_ERROR`` is made by the host link from a push, and its order
against ``GRANT`` frames is free. Toward the host, grants go ahead of
events and events ahead of received frames.

Every time a side comes up, the slice sends ``GRANT`` again for every grant
of its ports whose payload has not arrived, oldest first. The host drops
the grants that it held before and serves these. A payload that arrives in
the same window can leave a duplicate grant, whose push then gives
``PAYLOAD_ERROR``. The grants sent again can name a QP that was reset or
went to ERROR since, and then follow its ``QP_CLOSED`` or ``QP_ERROR``.
The host pushes them like any other, and the slice drains their payload.
The order of events behind grants holds for each grant as first sent.

*Received frames.* The slice forwards a received frame only while the port
holds an ``RX_CREDIT``, and otherwise drops and counts it. Credit adds up to
65,535, and a larger argument counts as 65,535. A body longer than 2,047
bytes would be cut there, which a gigabit port never delivers.

*Side down.* Received-frame credit is zero after a side comes up, and the
host sends ``RX_CREDIT`` again. Command credit is zero too, and the slice
returns it (Command credit). ``COMPLETION``, ``EVENT`` and ``WR_CREDIT``
frames that fall due while a side is down are lost, so the host resets and
reopens the QPs of that side after it comes back.

*Events.*

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0x01
     - QP_ERROR
     - the QP went to ERROR
   * - 0x02
     - PORT_DOWN
     - the port declared its link down
   * - 0x03
     - PORT_UP
     - the port's link came back
   * - 0x04
     - WR_OVERFLOW
     - a work request found no free entry
   * - 0x05
     - PAYLOAD_ERROR
     - a push did not match its grant
   * - 0x06
     - RETENTION_LOST
     - the SDRAM of the port's side was reset
   * - 0x07
     - QP_CLOSED
     - a closing QP reached RESET

SPI
---

The SPI port is mode 0, SCK at most 10 MHz, most significant bit first. A
write is one command byte (0x02), a 16-bit byte address and 32 data bits.
A read is one command byte (0x03), the address, eight turnaround bits and
32 data bits on MISO. A transfer that CS# ends early has no effect. No
register has a side effect on read. Registers are
32 bits wide at addresses divisible by 4. Unused addresses and bits
outside the listed fields read 0, and a register without a stated reset
value resets to 0.

The port samples its inputs in the core clock. MISO moves two to three
core cycles after the SCK rise at which the controller takes the bit
before it, plus the pad and route delays of the interface timing note,
and not on the SCK fall. The first data bit follows the rise of the last
turnaround bit. The controller takes each bit at the next rise, so it
sees it for most of an SCK period. At the slice's pins the controller
must keep to these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - SCK high, SCK low
     - at least 30 ns each
   * - CS_n low before the first SCK rise and after the last SCK rise of a frame
     - at least 20 ns each
   * - MOSI stable around each SCK rise
     - from 5 ns before to 20 ns after

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - R
     - 0x52545831
   * - 0x0004
     - STATUS
     - R
     - bits 3:0 port link up, 5:4 side up, 7:6 retention lost, 11:8 receive clock present
   * - 0x0008
     - IRQ_STATUS
     - R/W1C
     - bits 3:0 port link change, 5:4 side change, 7:6 retention lost (also set by a core reset, which loses retention), 8 QP error (a QP of any port went to ERROR on its retry limit or an uncorrectable context word)
   * - 0x000C
     - IRQ_ENABLE
     - R/W
     - one bit per IRQ_STATUS bit; ``irq_n`` is low while any enabled bit is set
   * - 0x0010
     - LED
     - R/W
     - bit 4 set gives software control of bits 3:0, otherwise the LEDs show port link
   * - 0x0014
     - MDIO_CMD
     - R/W
     - bits 4:0 register, 9:5 PHY address, 10 read, 11 start (self-clearing), 31:16 write data
   * - 0x0018
     - MDIO_DATA
     - R
     - bits 15:0 last read data, bit 31 busy
   * - 0x001C
     - PHY_RESET
     - R/W
     - bits 3:0 drive ``phy_rst_n`` low, reset value 0
   * - 0x0020
     - QPA_CTRL
     - R/W
     - bits 7:0 QP, 9:8 port, 11:10 unit (0 engine, 1 scheduler, 2 template), 15:12 word, 16 write, 30 error (read only, the unit did not answer within 4,096 core cycles, cleared by the next start), 31 start (self-clearing, reads 1 while busy)
   * - 0x0024
     - QPA_WDATA
     - R/W
     - write data
   * - 0x0028
     - QPA_RDATA
     - R
     - read data of the last completed read
   * - 0x002C
     - DOMAIN_RESET
     - R/W
     - bits 3:0 hold rx_clk n in reset, bit 4 tx_clk, bit 5 sdram_clk, reset value 0
   * - 0x0030
     - STAT_CTRL
     - R/W
     - bits 7:0 QP, 9:8 port, 31 start (self-clearing)
   * - 0x0034
     - STAT_SENT
     - R
     - packets sent (24 bits)
   * - 0x0038
     - STAT_RESENT
     - R
     - packets resent (24 bits)
   * - 0x003C
     - STAT_TIMEOUTS
     - R
     - timeouts (24 bits)
   * - 0x0100 + 0x40 n
     - PORT_CTRL
     - R/W
     - bit 0 enable
   * - 0x0104 + 0x40 n
     - PORT_MAC_LO
     - R/W
     - MAC bits 31:0
   * - 0x0108 + 0x40 n
     - PORT_MAC_HI
     - R/W
     - MAC bits 47:32
   * - 0x010C + 0x40 n
     - PORT_IP
     - R/W
     - IPv4 address
   * - 0x0110 + 0x40 n
     - PORT_UDP
     - R/W
     - our transport's UDP port, reset value 0xB798
   * - 0x0114 + 0x40 n
     - PORT_QPN_HIGH
     - R/W
     - QPN bits 23:8
   * - 0x0118 + 0x40 n
     - PORT_TIMEOUT
     - R/W
     - bits 15:0 retransmission timeout in microseconds, reset value 500
   * - 0x011C + 0x40 n
     - PORT_MAX_RETRY
     - R/W
     - bits 3:0 retry limit, reset value 7
   * - 0x0120 + 0x40 n
     - PORT_SILENCE
     - R/W
     - bits 15:0 receive silence in microseconds that declares the link down, reset value 850
   * - 0x0124 + 0x40 n
     - PORT_STATUS
     - R
     - bit 0 link up, bits 26:16 free blocks
   * - 0x1000 + 4 k
     - COUNT k
     - R
     - 32-bit event counter k, wrapping. For port n, k = 40 n + b counts
       bit b of the transmit control's events (b from 0 to 15), bit b - 16
       of the receive side's (16 to 31), bit b - 32 of the frame builder's
       (32 to 35) and bit b - 36 of the MAC's (36 to 39). k = 160 + b counts
       bit b of the host link's events and k = 176 + b bit b of the SDRAM
       events.

The event bits of each unit are listed with that unit's design notes.

Indirect QP words
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Word
     - Field
     - Access
   * - engine
     - 0
     - bits 1:0 state (0 RESET, 1 OPEN, 2 ERROR, 3 DRAIN), bits 11:8 retry count
     - R
   * - engine
     - 1
     - base PSN
     - R
   * - engine
     - 2
     - next PSN
     - R
   * - engine
     - 3
     - highest SACKed PSN
     - R
   * - engine
     - 4
     - window (1 to 240)
     - R/W
   * - scheduler
     - 0
     - rate in 1/256 byte per microsecond, 0 for no limit
     - R/W
   * - scheduler
     - 1
     - bucket depth in bytes
     - R/W
   * - scheduler
     - 2
     - work-request entries in use
     - R
   * - template
     - 0
     - destination MAC bits 31:0
     - R/W
   * - template
     - 1
     - destination MAC bits 47:32
     - R/W
   * - template
     - 2
     - destination IP
     - R/W
   * - template
     - 3
     - bits 15:0 UDP source port
     - R/W
   * - template
     - 4
     - bits 23:0 destination QPN
     - R/W

SDRAM
-----

Each side has one 256 Mb SDR SDRAM, 32 bits wide (4 banks, 4,096 rows,
512 columns), at 133.33 MHz with CAS latency 3. The controller uses these
device figures, which are assumed for a -7 part and marked so in every
budget that rests on them.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - tRCD, tRP
     - 15 ns (2 clocks)
   * - tRAS
     - 42 ns min (6 clocks)
   * - tRC
     - 60 ns (8 clocks)
   * - tRFC
     - 66 ns (9 clocks)
   * - tWR
     - 2 clocks
   * - tMRD
     - 2 clocks
   * - tRRD
     - 2 clocks
   * - tAC (CAS latency 3), tOH
     - 5.4 ns, 2.7 ns
   * - input setup, hold
     - 1.5 ns, 0.8 ns
   * - refresh
     - 4,096 commands every 64 ms (one every 15.6 us at most)
   * - power-up
     - 200 us stable clock with CKE high, precharge all, two refreshes, mode register

Port 0 (left) and port 2 (right) use the lower 16 MB of their SDRAM, and
ports 1 and 3 the upper 16 MB. Slot s of a port (block * 16 + PSN bits 3:0)
starts at byte (s / 16) * 16,640 + (s mod 16) * 1,040 of that region.

RGMII
-----

Each PHY runs RGMII at 1 Gb/s with its own receive delay enabled, so RXC
arrives about 2 ns after RXD and RX_CTL change and the slice samples both
edges on RXC without a delay of its own. The slice forwards TXC 90 degrees
after TXD and TX_CTL from the PLL, so the PHY's transmit delay stays off.
Between frames the PHY drives its in-band status on RXD (link, speed,
duplex), which the slice reads as one of the link-down causes.

MDIO
----

The slice drives MDC at 2.37 MHz (38 core cycles, 422 ns) from the core
clock and polls the basic status register (register 1) of PHY addresses 0
to 3 in turn. PHY address n is the PHY of port n. A frame with its
preamble takes 64 MDC periods (27.0 us) and one idle MDC cycle follows, so
each PHY is read every 109.8 us. Its link bit
latches low, so a drop between two polls is still seen. The PHY's fast
link-down mode is specific to the PHY, and software enables it at start-up
through ``MDIO_CMD``, which is taken between two polls.

MDIO changes as MDC falls. The slice takes read data two core cycles
before MDC rises, so the PHY may drive each bit up to the 300 ns after the
previous rise that clause 22 of IEEE 802.3 allows. The slice leaves MDIO
undriven from the fall before the first turnaround bit of a read until the
fall that starts the next frame.

Where requests meet
-------------------

Every event of a QP goes through one pipeline in its port's
``tx_control``, with one event in flight. The events are acknowledgments,
resend lookups and commits, grants, timer expiries, QP commands, work
requests, indirect QP accesses and the steps of a link-down sweep. Two
events of one QP therefore never overlap, and each sees the state that
the one before it left. When several wait, the pipeline takes a sweep
step first, then NAKs, frame requests from the builder, other
acknowledgments, QP commands, indirect accesses, work requests, and last
grants and timer expiries.

An acknowledgment is applied within 3 us of its last byte at the RGMII
pins. This covers the parse and CDC, the queue and the event itself
(0.5 us), and a resend or new packet that was chosen before the
acknowledgment was applied and is still ahead of the wire (at most 2.5 us,
the commit lead and the transmit CDC). A frame that starts more than 3 us
after an acknowledgment's last byte reflects it. A checker allows exactly
this latency and no more.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - An acknowledgment and a resend lookup of one QP
     - They are taken one after the other, NAKs ahead of the lookup and
       other acknowledgments after it. The lookup sees every acknowledgment
       taken before it. A resend that starts less than 3 us after an
       acknowledgment's last byte may carry a PSN that the acknowledgment
       covers.
   * - A resend lookup and the first transmission of the same PSN
     - Holes lie below next, which is the PSN after the last committed
       first transmission, not the last grant. A PSN is therefore never
       resent before its first transmission is committed, and the SDRAM
       read of its slot waits for the slot's write.
   * - An acknowledgment and the grant of a packet that fills the window
     - Whether a packet fills the window is decided at its grant, which
       can be well ahead of the wire. A new packet with PSN p on a QP with
       window w must carry ACK_REQ when base was still p - w + 1 at its
       first byte, with every acknowledgment that had arrived by then
       applied. Otherwise the flag may be set or clear.
   * - A NAK and a timeout of one QP in the same cycle
     - The NAK is taken first. The expiry that follows is void if the NAK
       moved base, because the deadline restarted. Otherwise the timeout
       starts a new round, adds one to the retry count and queues the QP
       in the timeout first-resend queue.
   * - A QP in both first-resend queues
     - A QP can wait in the NAK queue and the timeout queue at once, and
       at most once in each. An entry whose QP has no hole when it reaches
       the head of its queue is dropped without a frame.
   * - A write through ``QPA_CTRL`` and an engine or scheduler update of
       the same QP
     - The access is an event of the QP, so a write lands between two
       events and a read returns the word as the last event left it. A new
       window applies from the next grant decision. A window below
       next - base stops new grants until base catches up, and no grant is
       taken back.
   * - A template write and frames of the same QP
     - The builder reads the template for every frame it builds, resends
       included, and each template word takes effect on its own. A frame
       built during a series of writes can mix old and new words, and a
       resend built after a write differs from its first transmission.
       Templates are written while the QP is in RESET.
   * - A port register write and frames of that port
     - ``PORT_MAC``, ``PORT_IP``, ``PORT_UDP`` and ``PORT_QPN_HIGH`` are
       taken for each frame and each received acknowledgment, word by word
       in the same way, and are changed only while ``PORT_CTRL`` enable is
       0. ``PORT_TIMEOUT`` applies to deadlines set after the write,
       ``PORT_MAX_RETRY`` at the next expiry and ``PORT_SILENCE`` to the
       running silence count.
   * - ``OPEN`` against a QP that is not in RESET
     - The command has no effect.
   * - ``CLOSE`` against traffic in flight
     - No new packet is granted once the slice has taken the ``CLOSE``.
       A ``GRANT`` decided before that can reach the host after the host
       sent the ``CLOSE``, within the bound given under Grants. Packets
       already granted are sent, resends and acknowledgments go on, and
       ``QP_CLOSED`` follows when every PSN is acknowledged.
   * - ``RESET`` against traffic in flight
     - The frame on the wire and a frame already committed go out
       unchanged. Packets of the QP that were granted but not committed
       are discarded in grant order without reaching the wire or the
       SDRAM, and the host still pushes their payload. Acknowledgments for
       the QP taken after the reset are dropped and counted.
   * - ``RESET`` and grants, credits or completions already sent
     - ``GRANT``, ``WR_CREDIT`` and ``COMPLETION`` frames sent before the
       slice took the reset can reach the host after the host sent it, but
       always ahead of the ``QP_CLOSED`` event that answers the reset. The
       slice sends none for the QP after that event, apart from the grants
       still open when a side comes up, which it sends again (Grants).
   * - A work request and a grant of the same QP
     - They are taken one after the other, work requests first. A grant
       sees every work request taken before it. ``WR_CREDIT`` is sent by
       the event that grants the last packet of a message, so the entry is
       free when the credit leaves. A work request that finds both entries
       in use, or a QP that is not OPEN, is dropped with ``WR_OVERFLOW``.
   * - A link-down sweep and other events of the port
     - Sweep steps go first. ``PORT_DOWN`` comes before any
       ``QP_ERROR``, and the QPs go to ERROR in QP order. An event for a QP
       that the sweep has passed finds it in ERROR. An event for a QP not
       yet reached is handled normally.
   * - Block allocation and release on one port's free list
     - Both are engine events of the port and never meet. A packet that
       needs a block from an empty list waits, and releases by later
       acknowledgments refill the list.
   * - Two ports on one SDRAM
     - The two ports' regions are disjoint. Each port's reads are answered
       in request order and its writes are done in order. Between the two
       ports the order is free, and reads go before writes, except that a
       read of a slot never passes a queued write of that slot and a write
       never passes a queued read of it.
   * - Two statistics increments in one cycle
     - Every port can present one increment in the same cycle, four in
       all, and none is lost. The sent, resent and timeout bits of one
       record each count once. Above the rule of two records in any 12
       cycles per port, and up to one record per cycle on every port, none
       is lost while the records of each port fall on at most four QPs at a
       time.
   * - A ``STAT_CTRL`` read and increments of its QP
     - The read returns the three counters of a QP from one word, as they
       stood between two increments. It counts every record presented
       before the write to ``STAT_CTRL`` began, and bit 31 clears at most
       6 core cycles after the unit takes that write, whatever the record
       rate.
   * - Two events on the event counters in one cycle
     - Each counter has its own event bit, and all events of one cycle
       are counted.
   * - A ``COUNT`` read and events on its line
     - The read returns the count as it stood at one core cycle between the
       SCK rise of the last address bit and the SCK rise of the last
       turnaround bit. An event in that window may or may not be counted.
   * - An ``RX_CREDIT`` and a received frame
     - A frame is forwarded when the port holds a credit at the moment the
       whole frame is offered to the host link, and that credit is spent.
       A credit that arrives later does not bring a dropped frame back. At
       the pins, the order of a credit and a frame whose last bytes arrive
       within 0.5 us of each other is free.
   * - Grants, events and received frames toward the host
     - Within a port, grants keep PSN order and events keep the order of
       the events that made them. A completion, credit or engine event
       follows every grant of its port decided in the same event or before
       it, and a grant may overtake events made before it. Where records wait
       together, grants go first, then completions, credits and events,
       then received frames. Between the two ports of a side the order is
       free.
   * - A write of ``IRQ_STATUS`` and an interrupt event on the same bit
     - The event wins, and the bit stays set.
   * - A start in ``QPA_CTRL`` or ``STAT_CTRL`` while the previous one is
       busy
     - The write is ignored. Bit 31 reads 1 while a request is busy.
   * - A software MDIO command and polling
     - The command is taken between two polls.
