Transmit control
================

Each port has one ``tx_control``, which holds the port's retransmission
engine (``retx_engine``) and its scheduler (``scheduler``). The engine owns
all per-QP protocol state and changes it in events, one event at a time.
The scheduler owns the per-QP rate and timer state, decides what to ask the
engine for next, and commits frames to the builder. Everything runs on the
90 MHz core clock.

We follow the sender rules of the interface note and the decisions D1 to
D15 of the protocol models note. Where both were silent we decided as
listed under "Decisions" below.

Event pipeline
--------------

The engine takes an event from one of its sources, reads the QP's two
context words, works out the new state over a fixed series of steps and
writes the words back. The bitmaps are not held whole. They are streamed
through the event one 64-bit lane per cycle, read, changed and written
back as they pass, so one pair of SEC-DED decoders and one pair of encoders
serve every word and the range masks, merge, release and hole search are
64 bits wide. No second event starts before the last write is issued, so
two events of one QP never overlap and no bypass is needed.

Acknowledgments, work requests, QP commands and indirect accesses come
from units that the floorplan places far from the engine's EBR row, so
``tx_control`` takes each into a one-record register (``hold_stage``)
whose ready is itself a register. A record then reaches the engine one
cycle later, and a source can hand over a record at most every second
cycle, which is well above the engine's own rate of one event in about
ten cycles. The record stays in the register after the transfer until the
next one is taken.

The sources are taken in this order when several wait:

#. a step of a link-down or retention-lost sweep,
#. an acknowledgment with the NAK flag,
#. a frame request from the commit logic (resend lookup or commit of a
   staged packet),
#. any other acknowledgment,
#. a QP command,
#. an indirect QP access,
#. a work request,
#. a background request (a timer expiry ahead of a new-packet grant).

The choice is made a cycle ahead from the valids alone and registered. In
the next cycle the chosen source is taken if it is still valid and the
engine is idle with room for its host events, so the step, the event FIFO
room and the priority chain never meet in one path to the ready outputs.
A request that finds the engine idle therefore waits one cycle, and a
source that becomes valid after the choice waits for the next one even
when it ranks higher.

An indirect access is an event like any other, so an SPI write lands
between two events of the QP and a read returns the words as the previous
event left them. A window written this way applies from the next grant
event.

.. list-table:: Steps
   :header-rows: 1
   :widths: 15 85

   * - Step
     - Work
   * - IDLE
     - arbitration, copy of every source's record
   * - READ_A, READ_B
     - reads of context words A and B, and of the QP's staged and discard
       counts
   * - CHECK, DEC_A, DEC_B
     - SEC-DED syndromes, then the corrected word A and word B
   * - PLAN1
     - every PSN comparison of the event, in parallel
   * - PLAN2
     - new base and highest SACKed PSN, round start and end, grant length
       and flags, window test, all as selections among PLAN1 results
   * - LANES, DRAIN
     - the lane stream, for an applied acknowledgment, a resend lookup, an
       expiry that opens a round and an OPEN
   * - BITS
     - has-holes bit and the groups that the release range touches
   * - FIND, SLOT1, SLOT2, MARK
     - resend only: first hole from base, block-map read for the slot and
       a second pass over the hole's lane that sets its resent bit
   * - GMAP, GTABLE
     - grant only: block-map read or a block from the free list, block
       table update with the last-of-message flag
   * - WALK
     - one block-map and block-table read per 16-PSN group, to count
       completed messages and free blocks
   * - UPDATE
     - decisions, host event records, results for the scheduler
   * - APPLY
     - the decisions applied to the context registers
   * - WRITE_A, WRITE_B
     - SEC-DED encode and write of both context words and the counts, and
       the outputs to the scheduler from the new context

Lane stream
~~~~~~~~~~~

Lanes 0 to 3 are read in consecutive cycles, and each passes these stages:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - P1 to P3
     - RAM read, syndrome, correction; the keys of the four ranges are
       registered in P2
   * - M
     - the corrected acknowledged and resent lanes, the lane of the
       received bitmap, and the release, merge, hole and raised masks
   * - C
     - new acknowledged and resent bits and the hole lane, and new base
       against the lane; the write-back is encoded from C
   * - F
     - per group of eight: any hole and the lowest one, whether a group
       above the group of base holds a hole, and the lowest hole at or
       after base in the group of base
   * - G
     - first hole across lanes, has-holes and raised-hole bits

