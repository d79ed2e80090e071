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
64 bits wide. The next event is taken in the last write step and reads
its first word in the cycle after it, so every read of an event follows
the writes of the event before it. Two events of one QP never overlap and
no bypass is needed.

Acknowledgments, work requests, QP commands and indirect accesses come
from units that the floorplan places far from the engine's EBR row, so
``tx_control`` takes each into a one-record register (``hold_stage``)
whose ready is itself a register. A record then reaches the engine one
cycle later, and a source can hand over a record at most every second
cycle, which is well above the engine's own rate of one event in 11
cycles or more. The record stays in the register after the transfer until the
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
engine is idle or in WRITE_B with room for its host events, so the step,
the event FIFO room and the priority chain never meet in one path to the
ready outputs. A request that finds the engine idle therefore waits one
cycle, and a source that becomes valid after the choice waits for the
next one even when it ranks higher. A request that waits behind an event
costs no cycle, because it is taken in that event's WRITE_B.

A background request is not taken in WRITE_B of a grant, nor a timer
expiry in WRITE_B of an event that wrote a deadline. The scheduler learns
of the grant's debit and of the deadline one cycle after WRITE_A, so its
request in WRITE_B can still rest on tokens that the grant has spent or on
a due bit that is about to clear. Such a request waits for the idle cycle,
by which time the scheduler has withdrawn it.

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
     - every PSN comparison of the event, in parallel, the lanes to stream,
       and a grant's block-map read
   * - PLAN2
     - new base, highest SACKed PSN and hole range end, round start and
       end, timeout round end, grant length and flags, window test,
       all as selections among PLAN1 results; the groups that the
       release range touches, which start the walk of an
       acknowledgment; the first lane; a grant's block, from the
       map or the free list, and its block-table read
   * - LANES, DRAIN
     - the other lanes, then the wait for the stream and the walk, for an
       applied acknowledgment, a resend lookup, an expiry that opens a
       round and an OPEN
   * - FIND, SLOT1, SLOT2, MARK
     - resend only: first hole from base, block-map read for the slot and
       a second pass over the hole's lane that sets its resent bit
   * - WALK
     - the wait for the walk of a RESET, a sweep step or a final expiry
   * - UPDATE
     - decisions, host event records, results for the scheduler, and a
       grant's block-map, block-table and free-list writes
   * - APPLY
     - the decisions applied to the context registers
   * - WRITE_A, WRITE_B
     - SEC-DED encode and write of both context words and the counts, and
       the outputs to the scheduler from the new context; WRITE_B also
       takes the next event

The walk reads the block map and the block table for each 16-PSN group
with a released PSN, or for every held group when the QP's blocks are
freed, and counts completed messages and frees blocks as it goes. It uses
neither the word RAM nor the lane registers, so an acknowledgment's walk
runs beside its lanes from the cycle after PLAN2. An acknowledgment whose
context word is uncorrectable walks nothing, which PLAN2 knows from the
two decode steps.

Lane stream
~~~~~~~~~~~

The lanes that hold a PSN of [base, next) are read in consecutive cycles
in index order, and all four for an OPEN. Both bitmaps are zero outside
[base, next), because the merge and the resend mark set bits only inside
it and the release clears them as base passes, so the other lanes need no
pass. An acknowledgment or a resend lookup of a QP with a few packets out
streams one lane, and one with nothing out streams none.

A lane is therefore scrubbed only while the window covers it. A
single-bit error in a lane outside the window stays until the window
reaches that lane, or until the QP's next OPEN, and is corrected then. A
second error in the same 64-bit lane before that time sends the QP to
ERROR. Each lane passes these stages:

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
     - per group of eight: any hole and the lowest one, two or more holes,
       whether a group above the group of base holds a hole, and the lowest
       hole at or after base in the group of base; has-holes and
       raised-hole bits
   * - G
     - first hole across lanes, and whether a second hole was seen

An event leaves DRAIN as soon as its last lane has what the event needs.
An acknowledgment, an expiry and an OPEN need the write-back and the
has-holes and raised-hole bits, which are registered as the lane leaves
C, so UPDATE comes six cycles after the lane's read. A resend lookup needs
the first hole, so FIND comes seven cycles after it. The mark pass of a
resend likewise goes to UPDATE six cycles after its read. The last lane
is written in the cycle of UPDATE, well before the context words.

