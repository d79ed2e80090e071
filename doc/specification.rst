Specification of the transmit slice
===================================

The slice is a four-port RDMA transmit engine on an LFE5U-85F, speed
grade 8, in the CABGA554 package. It sits between the host controller and
four RGMII gigabit PHYs. The host posts work requests over two
source-synchronous LVDS sub-links and pushes each packet's payload when
the slice grants it. Every packet goes to the wire straight from staging
and is also written into a per-port retention pool in SDRAM.
Acknowledgments update a 256-PSN bitmap per QP, and the holes are resent
from SDRAM, interleaved with new packets under each QP's window and rate
limit. Received frames that are not acknowledgments go to the host.

The device is split into two halves. The left half serves ports 0 and 1
with the left SDRAM and the left sub-link, and the right half serves ports
2 and 3 with the right SDRAM and sub-link. Only the registers, the
statistics and the SPI port are shared, so no wide path crosses the die.

What is seen at the pins and registers is given in the note "Interface of
the transmit slice", the rules between units in "Unit boundaries", the
clocks and resets in "Clocks and resets" and the pins in "Pin and bank
plan".

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Clocks
   * - RGMII receiver, ACK parser, receive forwarding
     - ``port_rx``
     - 4
     - ``rx_clk[n]``, core
   * - RGMII transmitter
     - ``port_tx_mac``
     - 4
     - core, ``tx_clk``
   * - Retransmission engine and scheduler
     - ``tx_control``
     - 4
     - core
   * - Frame builder, IPv4 and UDP checksums, FCS
     - ``frame_builder``
     - 4
     - core
   * - SDRAM controller and retention pool
     - ``retention_side``
     - 2
     - core, ``sdram_clk``
   * - Host link, framing and credits
     - ``host_link``
     - 1, with two sides
     - core, ``link_l``, ``link_r``
   * - Registers, statistics, SPI and MDIO
     - ``regs``
     - 1
     - core
   * - PLLs, clock monitors and resets
     - ``clock_reset``
     - 1
     - all

Line rate and frames
--------------------

A data frame carries 14 bytes of Ethernet header, 20 of IPv4, 8 of UDP,
16 of transport header, the payload and 4 bytes of FCS. A maximum frame is
therefore 58 + 1,024 + 4 = 1,086 bytes. With preamble and inter-frame gap
it takes 1,106 byte times on the wire, which is 8.85 us at 1 Gb/s. The
figures we use below are:

.. list-table::
   :header-rows: 1

   * - Frame
     - Bytes with FCS
     - Wire time
   * - maximum data frame
     - 1,086
     - 8.85 us
   * - minimum data frame (1 byte of payload, padded)
     - 64
     - 0.67 us
   * - acknowledgment
     - 94
     - 0.91 us
   * - keepalive
     - 64
     - 0.67 us
   * - largest received frame (longer ones are dropped)
     - 1,522
     - 12.34 us

At maximum frames a port carries 1,024 / 1,106 of its line rate as
payload, which is 0.926 Gb/s.

Core path
---------

The core path is 64 bits wide at 90 MHz, so one stream carries 5.76 Gb/s.
The four ports together send 4 Gb/s of frames, so even a path shared by
all four has a margin of 1.44. A port's own stream needs one beat per 8
bytes. A maximum frame is 136 beats (1.51 us of core time) against 8.85 us
on the wire, so a port's stream is busy at most 17% of the time.

The engine serves one event at a time, each a read-check-modify-write of
one QP's words taking 11 to 31 cycles. Its heaviest load is one-packet
messages of one byte at the frame rate, one frame per 0.67 us (60.5 core
cycles). Every packet then takes three events of 11 cycles, a work
request, a grant and a commit. The peer owes each packet an
acknowledgment but sends at most one per 0.91 us, which is 0.74 per
packet, and one that moves base by a few PSNs takes 16 cycles. That is
44.8 cycles per packet, and we keep the engine below 48 so that expiries,
commands and the longer events fit in the rest. The commit of each frame
also waits for the event in progress and for the builder, 49 cycles plus
that wait per frame, and the MAC's queue of 3.7 minimum frames rides out
a long wait. The note "Transmit control" gives the cycles of every event
and both loops.

Retention pool
--------------

Each port owns 16 MB of its side's SDRAM. A slot is 1,040 bytes (a
16-byte slot header and up to 1,024 bytes of payload), a block is 16 slots
(16,640 bytes), and 1,008 blocks (16,773,120 bytes) fit in 16 MiB, which
leaves 4,096 bytes unused. The block of a QP holds the 16 PSNs that share
PSN bits 23:4.

A window is at most 240 PSNs, so it spans at most 16 groups. With all 256
QPs at full windows a port could need 4,096 blocks, four times the pool.
The pool can therefore fill, and a full pool only holds back packets that
need a new block. At line rate the pool holds 16,773,120 bytes / (1 Gb/s
x 1,040 / 1,106) = 143 ms of traffic.

SDRAM bandwidth
---------------

Each side has one 32-bit SDR SDRAM at 133.33 MHz, whose peak is 4.27 Gb/s.
The specification budgets 70% of it, 2.98 Gb/s.