The five points that bound the ranges are old base, new base, merge stop,
new highest SACKed and kept highest SACKed. A range key gives each group
of eight bits one of four modes (out, in, start group, stop group) and two
8-bit patterns for the partial groups, so each mask bit is one LUT of four
inputs after the registered key. A range that starts and stops in one
group takes its bits from the start pattern.

Lanes come in index order. The hole search keeps the first lane with a
hole at or after the index of base and, apart from it, the first lane with
any hole. The first gives the first hole in PSN order, and when there is
none, the second gives a hole that wrapped below the index of base. Within
a lane, a hole at or after base lies in the group of base, at or after its
low bits, or in a group above it. Only the group of base is masked, so the
lowest hole of every other group serves both searches and no 64-bit
preference mask is needed. The
resend lookup then reads the hole's lane again and sets its bit in the
resent lane, so no lane has to be held across the search. In that second
pass the release range is keyed to the hole alone, from its index to the
next, and the resent lane takes it as a set mask.

We use two decoders rather than one, so a lane of both bitmaps arrives in
one cycle. One decoder would add four cycles to every pass and about
0.1 us to the NAK-to-resend path, for about 300 LUTs saved.

.. list-table:: Cycles an event holds the engine, as measured in the testbench
   :header-rows: 1

   * - Event
     - Cycles
   * - acknowledgment that moves base within one group
     - 30, plus 1 per extra group walked
   * - acknowledgment that leaves base alone
     - 25
   * - dropped acknowledgment
     - 12
   * - resend lookup
     - 33, or 28 when it finds no hole
   * - grant
     - 14
   * - OPEN, or an expiry that opens a round
     - 24
   * - commit, work request, indirect access, QP command other than OPEN
       and RESET
     - 12
   * - RESET, or a sweep step of a QP that is not in RESET or ERROR
     - 17 plus one per held group

A NAK waits at most for the event in progress, which is 33 cycles in
normal traffic and 45 when an acknowledgment moves base over 16 groups at
once. From its acceptance, the smoke case measures 67 cycles to the first
resend on ``txsel`` (its own event, the NAK queue pop and the resend
lookup), one of them for the registered choice of the lookup. A NAK's
first resend therefore leaves at most 100 cycles (1.11 us) after the NAK
reaches the engine, and 112 cycles (1.24 us) behind a 16-group walk. That
is 0.21 us to 0.34 us over the 0.90 us that the specification gives these
steps, and it comes out of its 1.05 us margin.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Organisation
     - EBR
     - Contents
   * - bitmaps and context
     - 1,536 x 144
     - 12
     - word 4q + l: lane l of QP q's acknowledged bitmap (bits 71:0) and
       resent bitmap (bits 143:72); word 1024 + q: context A; word
       1280 + q: context B; two SEC-DED (72,64) lanes per word
   * - staged and discard counts
     - 256 x 12
     - 1
     - two 6-bit counts per QP (D3)
   * - block map
     - 4,096 x 10
     - 3
     - block of QP q for PSN bits 7:4 = g at address 16q + g
   * - block table
     - 1,024 x 16
     - 1
     - last-of-message flags of the 16 slots of each block
   * - free list
     - 1,024 x 10
     - 1
     - FIFO of free blocks, 1,008 after reset
   * - timers
     - 256 x 18
     - 1
     - run bit and 17-bit deadline in microseconds
   * - token buckets
     - 256 x 72
     - 2
     - rate, depth, tokens and time stamp
   * - first-resend queues and staged descriptors
     - 1,024 x 18
     - 1
     - NAK queue in words 0 to 255 and timeout queue in words 256 to 511
       (bits 7:0); from word 512, 32 staged packets of five words each at
       512 + 8p (QP, PSN, message, packet count, length, flags and block)

The host event FIFO (16 x 36) and the scheduler's pick flags (256 x 5)
are LUT RAM. An event FIFO entry holds a flag for a ``COMPLETION`` or
``WR_CREDIT`` record, three code bits that tell those two apart and carry
the code of every other event, the QP and the count. ``hev`` is widened
again at its output. An entry that was never written reads as an event
with code 0.