The six points that bound the ranges are old base, new base, merge stop,
hole range end, new highest SACKed and kept highest SACKed. A range key
gives each group of eight bits one of four modes (out, in, start group,
stop group) and two 8-bit patterns for the partial groups, so each mask
bit is one LUT of four inputs after the registered key. A range that
starts and stops in one group takes its bits from the start pattern.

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
next, and the resent lane takes it as a set mask. A hole remains after the
mark when the first pass saw a second hole, which shows as two holes in one
group, holes in two groups of a lane, or holes in two lanes. G keeps that
flag beside the first hole, ready at FIND.

We use two decoders rather than one, so a lane of both bitmaps arrives in
one cycle. One decoder would add four cycles to every pass and about
0.1 us to the NAK-to-resend path, for about 300 LUTs saved.

.. list-table:: Cycles an event holds the engine, from READ_A to WRITE_B
   :header-rows: 1

   * - Event
     - Cycles
   * - commit, grant, work request, indirect access, dropped
       acknowledgment, QP command other than OPEN and RESET
     - 11
   * - acknowledgment that moves base, with l lanes and g held groups in
       its release range
     - 15 + max(l, g), 16 for a few PSNs in one group
   * - acknowledgment that leaves base alone
     - 15 + l, or 12 with nothing outstanding
   * - resend lookup
     - 23 + l, or 20 + l when it finds no hole, and 16 with nothing
       outstanding
   * - OPEN
     - 19
   * - expiry that opens a round
     - 15 + l
   * - RESET, final expiry, or a sweep step of a QP that is not in RESET
       or ERROR, with g held groups
     - 15 + g, or 12 with none

A request that waits behind an event is taken in its WRITE_B, so these
are also the distances between events back to back. A grant after a grant
and an expiry after an event that wrote a deadline wait one cycle more,
and so does any request that finds the engine idle. The testbench checks
every event against this table.

Engine budget
~~~~~~~~~~~~~

The heaviest load is one-packet messages of one byte at the frame rate,
1.488 frames per microsecond or one per 60.5 core cycles. Every packet
then takes a work request, a grant and a commit. Each packet asks for an
acknowledgment, but the receiver keeps one owed acknowledgment per QP and
its wire carries one per 114 byte times against one data frame per 84, so
at most 84 / 114 = 0.74 acknowledgments per packet reach the engine.

.. list-table:: Engine cycles per packet at minimum frames
   :header-rows: 1

   * - Event
     - Per packet
     - Cycles
   * - work request
     - 1
     - 11
   * - grant
     - 1
     - 11
   * - commit
     - 1
     - 11
   * - acknowledgment, moving base by a few PSNs
     - 0.74
     - 0.74 x 16 = 11.8
   * - total
     -
     - 44.8, 74% of 60.5

A grant after a grant adds a cycle, and an acknowledgment whose PSNs cross
a lane or a group adds one. Timer expiries, commands, indirect accesses
and grants that the engine refuses come on top. We keep the engine below
48 cycles per packet, which leaves a fifth of each frame time for them and
for the cycles of the registered choice.

The commit is the other loop, because the builder asks for the next frame
only once it is idle again. From ``next_req`` to the handshake on
``txsel`` takes 14 cycles when the engine is idle (the request register,
the registered choice, the 11-cycle commit, the register stage and the
offer), and the builder then needs 35 cycles for a minimum frame. That is
49 cycles per frame plus the rest of the event in progress, which the
frame request waits for, since it ranks behind sweep steps and NAKs only.
In the top-level test of one-byte messages that wait averages 3 cycles
and reaches 15, and the MAC's 30-word queue, 3.7 minimum frames, absorbs
the odd longer wait of up to 31 cycles. The minimum-frame cases of the
testbench check both loops together.

NAK to first resend
~~~~~~~~~~~~~~~~~~~

A NAK waits at most for the event in progress, which is 27 cycles for a
resend lookup over four lanes and 31 for an acknowledgment or a RESET over
16 groups. The worst path from the NAK's arrival at ``tx_control`` to its
first resend on ``txsel`` is then:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - event in progress
     - 31
   * - the NAK's own event, moving base over 16 groups
     - 31
   * - queue push, commit logic and the registered choice of the lookup
     - 5
   * - resend lookup over four lanes
     - 27
   * - total, with the frame on ``txsel`` in the next cycle
     - 94 (1.04 us)

That is 0.14 us over the 0.90 us that the specification gives these
steps, and it comes out of its 1.05 us margin. In the testbench a NAK that
leaves base alone, with one lane out, arrives as an acknowledgment over 16
groups starts and reaches ``txsel`` 76 cycles later, and the bench fails
above 94.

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