Every frame a port sends is either a first transmission, which writes one
slot, or a resend, which reads one. A port therefore moves at most
1 Gb/s x 1,040 / 1,106 = 0.94 Gb/s, and the two ports of a side 1.88 Gb/s.
This is 63% of the budgeted 2.98 Gb/s.

We check the 70% figure against the device's own overheads, using the
SDRAM figures of the interface note, which are assumed for a -7 part:

* Refresh costs tRP + tRFC = 11 clocks every 15.6 us (2,083 clocks), about
  0.5%.
* A burst of up to 64 words costs about 8 clocks of activate, CAS latency,
  precharge and bus turnaround. A 1,040-byte slot is 260 words in five
  bursts, and a sixth where it crosses a 2 KB row, so it takes about
  308 clocks, an efficiency of 84%.
* Two ports at maximum frames need 2 x 308 clocks per 8.85 us (1,180
  clocks), so the SDRAM is at most 52% busy. Minimum frames need about 14
  clocks per slot per 0.67 us, which is 31%.

The 70% budget is therefore conservative. Reads go before writes. A read
of a slot whose write is still queued waits for that write, because a NAK
can return before the first transmission's write has drained.

Host link
---------

Each side has five lanes each way at 600 Mb/s. After 8b/10b a side
carries 2.4 Gb/s each way, which is one byte every 3.33 ns and one
five-byte column every 16.7 ns. A link frame costs its 16-byte header,
body and 4-byte CRC rounded up to whole columns, plus a start and an end
column. An align column at least every 128 columns adds 1/127.

.. list-table::
   :header-rows: 1

   * - Direction and load, per side
     - Link frame
     - Share of 2.4 Gb/s
   * - to the slice, payload of two ports at maximum frames
     - 211 columns per 8.85 us per port
     - 80%
   * - to the slice, one-packet messages of 1,024 bytes (payload and work request)
     - 217 columns per 8.85 us per port
     - 82%
   * - to the slice, one-packet messages of 1 byte (payload and work request)
     - 13 columns per 0.67 us per port
     - 65%
   * - to the host, received frames of 1,518 bytes on both ports at line rate
     - 310 columns per 12.34 us per port
     - 84%
   * - to the host, received frames of 60 bytes on both ports at line rate
     - 18 columns per 0.67 us per port
     - 90%
   * - to the host, grant, completion and credits for one-packet messages of 1 byte
     - 18.4 columns per 0.67 us per port
     - 92%

Each load alone fits, but the last two together do not. Received frames
for the host are rare in our racks, because acknowledgments and keepalives
end in the slice. Toward the host, grants go first, then completions,
credits and events, then received frames. A received frame that finds the
port's 4 KB forwarding buffer full is dropped and counted. New traffic is
never held back by received frames.

Staging depth
-------------

Each port has 8 KB of new-payload staging and never has more granted
payload outstanding than fits in it. A staged packet takes its payload and
an 8-byte sum word, because the grants sit in a descriptor ring of their
own. A maximum packet therefore needs 1,032 bytes, and 8 KB holds seven of
them. To keep the wire busy, the grants outstanding must
cover the grant round trip plus the frame on the wire and the committed
frame.

.. list-table::
   :header-rows: 1

   * - Step of the grant round trip
     - Time
   * - grant waits behind a received frame of 1,518 bytes toward the host (310 columns), and up to 16 queued columns of the frame before it
     - 5.44 us
   * - grant frame (6 columns)
     - 0.10 us
   * - link latency in the slice, both ways (gearbox, deskew, CDC)
     - 0.40 us
   * - host turnaround (assumed)
     - 5.00 us
   * - payload waits behind the sibling port's payload frame
     - 3.52 us
   * - payload frame (211 columns), whole in staging before use
     - 3.52 us
   * - the next grant, from the builder freeing room to the framer (60 core cycles, below)
     - 0.67 us
   * - total
     - 18.65 us

The host turnaround is an assumed figure of the host controller, and the
full-length rate run (``rate_full``) uses it in the host model. In
18.65 us a port sends 2.11 maximum frames. With the frame on the wire and
the committed frame, 4.11 packets must be granted ahead, and staging holds
seven. The other 2.89 packets cover 25.6 us more, so the port keeps line
rate for a host turnaround of up to about 30 us.

Staging credit and grant order
------------------------------

Each engine keeps its port's staging credit, 1,024 words and 32
descriptors, in ``tx_control``. It decides a grant only while it holds 129
words (a sum word and 1,024 bytes) and a descriptor, and only while the
port's side is up. When the grant leaves the engine it takes the packet's
own words and a descriptor, and staging gives them back when the frame
builder takes the packet's last word. The engine thus counts every grant
that it has decided and staging has not yet freed, and staging takes each
grant as it comes.

The room that the builder frees turns into the next grant in these steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - return through staging and ``tx_control`` into the room flag
     - 3
   * - the scheduler's grant room and the engine's registered choice
     - 2
   * - the event in progress and the sources ahead of a grant
     - up to about 40
   * - the grant event up to the framer (below)
     - about 15
   * - total
     - about 60 (0.67 us)