The bitmap and context RAM, the queue RAM of the first-resend queues
and staged descriptors, and the token buckets (``engine_ram``) are built
without a read-during-write bypass.
The lane stream writes a lane only after the last read of its pass, the
context words are written after every read of their event, a queue head
is used only while its queue holds an entry (and a push then writes
another word), a staged entry is fetched only once it is complete, and a
bucket slot reads in its step 0 and writes in its step 5.
The bypass cost 144 flip-flops and about 140 LUTs on the 144-bit RAM
alone. In simulation, ``engine_ram`` stops the run with an error when a
word is read in the cycle it is written, and the testbench plants one
such read to show that the check works.

The bitmap and context RAM is built of three banks of 512 words, each
four EBRs in the 512 x 36 mode. A read clears the output register of the
two banks that do not hold the word, with the EBR's own synchronous
reset, so a 3-input OR per bit joins the banks and no bank select follows
the EBR. This takes 12 EBRs and 144 LUTs, where the earlier form of
sixteen 9-bit columns in the 2,048 x 9 mode took 16 EBRs and none. The
banked form with a multiplexer once failed to route in the whole design
(``runs/pnr-full-2``), before the floorplan fixed every EBR to a site.
Every write bit still goes to three EBRs, and the whole design has not
yet been routed with this form.

The queues and the staged descriptors share one EBR in its 1,024 x 18
mode. Queue pushes and descriptor fills never fall in one cycle, because
a fill takes the five cycles after a grant's push and the engine hands
over its next event at least twelve cycles later. A simulation check in
the scheduler stops the run if they ever do. On the read side a queue
head read goes first, and a descriptor fetch waits a cycle for it. The
timers and the token buckets keep their own EBRs. The timer scan reads
in every cycle, and one EBR would deliver the 72-bit bucket word only in
two reads, a cycle after the refill needs it.

The counts carry no SEC-DED. A flipped count drains a packet too many or
too few, which the PSN check of the commit still catches for the new
life of a QP, and the RAM holds only 3,072 bits.

The valid bit of each block-map entry is kept in context A rather than in
the map, so the map needs no clearing after reset. The owning QP and group
of a block need no storage, because a block is reached only through its
QP's map.

Context words
~~~~~~~~~~~~~

.. list-table:: Context A
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - base
   * - 47:24
     - next, after the last committed new packet (D1)
   * - 71:48
     - grant pointer (D1)
   * - 95:72
     - highest SACKed PSN
   * - 97:96
     - state
   * - 101:98
     - retry count
   * - 117:102
     - block-map valid bits, by PSN bits 7:4
   * - 118
     - pending in the NAK queue
   * - 119
     - pending in the timeout queue
   * - 120
     - round open
   * - 121
     - has holes, as the last event left it

.. list-table:: Context B
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - round mark (D7)
   * - 31:24
     - window
   * - 45:32
     - packets of work request 0 already granted
   * - 47:46
     - work requests held (0 to 2)
   * - 63:48
     - work request 0, message number
   * - 87:64
     - work request 0, length
   * - 103:88
     - work request 1, message number
   * - 127:104
     - work request 1, length

The queue pending bits survive RESET and OPEN, so a QP stands at most once
in each queue even when a stale entry of an earlier life is still queued.
The offset of a grant is the packet count times 1,024, because every packet
but the last of a message is full.

Events
------

*Acknowledgment.* The steps follow D6. Base moves to the cumulative PSN,
the bits of [old base, new base) are cleared in both bitmaps, and the
received bitmap is merged for [new base, next) that is also in
[cumulative, cumulative + 256). The merge end is next, or cumulative + 256
when next lies further than 256 beyond the cumulative PSN. The walk then
visits every group with a released PSN, counts the last-of-message flags of
the released PSNs and frees a group once its last PSN is released, or its
partly used block when base reaches the grant pointer (D2). One
``COMPLETION`` record carries the count. A NAK puts the QP in the NAK
queue only when it starts a round, or when the range from the kept to the
new highest SACKed PSN holds a PSN that is neither acknowledged nor
marked, and then only when the QP has a hole. Any other NAK only merges
its bitmap.