The bitmap and context RAM, the block map and block table, the queue RAM
of the first-resend queues and staged descriptors, and the token buckets
(``engine_ram``) are built without a read-during-write bypass.
The lane stream writes a lane only after the last read of its pass, the
context words are written after every read of their event, the map and
the table are written only in UPDATE of a grant and read in other steps,
a queue head is used only while its queue holds an entry (and a push then
writes another word), a staged entry is fetched only once it is complete,
and a bucket slot reads in its step 0 and writes in its step 5. Without
the bypass the block map's output drives the table's read address
directly, with no address compare of four LUTs between them.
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
over its next event at least eleven cycles later. A simulation check in
the scheduler stops the run if they ever do. On the read side a queue
head read goes first, and a descriptor fetch waits a cycle for it. The
timers and the token buckets keep their own EBRs. The timer scan reads
in every cycle, and one EBR would deliver the 72-bit bucket word only in
two reads, a cycle after the refill needs it.

The counts carry no SEC-DED. A flipped count drains a packet too many or
too few, which the PSN check of the commit still catches for the new
life of a QP, and the RAM holds only 3,072 bits. The reset sweep writes
zero counts for every QP along with the words, because a block RAM keeps
its contents through a core reset, and a discard count left from before
it would drain the first packets of the QP's next life.

The token buckets are not written at start-up, because a core reset
keeps each QP's rate and depth. Their tokens and time stamps are stale
after it, which is harmless, because a refill clips at the depth and OPEN
fills the bucket. Every ``engine_ram`` starts at zero, as the
configuration loads it, so the buckets start without a rate limit.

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
   * - 73:72
     - state
   * - 77:74
     - retry count
   * - 93:78
     - block-map valid bits, by PSN bits 7:4
   * - 94
     - pending in the NAK queue
   * - 95
     - pending in the timeout queue
   * - 96
     - round open
   * - 97
     - has holes, as the last event left it
   * - 105:98
     - highest SACKed PSN, bits 7:0
   * - 113:106
     - timeout end, bits 7:0 of next at the last expiry
   * - 114
     - timeout round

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

The highest SACKed PSN of a live QP lies in [base, next], and the timeout
end in (base, next] while its round is open. That span is at most 240
PSNs, so word A keeps only their low bytes. The full value is bits 23:8 of
base, plus one when the low byte is below that of base, followed by the
low byte. PLAN1 compares the two as offsets from base. Engine word 3 reads
the highest SACKed PSN rebuilt this way, in every state.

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
``COMPLETION`` record carries the count.

The highest SACKed PSN is set to the new base when base passes it (D5),
and moves to the acknowledgment's highest PSN when that lies in [base,
next) and after it. PLAN1 tests the highest PSN against base and next in
24 bits before its offset is trusted, because a reordered NAK or one of an
earlier life of the QP can carry a highest PSN before base whose low byte
looks later. Such a NAK leaves the highest SACKed PSN alone. A timeout
round ends when base reaches its end or a NAK starts a new round.

A NAK puts the QP in the NAK queue only when it starts a round, or when
the range from the kept to the new highest SACKed PSN holds a PSN that is
neither acknowledged nor marked, and then only when the QP has a hole.
Any other NAK only merges its bitmap.

*Resend lookup.* A hole lane is ``~acked & ~resent & [base, hole end)``.
The hole end is the highest SACKed PSN, or the timeout end while a timeout
round is open and that is later. An acknowledgment takes the hole end from
the values it writes, so its has-holes and raised-hole bits describe the
new state. The search prefers indices at or after base, so the first hole
in PSN order wins. The PSN is base with its low byte replaced by the
index, plus 256 when the index is below the low byte of base. The hit is
marked resent, the mark is set to next, the timer restarts and ``txsel``
is offered with ``rrq_slot``. The has-holes bit written by a hit stays set
only when a hole remains after the one marked. A miss commits no frame and
clears the bit. A lookup whose event decoded an uncorrectable context or
lane word is answered as a miss, and the event sends the QP to ERROR, so
no frame leaves with the PSN or slot of a damaged word.