The staging budget above charges the 0.67 us. At minimum frames (0.672 us)
a port sends 27.8 frames in the 18.65 us round trip, so with the frame on
the wire and the committed frame 29.8 grants must be outstanding against
the 32 descriptors. The other 2.2 cover 1.5 us, so the port keeps line rate
at minimum frames for a host turnaround of up to about 6.5 us.

A decided grant reaches the host without waiting for room:

.. list-table::
   :header-rows: 1

   * - Step, from the cycle in which the grant leaves the engine
     - Core cycles
     - Time
   * - region stage, descriptor ring write and send-head read
     - 4
     - 0.04 us
   * - record choice and the framer's record hold
     - 2
     - 0.02 us
   * - framer, transmit crossing and lanes up to the start column
     -
     - 0.12 us
   * - total, 185 ns at most in the host link's traffic bench
     -
     - 0.19 us

Besides, it waits only for the rest of the frames toward the host that the
framer started before the grant reached it, 6 cycles (0.07 us) after the
grant left the engine, for one control frame already handed to the framer
and for the ``GRANT`` frames of the side ahead of it. A received frame
that starts just as the grant arrives therefore delays it by up to
5.44 us, which the staging budget charges. The interface gives 0.3 us for
the fixed part. The engine decides the grant 1 cycle before it leaves, 8
to 10 cycles after it takes the grant event.

The host-event records of an event (``COMPLETION``, ``WR_CREDIT``,
``EVENT``) leave the engine one cycle after the decision at the earliest
and pass two one-record stages, so without a rule they would reach the
merge in ``link_core_tx`` two cycles ahead of their grant, and much
further ahead whenever a grant waited. Each record therefore carries the
port's count of decided grants from the cycle in which it leaves the
engine, including a grant still in the engine's register. The host link
tests the record from the cycle it arrives and takes it toward the merge
only once staging has handed that many grants toward the host. The order
rests on counts and not on the latencies of the two paths, and a record
follows its grant by about four cycles. ``PAYLOAD_ERROR`` is raised in
the host link and carries no count. The rule was checked in a Murphi model
before the RTL was written (note "Protocol models", Grant-order model).

Message rate of one QP
----------------------

Each QP has two work-request entries. An entry is freed when the last
packet of its message is granted, and it is filled again only after
``WR_CREDIT`` has reached the host and the next ``WORK_REQUEST`` has come
back.

.. list-table::
   :header-rows: 1

   * - Step of the credit round trip
     - Time
   * - ``GRANT`` frame of the message's last packet, which goes first (6 columns)
     - 0.10 us
   * - ``WR_CREDIT`` frame (6 columns)
     - 0.10 us
   * - link latency in the slice, both ways
     - 0.40 us
   * - host turnaround (assumed)
     - 5.00 us
   * - ``WORK_REQUEST`` frame (6 columns)
     - 0.10 us
   * - total
     - 5.70 us

This is a limit of the slice. One QP starts at most two messages per
5.7 us, about 351,000 messages per second. With 1-byte messages (0.67 us
per frame) one QP fills at most 23.6% of its port's frames, and five QPs
are needed for line rate. One QP alone reaches line rate only with
messages of 274 bytes or more, whose frames take 274 + 82 = 356 byte
times (2.85 us). The full-length rate run records the figure for one QP
with 1-byte messages.

Host commands
-------------

The engine takes a host command as one event, ahead of grants and timer
expiries but behind sweep steps, acknowledgments and frame requests
(engine note, section "Event pipeline"). How fast it takes commands
therefore depends on the rest of its port's load, and during a sweep it
takes none. Without flow control the work-request credits alone allow a
backlog far beyond any queue we can afford. A host can open 256 QPs on a
port and at once send the 512 work requests of their credits. At the
side's rate of 9.9 M command frames per second these 768 frames arrive in
77.6 us, and the engine takes an ``OPEN`` in 24 cycles and a work request
in 12, so 442 still wait when the last one arrives. Holding that on every
port would take two more EBRs per port, against the 160 that the design
keeps to, and ``RESET`` frames are not bounded at all.

Each port therefore queues 128 commands in the host link, and the host
holds a credit for them (interface, section "Host link"). The slice
returns places in ``COMMAND_CREDIT`` frames of at least 16 places, so a
host that keeps the credit never finds the queue full, whatever the engine
does. While the engine is busy with a sweep or with resends, the host's
commands wait at the host instead.

The credit must not hold back a port that runs one-packet messages at one
work request per minimum frame (1.488 per us). Its round trip is:

.. list-table::
   :header-rows: 1

   * - Step of the command credit round trip
     - Time
   * - ``WORK_REQUEST`` frame (6 columns)
     - 0.10 us
   * - link latency in the slice, both ways
     - 0.40 us
   * - record moved to the queue's head, which frees its place
     - 0.05 us
   * - 16 places gathered for one ``COMMAND_CREDIT``, at 1.488 per us
     - 10.75 us
   * - ``COMMAND_CREDIT`` waits behind a received frame of 1,518 bytes toward the host
     - 5.44 us
   * - ``COMMAND_CREDIT`` frame (6 columns)
     - 0.10 us
   * - host turnaround (assumed)
     - 5.00 us
   * - total
     - 21.84 us