*Resend lookup.* A hole lane is ``~acked & ~resent & [base, highest
SACKed)``, and the search prefers indices at or after base, so the first
hole in PSN order wins. The PSN is base with its low byte replaced by
the index, plus 256 when the index is below the low byte of base. The hit
is marked resent, the mark is set to next, the timer restarts and
``txsel`` is offered with ``rrq_slot``. A miss commits no frame.

*Commit.* Every grant adds one to the QP's staged count, and every commit
or drain takes one off. ``RESET``, the retry limit, the sweep and an
uncorrectable word copy the staged count into the discard count (D3). At
the head of staging, a packet of a QP with a nonzero discard count is
drained and the count goes down by one. Otherwise a live QP whose next PSN
equals the packet's PSN moves next by one and starts the timer when
nothing was outstanding, and any other packet is drained. Staging keeps
grant order, so the packets drained are exactly those granted before the
reset, however often the QP was reopened since.

*Grant.* The QP must be OPEN with a work request, the grant pointer less
than a window ahead of base, a non-negative token bucket and, when the
packet opens a new group, a free block. The port must hold staging credit
(Staging credit and host-event order). The packet takes the grant
pointer as its PSN, the block-map entry is written when a block is taken,
and the last-of-message flag is set in the block table. ACK_REQ is set on
the last packet of a message, on PSN bits 3:0 equal to 15 and when the
packet fills the window (D12). A grant that empties work request 0 sends
``WR_CREDIT`` from the same event.

Base, next and the grant pointer of a live QP lie in that order within 240
PSNs, and an acknowledgment that moves base lands between base and next.
The outstanding counts of the window tests (grant pointer less base, or
less the cumulative PSN) and the test that base is before next, which
bounds the merge, are therefore taken from the low bytes alone. The
equality tests of these pointers stay 24 bits wide, because they also
decide the events of a QP whose context word has an uncorrectable error.

*Timer expiry.* Valid only while the QP's due bit is set, it is live and
base differs from next. The retry count goes up, and past
``PORT_MAX_RETRY`` the QP goes to ERROR. Otherwise the highest SACKed PSN
is set to next, the resent bitmap is cleared, a round opens with next as
its mark and the QP enters the timeout queue (D4, D7, D11). Holding next
in the highest SACKed PSN gives the hole range [base, next at the expiry),
extended to the highest SACKed PSN when that is later, that the interface
asks for, because the highest SACKed PSN is never after next.

Engine word 3 therefore reads the end of the round's hole range from an
expiry until base passes it or a later PSN is SACKed, where the interface
names the highest SACKed PSN and the reference model keeps the two apart.
We leave them different, because the context words have no room for a
separate end. Context A has six spare bits and context B none, and the end
needs 24 bits, or 9 as a flag and a low byte beside base. The holes are
the same for every acknowledgment that a receiver can send:

* A timeout round ends when base reaches its end, and both then hold base
  or a later SACKed PSN.
* A NAK that starts a new round has its highest PSN at or after the
  round's mark, which is at or after the expiry's next, so both take that
  PSN as the end.
* A NAK whose highest PSN is at or after next ends the timeout round in
  the model and not in the engine. A receiver never reports a PSN that
  was not sent, and the reopening rule (D15) keeps out acknowledgments of
  an earlier life of the QP.

After an expiry, therefore, only the holes and the resend order are
compared with the reference model, and word 3 is compared with the value
given here.

*QP_CLOSED.* ``RESET`` in any state, and a ``CLOSE`` once base, next and
the grant pointer meet, send ``QP_CLOSED`` with the QP's next PSN in the
24-bit count field.

*Sweep.* On a rising edge of ``link_down`` or ``retention_lost`` the engine
steps through QPs 0 to 255. The first step sends ``PORT_DOWN`` and
``RETENTION_LOST`` as they apply, and every QP that is neither RESET nor
ERROR goes to ERROR, frees its blocks and sends ``QP_ERROR``. A falling
edge of ``link_down`` sends ``PORT_UP`` after the sweep has finished.

Scheduler
---------

*Pick flags.* The engine writes three flags of its QP at every update:
has holes, new work allowed (OPEN, a work request, window open) and needs a
block. The bucket logic writes the token flag and the timer scan writes the
due flag. Each set of flags is LUT RAM in 16 slices, one per value of QP
bits 3:0, addressed by QP bits 7:4. A write then touches one entry and
needs no read-modify-write, and a read returns the flags of 16 QPs.