*Commit.* Every grant adds one to the QP's staged count, and every commit
or drain takes one off. ``RESET``, the retry limit, the sweep and an
uncorrectable word copy the staged count into the discard count (D3). At
the head of staging, a packet of a QP with a nonzero discard count is
drained and the count goes down by one. Otherwise a live QP whose next PSN
equals the packet's PSN moves next by one and starts the timer when
nothing was outstanding, and any other packet is drained. So is a packet
whose commit reads an uncorrectable context word. Staging keeps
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
``PORT_MAX_RETRY`` the QP goes to ERROR. Otherwise the timeout round is
set with next as its end, the resent bitmap is cleared, a round opens with
next as its mark and the QP enters the timeout queue (D4, D7, D11). The
expiry's own lane pass takes its holes from [base, next), the range of
the round it opens, so a lost last packet is found even when nothing
after it was SACKed.

The highest SACKed PSN is left alone at an expiry. A NAK in the timeout
round whose highest PSN lies before the timeout end can still raise it
over PSNs that are neither acknowledged nor resent, and that NAK must
queue the QP although the hole range does not grow.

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
turn. A grant or expiry candidate is kept until it is taken or dropped as
described below, and a resend candidate only while the has-holes flags
leave it first.

The engine checks a resend or grant request against the QP's state as it
reads it, except for the token and due bits, which it takes from the
request. The scheduler keeps those two honest. A completed debit drops the
grant candidate and restarts the grant search. A timer write drops a due
candidate of the same QP, and a visit whose first due QP had its deadline
written from the cycle before its flags were read until its check is
discarded, because that due flag is about to clear.

*Resend search.* A resend candidate is the first QP from the pointer
whose has-holes flag is set when the commit logic takes it. The search
rests on the has-holes flags that it has read: clear before its result
and set at the result, or clear in every visit so far while it has none.
Each has-holes write is compared with these in the cycle after it, when
every later read sees it, and restarts the search when it changes one of
them:

* a write that sets the flag of a QP before the result, or of a QP in a
  visit already read while there is no result
* a write that clears the flag of the result, whether that is the
  candidate or a QP found and still in the pipeline

A QP found in the cycle after its read is not yet registered, so the
written QP is placed against the looked bits of its group. A write that
leaves a flag as it was restarts nothing, so the grants and commits of a
QP with holes, which write its flag again, do not hold the search back.

The restart is registered and takes effect two cycles after the write,
which keeps the offset compares out of the take and the choice (the
transmit control alone went from 110 to 123 MHz with it). The commit logic
takes no round-robin resend in those two cycles, and a QP found and taken
between them is dropped by the restart. While the restarted search runs
the commit logic waits, as it does with no candidate and fewer than 17
empty visits. The two queues and the
staged packet after four resends in a row keep their place ahead of it.

Restarts cannot go on without end. Each needs a write that changes a
flag, and an engine event writes one flag once. A restart asks nothing
of the engine, and no round-robin lookup is asked for while the search
runs, so restarts do not feed each other. A search finds its candidate
within 54 cycles of its last restart (17 visits and the three-cycle
pipeline).

A round-robin lookup can still miss. A frame can be chosen while an
engine event is running, and an event taken between the choice and the
lookup can remove the QP's last hole. A lookup that takes a QP's last hole
clears its flag in the same write, so the next pick passes over it. In
simulation the scheduler checks every round-robin pick against its own
copy of the has-holes flags, and the engine checks the bit written by
every resend lookup against the lanes as they leave C after the mark.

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
stop) and read by a scan that visits one QP per cycle. A deadline is
written as ``now_us`` + ``PORT_TIMEOUT`` + 1, and a QP is due once
``now_us`` has reached it. The microsecond count can tick just after the
write, so one microsecond less would let an expiry come up to 1 us early.
A visit whose QP was written while it was in flight is dropped, and every
engine write clears the QP's due bit in the following cycle. In simulation
the scheduler fails an expiry that the engine takes before the tick count
since its deadline write has passed the timeout.

The expiry bound of the interface note follows from these steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - the restarting event (longest 31 cycles), register stage and write
     - 33 cycles
   * - write to the tick that reaches the deadline
     - at most ``PORT_TIMEOUT`` + 1 us
   * - scan reaches the QP and sets its due bit
     - 260 cycles
   * - expiry search finds it and registers the candidate
     - 54 cycles
   * - total
     - ``PORT_TIMEOUT`` + 1 us + 347 cycles = ``PORT_TIMEOUT`` + 4.86 us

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