At 1.488 per us that is 33 places in flight against 128, so the credit
never holds such a host back while the queue stays short. A record moves
to the head as soon as the engine has taken the one before it, and the
engine takes commands faster than they come at this rate, even with the
port at full load. The event lengths are those of the engine note, and
shorter events only add to the margin.

.. list-table::
   :header-rows: 1

   * - Engine work per minimum frame (60.5 cycles)
     - Cycles
   * - acknowledgments, one per 82 cycles at 30 cycles each
     - 22.1
   * - one commit
     - 12
   * - indirect accesses, 12 cycles per 5.6 us of SPI
     - 1.4
   * - one work request
     - 12
   * - total
     - 47.5

When most frames of the port are resends, a lookup takes 33 cycles instead
of a commit's 12, and grants and commands fall behind the wire. The credit
then runs out and the host waits, which costs new messages only while the
port is busy resending.

Each ``COMMAND_CREDIT`` is one 6-column frame toward the host per 16
commands, which adds 0.4 columns per one-byte message to the side's load.

Acknowledgments
---------------

The receiver at the far end is ours, and its rules size the slice's
timers. It owes a QP an acknowledgment on every packet with ACK_REQ, on a
packet that opens a new gap, and 20 us after any packet that no
acknowledgment has yet covered (delayed acknowledgment). It keeps at most
one owed acknowledgment per QP and builds it from the QP's state when its
wire takes it, so one frame answers every request that came before it.

The sender sets ACK_REQ on every resend, on the last packet of a message,
on each PSN whose bits 3:0 are 15 and on the packet that fills the window.
These requests alone do not bound the time to an acknowledgment. Sixteen
maximum packets carry 131,072 bits, so a QP sending below 262 Mb/s can go
a whole ``PORT_TIMEOUT`` (500 us) without a request, and each timeout
resends [base, next) at line rate. The delayed acknowledgment closes this.
A packet that no acknowledgment has covered is answered within the
following time, plus the network's own delay:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - delayed acknowledgment
     - 20 us
   * - owed acknowledgments of the other 255 QPs of the port, 0.91 us each
     - 233 us
   * - one maximum frame already on the peer's wire
     - 12 us
   * - the acknowledgment itself
     - 1 us
   * - applied in the slice
     - 3 us
   * - total
     - 269 us

This assumes that the peer sends owed acknowledgments ahead of its other
frames, apart from one frame already started. Base therefore advances
within about 270 us of the oldest outstanding packet on a QP without
loss, and the deadline restarts with it. A QP
without loss never times out, whatever its rate, and ``slow_qp_no_loss``
checks that ``STAT_TIMEOUTS`` stays 0 for rate-limited QPs.

The merge also bounds the load on the peer's wire. An acknowledgment takes
114 byte times against 84 for a minimum data frame, so answering every
request one by one would need more than the whole wire for one-packet
messages under 32 bytes (136% at 1 byte), and the lag would grow without
bound. With one owed acknowledgment per QP the queue never holds more than
256, and the 233 us above bounds the lag at any message rate.

NAK to first resend
-------------------

The deadline is 12 us from the NAK's last byte to the first byte of its
first resend. We measure it at the RGMII pins, from the last FCS nibble of
the NAK on RXD to TX_CTL rising for the resend's preamble.

A resend is committed like any other frame, when the frame on the wire has
at most 2 us left, and it goes out cut-through. The builder writes the
frame into the transmit FIFO as its slot arrives from SDRAM, and the MAC
starts a frame once its last word or at least 16 words (128 bytes, 1.02 us
of wire) are queued. A resend must reach that threshold within the commit
lead.

.. list-table::
   :header-rows: 1

   * - Step from the frame request
     - Time
   * - frame request waits behind one engine event (31 cycles)
     - 0.34 us
   * - first-resend pick, hole search and block-map read (32 cycles)
     - 0.36 us
   * - SDRAM first word, behind the sibling port's 64-word burst, a
       refresh, activate, CAS and CDC
     - 0.70 us
   * - slot header and 70 bytes of payload (22 words), which with the 58
       header bytes make the MAC's 16 words
     - 0.17 us
   * - builder start and transmit CDC
     - 0.25 us
   * - total
     - 1.82 us

This leaves 0.18 us of the 2 us lead, so a resend leaves no gap on the
wire. Once started, the frame must not run dry. The longest break in a
port's read is the sibling port's 64-word burst with its 8 clocks of
overhead and a refresh of 11 clocks, 83 clocks or 0.65 us with the CDC,
and the 16 queued words cover 1.02 us. Between breaks the SDRAM moves
533 MB/s and alternates between the two ports burst by burst. Each port's
read gets at least 267 MB/s against 125 MB/s of wire, so the FIFO refills.

A NAK reaches the engine 0.10 us after its last byte. NAKs go ahead of
frame requests in the engine, so a NAK misses a commit only when the pick
for that commit is already in the pipeline. The worst case is a NAK that
arrives just after the pick of a maximum frame. That frame starts at most
2.00 us later and takes 8.85 us, and the resend is picked at the next
commit and starts as the wire frees. The NAK's own event (at most 0.34
us) ends long before that commit. The resend then starts after
0.10 + 2.00 + 8.85 = 10.95 us, a margin of 1.05 us.