*Round-robin pick.* The three classes, resends (has holes), grants (new
work, tokens, and a block or a free list that is not empty) and expiries
(due), take turns, one group of 16 QPs per cycle. A search starts at the
QP after the one its class last gave out. It visits that QP's group from
there, then the other 15 groups, then the rest of the first group, so it
finds the first QP in round-robin order within 17 visits (51 cycles). A
visit reads the flags in one cycle, finds the first QP of the group in the
next and checks it in the third. The group of each turn is registered a
cycle ahead, so a class whose search restarts in that cycle skips its
turn. The class keeps its candidate until it is taken.

The engine checks a resend or grant request against the QP's state as it
reads it, except for the token and due bits, which it takes from the
request. The scheduler keeps those two honest. A completed debit drops the
grant candidate and restarts the grant search. A timer write drops a due
candidate of the same QP, and a visit whose first due QP had its deadline
written from the cycle before its flags were read until its check is
discarded, because that due flag is about to clear.

*Token buckets.* One bucket operation runs in each six-cycle slot:
a debit, a fill at OPEN, an indirect access, or else a refill of the next
QP in turn. A refill adds rate x elapsed microseconds with the one
multiplier and clips at the depth. The clip compares the refill with the
headroom left below the depth, so the add and the compare run side by
side. The sweep reaches each QP at least every 256 slots, about 17 us,
well inside the 255 us that the 8-bit time stamp spans. A grant waits while a debit is queued or running, so no QP
is granted on tokens that its previous grant has not yet paid for.

.. list-table:: Bucket word
   :header-rows: 1

   * - Field
     - Bits
     - Unit
   * - rate
     - 16
     - 1/256 byte per microsecond, 0 for no limit
   * - depth
     - 19
     - bytes
   * - tokens
     - 28, signed
     - 1/256 byte
   * - time stamp
     - 8
     - microseconds

*Timers.* The deadline RAM is written only by the engine (start, restart,
stop) and read by a scan that visits one QP per cycle. A visit whose QP was
written while it was in flight is dropped, and every engine write clears
the QP's due bit in the following cycle. An expiry is therefore seen
within about 260 cycles (2.9 us) of its deadline.

Everything the engine hands to the scheduler (pick flags, timer writes,
debits, queue pushes, descriptors and frame results) passes one register
stage in ``tx_control``, because the engine's last step and the
scheduler's decode of a QP do not fit one cycle together.

*Frame commit.* When ``next_req`` is high and nothing is being offered,
the commit logic takes, in order: the head of the NAK queue, the head of
the timeout queue, a staged packet when four round-robin resends have gone
in a row, a round-robin resend, or a staged packet. Queue entries and
round-robin picks become resend lookups. A staged packet becomes a commit
event. The result is held on ``txsel`` (and ``rrq_slot`` for a resend)
until both are taken. A lookup that finds no hole or a drained packet
sends the logic back to choose again in the same ``next_req`` window.

A staged descriptor is written in the five cycles after its push, while
the engine holds it for at least ten, and the head descriptor is read back
into registers within seven cycles of the previous pop once it is
complete, or eight when a queue head read falls in between. Until then
the choice waits wherever a staged packet could win it (four resends in a
row, or no round-robin resend), so the order of frames is that of a queue
read at once and only its timing moves. Drained packets given back to back
leave about six cycles further apart for this reason.

Staging credit and host-event order
-----------------------------------

``tx_control`` keeps the port's staging credit in two counts, words (0 to
1,024) and descriptors (0 to 32), which start full. A grant that leaves the
engine takes ceil(len / 8) + 1 words and one descriptor, and each return
from the host link gives back the words of a packet that the frame builder
has taken, and its descriptor. The return is registered once on arrival,
because the host link sits far away. The room flag is set while 129 words
and a descriptor are left and the port's side is up. It is registered from
the counts as they stand after the cycle's grant and return, so it falls
in the cycle after the grant leaves the engine. The engine reads it in
PLAN2, and the scheduler registers it again into its grant room, which
falls a cycle before the engine goes idle after the grant. The scheduler
therefore offers no grant that the engine would refuse for room, and the
engine's own test catches a grant offered before a side went down.