A round-robin search without a candidate has not always looked at every
QP. Each round-robin lookup, hit or miss, restarts it from the next QP,
and so does a has-holes flag set behind it. The commit logic
therefore takes a staged packet ahead of round-robin resends only after
four in a row, or once the resend search has made 17 visits in a row that
found nothing, which covers every QP once. The count starts again at a
restart and at every write that sets a has-holes flag, and the visit that
read the flags in the cycle of that write is not counted. Until the count
is full a staged packet waits, about 51 cycles after a restart. Writes
that clear the flag, which every event without holes makes, leave the
count alone, so without holes it stays full and costs new packets
nothing.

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
once and answers every ACK_REQ 200 cycles later. The staged and discard
counts start with random contents, as a core reset leaves them, and every
event is checked against the cycle table above.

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
     - single-bit errors in a context word and in a bitmap lane inside the
       window are corrected and scrubbed, one in a lane outside the window
       is corrected once the window reaches it, and a double-bit error
       sends the QP to ERROR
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
       SACKed PSN before and after each expiry, and base once everything
       is acknowledged
   * - planted read-during-write
     - with ``+plant_collision``, one read forced onto the word that the
       reset sweep is writing must stop the run at the ``engine_ram``
       check; ``run_tb.sh`` runs this after the bench and fails otherwise
   * - staging
     - with the builder held, exactly 7 maximum packets of one QP and
       exactly 32 one-packet messages of 17 QPs are granted, none while the
       side is down, and the credit is whole again at rest
   * - rr_miss, rr_hit
     - a round-robin candidate whose only hole its NAK first resend takes,
       and a candidate that keeps its holes, followed by short frames:
       every hole of another QP goes out ahead of a staged new packet
   * - rr_no_stale_pick
     - four quiet QPs expire with the wire held, and the timeout first
       resends take the only hole of two of them: every round-robin pick
       is the first QP with holes from the pointer, no lookup misses, and
       the frames come in the order of that rule; the whole run counts
       its missed lookups, which are the three round-robin cases of
       fatal_lookup today
   * - grants_in_turn, and on every grant
     - two QPs granted in turn; no grant is taken while a debit is on its
       way to the token bucket
   * - nak_latency
     - a NAK right behind an acknowledgment over 16 groups reaches
       ``txsel`` within 94 cycles
   * - expiry_behind_ack
     - an expiry that waits while an acknowledgment moves base and
       restarts the deadline does not fire
   * - timer_phases
     - with ``PORT_TIMEOUT`` 30, eight QPs spread over the timer scan each
       get 90 acknowledgments that move base, the first of each round at
       the next phase of the microsecond tick: no expiry comes less than
       2,700 cycles after the acknowledgment that restarted its deadline
   * - stale_nak_below_base
     - a NAK reordered behind an acknowledgment that moved base across
       2^24, and after ``RESET`` and ``OPEN`` 256 PSNs on, a NAK of the old
       life and one just before the new start, each with its highest PSN
       after its cumulative PSN and both before base: word 3 stays at base,
       the QP is neither queued nor asked for a resend, and it stays OPEN
   * - min_frames_8, min_frames_5
     - one-byte one-packet messages on eight and on five QPs, posted a
       5.6 us credit round trip after each ``WR_CREDIT``, with the peer's
       acknowledgments merged and limited to its wire: at least 147 frames
       in 100 us and no idle wire while a packet is staged
   * - link_down
     - the sweep, ``PORT_DOWN``, ``QP_ERROR`` and ``PORT_UP``, and the
       return of every block
   * - core_reset
     - a core reset with three packets of a reset QP staged: every QP is
       in RESET, every block is free, the QP's next life sends its first
       packet, and the scheduler words of another QP are kept
   * - fatal_lookup
     - a NAK first resend, a timeout first resend and a round-robin
       resend, each once with two flipped bits in context word A, context
       word B and the bitmap lane of the hole, planted with the wire held
       after the lookup was set up: the lookup is the only event that sees
       the damaged word, it is answered as a miss, no frame of the QP
       leaves, the QP reports one ``QP_ERROR`` and reads ERROR, and
       another QP's staged packets are the next frames on the wire
   * - fatal_commit
     - two packets of a QP staged behind a held wire, with two flipped
       bits in context word A or B: the first commit sees the damaged
       word, both packets are drained without a frame, and the QP ends in
       ERROR keeping its block
   * - fatal_ack
     - a quiet QP with 36 packets out from a start PSN with bit 20 set, so
       that the base of a damaged word A still lies before the cumulative
       PSN, and two flipped bits in context word A or B: a plain
       acknowledgment of 32 PSNs, which would release two whole groups and
       two messages, is the only event that sees the damaged word, frees no
       block, reports no ``COMPLETION``, and leaves the QP in ERROR with one
       ``QP_ERROR``
   * - fatal_ack, bitmap lane
     - the same acknowledgment with two flipped bits in a lane that it
       streams and both context words intact: it frees the two blocks and
       reports the two messages that an undamaged one would, and the QP
       still ends in ERROR with one ``QP_ERROR``