A QP in recovery draws a NAK for almost every resend while holes remain.
Only a NAK that starts a round, or raises the highest SACKed PSN over a
PSN that is neither acknowledged nor marked, puts its QP in the NAK
first-resend queue. The other NAKs only merge their bitmaps, so a
recovering QP never stands in the queue ahead of another QP's new round.

When k NAKs on one port start recovery rounds within one frame time,
their first resends go out one after another. The k-th can start only
after k - 1 further maximum frames, so its bound is
12 + (k - 1) x 8.85 us. The 12 us deadline holds for a NAK that finds no
other first resend due on its port.

Link down
---------

A copper PHY can report link up for hundreds of milliseconds after a
cable is pulled, so the slice watches the traffic itself. The peer starts
some frame to each port at most 10 us after the end of its previous one,
and ``PORT_SILENCE`` (850 us) without a good frame declares the link down.
The count restarts at the end of every good frame. Frames toward the slice
are at most 1,522 bytes with the FCS (12.34 us), and a longer one is
counted and dropped like a bad one. MDIO polling, RGMII in-band status and
the receive-clock monitor also declare the link down.

A silence runs from the end of one good frame to the end of the next, so
it spans the lost frames, the gaps around them and the good frame that
ends it. The limit must ride out ordinary loss:

* 64 maximum frames lost back to back span 64 x 12.34 = 789 us. With a
  10 us gap on either side and a maximum good frame after them, the
  silence is at most 822 us, 28 us below the limit.
* On an idle port, 64 lost keepalives give at most
  65 x (10 + 0.67) = 694 us. Where the peer sends only acknowledgments and
  keepalives, any 64 lost in a row give at most 65 x (10 + 0.91) = 709 us.
* 64 lost maximum frames that each leave a full 10 us gap after them span
  up to 65 x 22.34 = 1,452 us and take the link down. Frames that long
  toward the slice are frames for the host, which are rare in our racks,
  and we accept this case as a dropped link.
* At 1% random loss, even frames of 22.34 us each (a maximum frame and a
  full gap) need 38 lost in a row to fill 850 us, a probability of
  10^-76.

And the whole chain must fit in 1 ms:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - silence count, with the 1 us tick
     - 851 us
   * - engine sweep of 256 QPs to ERROR, one event of 15 cycles each
     - 43 us
   * - freeing up to 1,008 blocks, one per cycle
     - 11 us
   * - ``PORT_DOWN`` and 256 ``QP_ERROR`` events of 6 columns, sharing the side with the sibling port
     - 52 us
   * - behind one received frame of 1,518 bytes toward the host
     - 5 us
   * - total, without any overlap
     - 962 us

The other three ports keep running, because every shared FIFO drops the
dead port's entries.

Closing and re-opening a QP
---------------------------

``RESET`` answers with ``QP_CLOSED``, whose argument is the QP's next PSN.
The host opens the QP again only after that event, and with a start PSN
at least 256 after it (and less than 2^23 after it, so that it still
counts as after). The peer's receiver is opened at the same start PSN.

A delayed acknowledgment of the old QP can still arrive after the new
``OPEN``. Its cumulative PSN is at most the old next PSN, because the
slice drops any acknowledgment whose cumulative PSN is after next, and
its bitmap covers at most the 256 PSNs from there. Every PSN it names
therefore lies before the new base. It moves neither base nor the highest
SACKed PSN and merges nothing. With a reused start PSN it could do all
three, and complete messages that the peer never received.

Memories
--------

The figures below are from synthesizing each unit alone with
``synth_ecp5 -nowidelut``, as the build flow does (commit bb8eed2). The
estimate is the specification's.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Estimate per copy
     - Built per copy
     - Estimate, all copies
     - Built, all copies
     - Contents as built
   * - ``tx_control`` (engine and scheduler)
     - 4
     - 16 (14 + 2)
     - 27
     - 64
     - 108
     - bitmaps and context with the work-request entries (16), block map
       (3), block table (1), free list (1), timers (1), token buckets (2),
       first-resend queues (1), staged and discard counts (1), staged
       descriptors (1)
   * - ``port_rx`` and ``port_tx_mac``
     - 4
     - 5
     - 5 (4 + 1)
     - 20
     - 20
     - receive crossing FIFO (2), 4 KB forwarding buffer (2), transmit
       crossing FIFO (1)
   * - ``frame_builder``
     - 4
     - 4
     - 4
     - 16
     - 16
     - header templates (2), resend slot (2)
   * - ``retention_side``
     - 2
     - 4
     - 4
     - 8
     - 8
     - the two ports' 512-beat write-data FIFOs (2 each)
   * - ``host_link``
     - 1
     - 24
     - 32
     - 24
     - 32
     - per port a payload ring (4) and a grant descriptor ring (2), per
       side the received-word and body crossing FIFOs (2 each)
   * - ``regs``
     - 1
     - 4
     - 4
     - 4
     - 4
     - statistics of ports 0 and 1 (2), of ports 2 and 3 (2)
   * - total
     -
     -
     -
     - 136
     - 188
     - of 208 (90%)