The unit also counts the grants that leave the engine, in 8 bits that
wrap. Each host-event record leaves the engine's FIFO with that count, plus
one while a grant waits in the engine's register, as its tag. A record and
the grant of its event are both made at UPDATE and the record cannot leave
before the cycle after, so its tag covers that grant and every earlier
one. The host link holds the record until staging has handed as many
grants toward the host (note "Host link", Toward the host).

.. list-table::
   :header-rows: 1

   * - Port of ``tx_control``
     - Direction
     - Use
   * - ``side_up``
     - in
     - the port's side of the host link is up
   * - ``stage_free``, ``stage_free_words``
     - in
     - one pulse per packet that the builder took, with its words
   * - ``hev_tag``
     - out
     - grant count of the ``hev`` record, 8 bits

Host events and statistics
--------------------------

Each event fills up to three host-event slots (a ``COMPLETION`` or
``PORT_DOWN``, a ``WR_CREDIT`` or ``RETENTION_LOST``, and one ``EVENT``),
which enter a 16-entry FIFO one per cycle. An event is accepted only while
its slots fit, so ``hev_ready`` held low stalls the engine and loses
nothing. ``stat`` carries sent and resent counts at each ``txsel`` handshake
and timeouts at each expiry. A timeout in the same cycle as a frame count
goes out in the next cycle.

.. list-table:: Event bus bits
   :header-rows: 1

   * - Bit
     - Pulse on
   * - 0
     - a new packet taken by the builder
   * - 1
     - a resend taken by the builder
   * - 2
     - an acknowledgment applied
   * - 3
     - an applied acknowledgment with the NAK flag
   * - 4
     - a staged packet drained without a frame (D3)
   * - 5
     - an acknowledgment dropped (QP not OPEN or DRAIN, or cumulative PSN
       after next)
   * - 6
     - a grant
   * - 7
     - a timer expiry
   * - 8
     - a QP sent to ERROR by its retry count
   * - 9
     - a work request dropped with ``WR_OVERFLOW``
   * - 10
     - a round started by a NAK
   * - 11
     - a grant held back by an empty free list
   * - 12
     - a corrected single-bit error in a context or bitmap word
   * - 13
     - an uncorrectable error in a context or bitmap word
   * - 14
     - an acknowledgment that completed one or more messages
   * - 15
     - the start of a sweep (a core reset starts one per port, because the link-down and retention-lost levels are high after it)

Bring-up testbench
------------------

``tests/engine/run_tb.sh`` builds ``tests/engine/tb_tx_control.sv`` in
Verilator and passes only when the bench prints ``PASS`` and no error. The
bench plays the host, the builder and a receiver that loses chosen PSNs
once and answers every ACK_REQ 200 cycles later.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - smoke, tail_loss, wrap
     - recovery by NAK and by the timer, and holes on both sides of the
       bitmap wrap and of the 2^24 wrap
   * - window, rate
     - four QPs with window 4 and losses, and the token bucket pace
   * - close, wr_overflow, reset
     - ``QP_CLOSED`` after a drain, the two work-request entries, and the
       drain of staged packets after ``RESET``
   * - nak_rule
     - E1: with the wire held between steps, a repeated NAK and a NAK that
       raises the highest SACKed PSN only over received PSNs do not queue
       the QP, while the round start and a raise over an unmarked PSN do
   * - closed
     - E2: ``QP_CLOSED`` carries the 24-bit next PSN after ``RESET`` and
       after a ``CLOSE`` that drains across the PSN wrap
   * - reopen
     - D3 (``murphi_reopen_twice``): ``RESET``, ``OPEN``, ``RESET``,
       ``OPEN`` at the same start PSN with three packets staged drains
       exactly those three
   * - ecc
     - single-bit errors in a context word and a bitmap lane are corrected
       and scrubbed, and a double-bit error sends the QP to ERROR
   * - window_fill
     - ACK_REQ on every new packet is set exactly when it is the last of
       its message, has PSN[3:0] = 15, or fills the window (PSN + 1 - base
       equal to the window), for windows 1, 5, 17, 100 and 240, across a
       multiple of 256 and the 2^24 wrap
   * - holes
     - holes at bitmap index 255 and 0, also at the 2^24 wrap, are resent
       once each in PSN order after a NAK and after each expiry; a repeated
       NAK resends nothing, and a NAK over packets sent after the round's
       resends starts the whole list again; engine word 3 is the highest
       SACKed PSN before the first expiry, next at the expiry after each
       one, and base once everything is acknowledged
   * - planted read-during-write
     - with ``+plant_collision``, one read forced onto the word that the
       reset sweep is writing must stop the run at the ``engine_ram``
       check; ``run_tb.sh`` runs this after the bench and fails otherwise
   * - staging
     - with the builder held, exactly 7 maximum packets of one QP and
       exactly 32 one-packet messages of 17 QPs are granted, none while the
       side is down, and the credit is whole again at rest
   * - link_down
     - the sweep, ``PORT_DOWN``, ``QP_ERROR`` and ``PORT_UP``, and the
       return of every block