Throughout, the bench gives back staging credit for each packet that its
builder takes, fails a grant that the room does not allow or that leaves
more than 24 cycles after the side went down, stalls the grant stage now
and then, and releases each host event once as many grants have left as
its tag says, failing a ``WR_CREDIT`` that is released ahead of the grant
of its message's last packet.

Planted faults were seen to fail the bench. Queueing every NAK that
leaves a hole fails nak_rule, and a commit that ignores the discard count
fails reopen. Counts left out of the reset sweep fail most cases with the
random start and core_reset with a zero start, and buckets cleared at
start-up fail core_reset. A staged packet taken whenever no round-robin
candidate is held fails rr_miss and rr_hit. An acknowledgment that walks
its span without moving base, or a DRAIN that waits for F on an
acknowledgment, fails the cycle check, and an expiry taken in WRITE_B of
any event fails expiry_behind_ack. A grant taken in WRITE_B of a grant
fails the debit check once the scheduler's grant test no longer looks at
the grant register. An engine that takes events only when idle, streams all
four lanes and walks after them fails min_frames_8 (120 frames in 100 us),
min_frames_5 and nak_latency (106 cycles). A window test that never flags the packet filling the
window, or flags the one before it, fails window_fill, and a mark pass
that never marks the hole at index 255 fails holes. A highest SACKed PSN
raised by its offset from base alone, as a field of its low byte would be,
fails stale_nak_below_base when the cumulative PSN is before base. Without
that limit it already fails tail_loss, window and ecc, because a repeated
acknowledgment with cumulative PSN equal to base and highest PSN one
before it raises the field too, and its resends reach PSNs never sent.
A lookup or a commit that ignores an uncorrectable word fails all eleven
cases of fatal_lookup and fatal_commit, with the damaged resend or new
packet on the wire. An event that leaves the damaged QP out of ERROR
fails their state checks, and one that frees its blocks fails their
free-block count.
An acknowledgment that walks its release range after decoding an
uncorrectable context word fails the context A and B cases of fatal_ack,
with two blocks freed and two messages completed, although its QP already
goes to ERROR with one ``QP_ERROR``.
A room flag without the credit counts or without the side fails the room
checks, and a tag without the grant in the engine's register fails the
credit check.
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
     - 4,471
   * - LUT-equivalents, scheduler alone
     - about 1,500
     - 1,341
   * - LUT-equivalents, whole unit
     - about 5,300
     - 5,809
   * - distributed RAM cells (16 x 4)
     -
     - 57
   * - flip-flops
     -
     - 4,411
   * - EBR, engine and scheduler
     - about 19
     - 22 (18 and 4)
   * - MULT18X18D
     - 1
     - 1
   * - routed clock, seed 1
     - 120 MHz goal, 100 MHz floor
     - 136.3 MHz

Four ports take about 23,200 LUT-equivalents, 88 EBRs and 228
distributed-RAM cells. Counted as LUT sites, with six per distributed RAM
cell for its write port, one unit takes 6,151. The engine misses its share
by about 670, mostly in the PSN differences of PLAN1, the two decoders,
the SEC-DED encoders of the write-back and the 144 OR gates that join the
banks of the bitmap and context RAM. The worst routed path of seed 1 runs
from the step register into the count of free blocks (7.3 ns, 5.7 ns of
it in routing).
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
   * - source choice (``chosen``), FIFO room flag, the flags that keep a
       grant or an expiry out of WRITE_B
     - ``idle``, which stays low through the reset sweep
   * - sweep QP
     - ``sweep_active``
   * - walk pending groups and walk stage valids, lanes left, lane flags
       and release groups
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
gone as well. The released flags of the walk are no longer zeroed for walks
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
  free a block twice. Its event grants nothing, finds no hole, commits no
  packet and frees no block. An acknowledgment whose only damaged word is
  a bitmap lane is the exception, because its lanes are decoded beside
  the walk, which reads none of them. It still frees the groups that its
  intact context words release. A later ``RESET`` reopens the QP, and the
  blocks stay lost until the core is reset. Bit 13 of the event bus counts
  it.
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