Our count stood at 148 once the block map was added and at 160 once the
work-request tables were. The units as built take 188, which fits in 208
with 20 to spare. The estimate of 136 stays as it is.

* The engine keeps both work-request entries of a QP in its context word
  B, in the same RAM as the bitmaps, so the three EBRs per port that we
  had set aside for separate tables are not used.
* Each ``tx_control`` takes 27 EBRs against the 19 that the estimate and
  the block map come to. The bitmap and context RAM takes 16 where 12
  would hold it, because it is built of 9-bit columns (``doc/engine.rst``,
  Memories). The timers and token buckets take three where the scheduler
  was given two. Both first-resend queues share one EBR (512 by 8), where
  we had planned distributed RAM. The staged and discard counts and the
  staged descriptors take one each.
* ``host_link`` takes 32 against 24, because each port's grants went to a
  descriptor ring of two EBRs of their own. It keeps no work-request
  queues and no deskew memory.
* ``regs`` takes the 4 given to the statistics, which fill them exactly.
  Its figure comes from synthesizing the unit alone after the statistics
  were merged into shared RAMs and the event counters and register
  shadow were moved to LUT RAM. It took 16 before, with half of each
  port's two statistics EBRs unused. The next section gives the layout.

Statistics and counter storage
------------------------------

The statistics of 1,024 QPs by 72 bits are 73,728 bits, which is exactly
four EBRs of 512 words by 36 bits. We build them as two RAMs of 512 words
by 72 bits, one for ports 0 and 1 and one for ports 2 and 3. Each RAM has
one read and one write port, so it takes one read-modify-write per core
cycle, and a word is written two cycles after its read.

* A record waits in one of four slots of its port. A record joins the slot
  that already holds its QP, so a slot can gather several records.
* Each cycle one entry is chosen for the next cycle: the register read if
  one is waiting, and otherwise one slot, taking the two ports in turn.
  The choice is registered, which keeps the arbitration off the RAM
  address.
* A slot allocated while its QP leaves for the RAM waits one cycle, so two
  entries of one QP issue at least three cycles apart and the RAM is never
  read at the word it writes in that cycle.

At the rule of the note "Unit boundaries" (at most two records in any 12
cycles per port) a RAM sees at most four records in 12 cycles. A register
read comes at most once per SPI frame of at least 56 bits, which is 504
core cycles at 10 MHz. The RAM is therefore busy in at most 5 of 12
cycles. A slot issues within 8 cycles of its record, well before the
port's third record can come, so no port has more than two slots in
use.

The register read goes ahead of every record, and no slot is chosen while
it waits. It waits only for an entry of its own QP that would still be
written at its issue, which is at most one, so it is done at most 5 cycles
after its start at any record rate, and ``STAT_CTRL`` bit 31 clears at
most 6 core cycles after the write that started it. Above the rule, with a record
on every cycle of every port, counts stay exact while the records of each
port fall on at most four QPs at a time, and a slot holds up to 15 of
each count. Simulation stops on a lost record, a slot count that
overflows, a read that is not done within its bound and a RAM read of
the word being written.

The 184 event counters sit in seven columns of LUT RAM (96 blocks of 16
words by 4 bits). Each column visits one row per cycle, and its one adder
adds what the row's pending count has gained since the last visit to the
row's 32-bit total.

* Lines 0 to 159 fill five columns of 32 rows, line k in row k mod 32 of
  column k / 32. In the 32 cycles between two visits a line sees at most
  3 events at the 11-cycle spacing of the note "Unit boundaries", 4 at
  the 8-cycle spacing and 1 at the 60-cycle spacing, so its pending count
  has 2, 3 or 1 bits.
* The receive error and overrun lines, the link lines and the SDRAM lines
  can pulse on every cycle. They fill two columns of 16 rows with 5
  pending bits, which hold the 16 events of one round.
* A pending count is never cleared. It equals the low bits of its row's
  total, so the RAM word holds the total alone, and the gain since the
  last visit is the pending count less those low bits. Two-bit counts run
  in Gray code, which takes one LUT per count where binary takes two.

The read/write registers of 16 bits and more are read back from a LUT RAM
shadow of 32 words (16 blocks), and the narrow ones from their flops.

The SPI port, the interrupt edge registers and the pending counts act on
their inputs in the first cycle after a reset, so they take the unit's
reset itself. The other registers take registered copies of it, which are
released one cycle later: one for the registers of ports 0 and 1, one for
ports 2 and 3, one for the control registers, the statistics and MDIO,
and one in each counter column for its sweep. The statistics' entry
register has no reset, so a record in the first cycle after a reset is
still counted.

A register keeps a reset only where its value after the reset is read,
is seen at a port or is given in the note "Interface of the transmit
slice". Registers that are loaded before every use have none:

* the QP and port fields of ``QPA_CTRL`` and ``STAT_CTRL`` and the access
  timer, which the starting write loads and which are read only while the
  access is busy (their read-back comes from the shadow)
* the counter read strobes and each column's write row, which take their
  first value while the sweep reset still holds the capture flag and the
  write enable low