Throughout, the bench gives back staging credit for each packet that its
builder takes, fails a grant that the room does not allow or that leaves
more than 24 cycles after the side went down, stalls the grant stage now
and then, and releases each host event once as many grants have left as
its tag says, failing a ``WR_CREDIT`` that is released ahead of the grant
of its message's last packet.

Planted faults were seen to fail the bench. Queueing every NAK that
leaves a hole fails nak_rule, and a commit that ignores the discard count
fails reopen. A window test that never flags the packet filling the
window, or flags the one before it, fails window_fill, and a mark pass
that never marks the hole at index 255 fails holes. A room flag without
the credit counts or without the side fails the room checks, and a tag
without the grant in the engine's register fails the credit check.
ACK_REQ is checked exactly only on the window_fill QPs, where base cannot
move between grant and wire.

Resources
---------

Out of context, one ``tx_control`` takes the figures below, from the
synthesis in ``flow/ooc_engine.sh`` and its routed seed 1. We count
LUT-equivalents as LUT4 plus two per CCU2C. Seeds 2 and 3 were not routed
again for these figures, and seed 2 gave 146.8 MHz on the netlist before
the resets were trimmed. The run record under ``runs/ooc-engine`` has the
history of the earlier netlists.

.. list-table::
   :header-rows: 1

   * - Resource
     - Target
     - Used
   * - LUT-equivalents, engine alone
     - about 3,800
     - 4,382
   * - LUT-equivalents, scheduler alone
     - about 1,500
     - 1,332
   * - LUT-equivalents, whole unit
     - about 5,300
     - 5,712
   * - distributed RAM cells (16 x 4)
     -
     - 57
   * - flip-flops
     -
     - 4,368
   * - EBR, engine and scheduler
     - about 19
     - 22 (18 and 4)
   * - MULT18X18D
     - 1
     - 1
   * - routed clock, seed 1
     - 120 MHz goal, 100 MHz floor
     - 143.1 MHz

Four ports take about 23,000 LUT-equivalents, 88 EBRs and 228
distributed-RAM cells. Counted as LUT sites, with six per distributed RAM
cell for its write port, one unit takes 6,054. The engine misses its share
by about 580, mostly in the PSN differences of PLAN1, the two decoders,
the SEC-DED encoders of the write-back and the 144 OR gates that join the
banks of the bitmap and context RAM. The worst routed path of seed 1 runs
from the work-request length through the new context word B into the
load enables of the word registers (7.0 ns, 5.3 ns of it in routing).
Before the resets were trimmed, the worst paths were the walk's search for
the next group into the block-map read address (7.2 ns, seed 1) and the
hole PSN of FIND (6.8 ns, seed 2).

Each enable and select is driven by one flip-flop. Copies of the busiest
ones once held every net to about 64 loads, but they lengthened the
placement of the whole design and it still did not route
(``runs/pnr-full-4``), so they were removed. The largest such net is the
idle flag, which loads every source record (450 loads), and the load of
the acknowledgment stage comes next (313).

The staging credit, its room flag and the grant count take 40 LUT4, 26
CCU2C and 36 flip-flops of one ``tx_control`` in the unit synthesis
(4,869 to 4,909 LUT4, 424 to 450 CCU2C and 4,368 to 4,404 flip-flops),
about 92 LUT-equivalents per port.

Resets
------

Every reset load is a sink that the router must reach, so a register of
the unit keeps its reset only when its value after reset matters. These
keep it:

* the step, idle and update flags, the sweep and edge flags, the reset
  sweep and start-up counters, and the microsecond clock,
* every valid and busy flag (lane pipeline, register stage, timer scan,
  bucket requests, round-robin look and find, candidates, commit and
  offer),
* the pointers and counts of the free list, host-event FIFO, first-resend
  queues and staged descriptors, the round-robin turn, visit counters,
  generations and start points, the bucket step and the QP of the bucket
  refill sweep,
* the outputs that must be defined after reset (``grant_valid``,
  ``qpa_rvalid``, ``stat_valid``, ``events`` and the frame pulses),
* the staging credit counts, the room flag, the returned-credit pulse and
  the grant count.

These have no reset, because each is read only while a flag with a reset
says that it holds a value, or is loaded in every cycle and read only
with such a flag:

.. list-table::
   :header-rows: 1

   * - Register
     - Read only with
   * - source choice (``chosen``), FIFO room flag
     - ``idle``, which stays low through the reset sweep
   * - sweep QP
     - ``sweep_active``
   * - walk pending groups and walk stage valids, lane count
     - their own steps
   * - step flags of the decode, plan and apply loads
     - the event registers they load, which are data
   * - round-robin candidate QPs
     - the candidate valid flags
   * - restart, clear-history and read-group registers of the pick
     - ``init_done`` and ``found_valid``
   * - grant room flag
     - ``engine_ready``
   * - returned words of the staging credit
     - the returned-credit pulse
   * - bucket operation and bucket load flag
     - the slot step, which runs only after ``init_done``

Some clears that synthesis maps to the flip-flops' set-reset input are
gone as well. The release groups of an acknowledgment are no longer
cleared at PLAN2, because all four lanes write their bits before BITS
reads them. The released flags of the walk are no longer zeroed for walks
that are not acknowledgments, because the completed count that they feed
is read only for acknowledgments. The deadline bits of the timer RAM are
not cleared at start-up, since a deadline is read only while its run bit
is set. The find-first encoders of the hole search and the round-robin
pick return the top index for an empty group instead of 0, which no
caller reads, and they are built from OR terms so that no constant ends
the chain.

The zero written into the context and bitmap RAM during the reset sweep
stays, as do the zero fields of a resend descriptor, of host events and of
indirect read answers, because they are seen at the ports or set a QP to
RESET with a valid code word.

The unit synthesis (``make build/synth/tx_control.unit.json``) gives these
counts for one ``tx_control``, where a flip-flop with a reset is one whose
set-reset input is a net:

.. list-table::
   :header-rows: 1

   * - Cells
     - Before
     - After
   * - flip-flops with a reset (asynchronous, synchronous)
     - 873 (384, 489)
     - 733 (301, 432)
   * - distinct set-reset nets
     - 127
     - 95
   * - LUT4
     - 4,940
     - 4,890
   * - CCU2C
     - 424
     - 424
   * - TRELLIS_DPR16X4
     - 57
     - 57
   * - flip-flops
     - 4,368
     - 4,368

Decisions
---------

These points are not fixed by the specification.

* A window of 0 or above 240, from ``OPEN`` or an indirect write, is taken
  as 240.
* A work request of length 0 is dropped with ``WR_OVERFLOW``.
* ``RESET`` answers with ``QP_CLOSED`` in every state, RESET included.
* An uncorrectable context or bitmap word sends the QP to ERROR with
  ``QP_ERROR`` and leaves its blocks allocated, because a damaged map could
  free a block twice. A later ``RESET`` reopens the QP, and the blocks stay
  lost until the core is reset. Bit 13 of the event bus counts it.
* While ``link_down`` is high, no new packet is granted. QPs opened during
  that time stay OPEN and wait. ``retention_lost`` acts only on its rising
  edge, through the sweep.
* A staged packet that must be drained is offered on ``txsel`` as a new
  packet with ``len`` 0. No real packet has length 0, and the builder
  discards the staged payload without a frame or a retention write.
* The staged-descriptor queue holds 32 packets, as many as staging. The
  staging credit limits grants first, because staging frees a descriptor
  only after the commit has taken it from this queue. The staged and
  discard counts are 6 bits wide, which covers the queue.
* Deadlines are kept to 17 bits of microseconds, so a ``PORT_TIMEOUT`` up
  to 65,535 us works.