* the SPI data and MDIO read data synchronizers, which are sampled only
  inside a frame
* the shift, frame, read data and statistics pipeline registers

``QPA_WDATA`` keeps its reset because a write access can start before it
has been written, and that access must carry 0.

Logic
-----

We count LUT-equivalents as LUT4 plus two per CCU2C, from the same
per-unit synthesis. The estimate for ``tx_control`` includes about 1,000
LUTs per port for the decided plan changes: two first-resend queues with
their per-QP flags (about 600), the work-request entries and credits
(about 300), and the round mark and ACK_REQ tests (about 100). The other
estimates are the specification's.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Estimate per copy
     - Built per copy
     - Estimate, all copies
     - Built, all copies
     - Built less estimate
   * - ``tx_control``
     - 4
     - 6,300 (5,300 + 1,000)
     - 5,716 (4,868 LUT4, 424 CCU2C)
     - 25,200
     - 22,864
     - -2,336 (-9%)
   * - ``port_rx`` and ``port_tx_mac``
     - 4
     - 3,300
     - 1,354 (914 + 440)
     - 13,200
     - 5,416
     - -7,784 (-59%)
   * - ``frame_builder``
     - 4
     - 2,200
     - 1,921 (1,809 LUT4, 56 CCU2C)
     - 8,800
     - 7,684
     - -1,116 (-13%)
   * - ``retention_side``
     - 2
     - 2,000
     - 1,968 (1,480 LUT4, 244 CCU2C)
     - 4,000
     - 3,936
     - -64 (-2%)
   * - ``host_link``
     - 1
     - 4,500
     - 11,803 (10,095 LUT4, 854 CCU2C)
     - 4,500
     - 11,803
     - +7,303 (+162%)
   * - ``regs``
     - 1
     - 1,800
     - 3,438 (2,768 LUT4, 335 CCU2C), and 112 LUT RAMs
     - 1,800
     - 3,438
     - +1,638 (+91%)
   * - total
     -
     -
     -
     - 57,500
     - 55,141
     - -2,359 (-4%)

The units together are now under the estimate with the decided changes,
and about 1,600 above the specification's 53,500 (unit synthesis of commit
``184125a``, LUT RAMs not counted). Two units are still over:

* ``host_link`` by 7,303 LUTs, about 2.6 times its estimate. Its lanes
  share decoders and encoders in pairs and its queues are in LUT RAM, and
  what is left is mostly the framers' byte selection, the CRC networks and
  the core-side units.
* ``regs`` by 1,638, about 1.9 times, and its 112 LUT RAMs come on top.
  Placed alone out of context it takes 4,365 logic cells, against 2,912
  when it had 16 EBRs. The seven counter columns take about 1,900 LUT
  sites (LUT4, two per CCU2C and six per LUT RAM) of the unit's 4,107,
  the two statistics pairs about 1,130 and the register file with its
  shadow about 850. The statistics' waiting slots take about 720 LUT4
  more than the four separate pipelines did, and they are needed only
  above the rule of two records in 12 cycles, where two slots per port
  would do. Freeing the 12 EBRs cost 907 LUT-equivalents, 334 flip-flops
  and the 159 LUT RAMs of that build.
* The counter columns were then rebuilt without a change at the unit's
  ports. Their RAM words hold the totals alone, the columns are 32 or 16
  rows deep, which leaves one read multiplexer level, and the two-bit
  pending counts run in Gray code. The statistics' read register and the
  second shadow stage were dropped, and the shadow shrank to 32 words.
  The unit went from 4,614 to 4,107 LUT sites (from 3,206 to 2,765 LUT4,
  227 to 335 CCU2C and 159 to 112 LUT RAMs) and from 3,671 to 3,073
  flip-flops, still within its 4 EBRs.

The first whole-design placements were made at 90% of the logic, with
these units 67,722 LUT-equivalents in all, and neither router converged
(``runs/pnr-full-1``). Each unit was then cut without a change at its
ports, as its design note and run record describe.

With the cut units the design placed on every seed but still did not
route, because the placer scattered each unit's block RAMs over all four
EBR rows. The block RAMs are now fixed to planned sites
(``flow/floorplan.py``): the host link and the ports on the top row, one
transmit control per half on each of the two middle rows, and the
builders, retention FIFOs and statistics on the bottom row. With that and
a wider routing margin the whole design routes and a bitstream is written
(``runs/pnr-full-3``). The handshakes that crossed between distant units
were then given register stages, which added 3,702 flip-flops.

The whole design, stitched and packed by ``nextpnr-ecp5`` (commit
184125a), gives the figures below.

.. list-table::
   :header-rows: 1

   * - Resource
     - Estimate
     - Built
     - Device
     - Use as built
   * - LUTs
     - 53,500 (64%), 57,500 (69%) with the decided changes
     - 64,806 logic cells (``TRELLIS_COMB``)
     - 83,640
     - 77%
   * - flip-flops
     -
     - 49,295
     - 83,640
     - 59%
   * - EBRs
     - 136 (65%)
     - 160
     - 208
     - 77%
   * - multipliers (one per scheduler)
     - 4
     - 4
     - 156
     - 3%
   * - PLLs
     - 3
     - 3
     - 4
     - 75%
   * - I/O
     - 225 pins
     - 201 ports on 225 pins
     - 259 pins
     - 87%

The packed count is above the LUT-equivalents of the units because it
also holds the LUTs of 794 distributed RAMs (six cells each), the feed
cells of the carry chains, the top level's register stages and the clock
and reset logic. Moving 40 block RAMs into LUT RAM and logic took the
design from 73% of the logic cells (200 EBRs, commit 079f96c) to 80%, and
the cuts of ``runs/pnr-full-5`` brought it back to 77%. The 24 LVDS pairs of the host link are one
port each, which is why 201 ports take 225 pins.

Figures that disagree
---------------------

Where two of the specification's figures disagree, we keep the external
one and record the arithmetic here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Our arithmetic
     - Decision
   * - block RAMs
     - about 136
     - 160 as built, against 148 with the block map and 160 with the
       work-request tables
     - 136 stays the specification's estimate. The design as built fits in
       208 with 48 to spare.
   * - LUTs
     - about 53,500
     - 64,922 logic cells packed (commit f37564d)
     - 53,500 stays the specification's estimate. The design as built fills
       77% of the device's logic.
   * - pins
     - about 229 of 259
     - the top-level ports need 225
     - we use 225, and 34 pins stay free
   * - NAK to first resend
     - 12 us, one maximum frame of about 8.9 us plus 3 us of our own
     - 8.85 us plus at most 2.1 us of our own (10.95 us), but colliding
       NAKs need 12 + (k - 1) x 8.85 us
     - 12 us holds for a NAK with no other first resend due on its port.
       For colliding NAKs the requirement is not met, and their bound is
       recorded above
   * - SDRAM demand
     - up to the ports' 2 Gb/s of wire
     - 1.88 Gb/s, because a slot is 1,040 bytes per 1,106 byte times
     - 2 Gb/s stays the ceiling, and both are below 2.98 Gb/s

Decided plan changes
--------------------

These changes were made to the architecture plan after its review and
after the review of the changed plan. Each is already part of the sender
and receiver rules of the interface note or of the unit boundaries, and
the design review table gives the failing case behind each.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The peer starts some frame to each port at most 10 us after the end
       of its previous one, and 850 us of silence declares the link down
       (was a keepalive every 100 us and 400 us).
     - Four lost keepalives took a healthy link down about every 2.8 hours
       at 1% loss, and any 64-packet burst did so at once.
   * - ACK_REQ is also set on the packet with PSN bits 3:0 equal to 15 and
       on the packet that fills the window.
     - A message longer than the window asked for no acknowledgment and
       waited for the timeout every window.
   * - A NAK keeps the resent marks unless its highest PSN was first sent
       after the last resend of the round.
     - Clearing the marks on every NAK resent each hole still in flight,
       about once per frame time of round trip.
   * - Separate NAK and timeout first-resend queues per port, the NAK queue
       served first.
     - A NAK's first resend could wait behind many timeout first resends,
       far past 12 us.
   * - Two work-request entries per QP with per-QP ``WR_CREDIT``.
     - One slow QP could fill a shared work-request queue and stop every
       other QP of its port.
   * - The receiver owes an acknowledgment 20 us after any packet that no
       acknowledgment has covered.
     - A QP slower than 262 Mb/s saw no ACK_REQ within the timeout and
       timed out without any loss.
   * - The receiver keeps at most one owed acknowledgment per QP and
       builds it when it is sent.
     - Acknowledgments of one-packet messages under 32 bytes need more
       than the peer's whole wire, and the lag grew without bound.
   * - A NAK joins the NAK first-resend queue only when it starts a round
       or raises the highest SACKed PSN over an unmarked hole.
     - The NAKs drawn by a recovering QP's own resends kept putting it
       back in the queue ahead of other QPs' new rounds.
   * - Resends go cut-through, and the MAC starts a frame once its last
       word or 16 words are queued.
     - Waiting for the whole slot made a resend ready 3.4 us after its
       pick, past the 2 us commit lead.
   * - Frames toward the slice are at most 1,522 bytes with the FCS.
     - 64 lost frames of 2,051 bytes lasted 1,060 us, past the silence
       limit.
   * - ``QP_CLOSED`` carries the QP's next PSN, and a re-open starts at
       least 256 after it.
     - A delayed acknowledgment of the old QP moved the base of the new
       one when the start PSN was reused.
   * - The host holds a command credit of 128 places per port, returned in
       ``COMMAND_CREDIT`` frames of at least 16, and a command that finds its
       port's queue full is dropped and counted.
     - 256 ``OPEN`` frames and their 512 work requests sent back to back
       left 442 records waiting, and the full word buffer lost a word and
       took the side down.
   * - The engine keeps its port's staging credit and decides a grant
       only with room, and each host-event record carries the port's
       grant count, which the host link matches against the grants it has
       sent.
     - With room tested only in staging, three grants could be decided
       and wait while staging was full, and a ``WR_CREDIT`` or
       ``QP_CLOSED`` then reached the host ahead of its ``GRANT``.
