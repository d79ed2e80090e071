Protocol models
===============

The retransmission protocol is checked in two Murphi models, written ahead
of the engine's RTL. The message model runs the sender and receiver rules
of the interface note against a network that loses, duplicates and reorders
frames. The pipeline model runs ``tx_control`` cycle by cycle, with its
bitmaps, context, block map, block table and free list, against the same
receiver. Both live in ``model/murphi/`` and are checked with rumur by
``make model``, outside CI.

Decisions for the RTL
---------------------

The interface note leaves the points below open or ambiguous. We decided
them while writing the models, and ``tx_control``, the reference model and
the testbench must follow them. Each is numbered so that RTL and tests can
refer to it.

D1. Two PSN pointers
  ``next`` (engine word 2) is the PSN after the last new packet whose
  ``txsel`` the builder accepted. The grant pointer is the PSN after the last
  granted packet. A new packet's PSN, block, slot and flags are fixed when it
  is granted. The window test (grant pointer - base below the window) and
  block allocation use the grant pointer. The hole range, the test that drops
  an acknowledgment whose cumulative PSN is after ``next`` and the timer use
  ``next``. With a single pointer moved at grant, a timeout would resend a
  PSN whose payload is still in staging and whose slot is unwritten.

D2. Block life
  A block is taken when the first PSN of its group that the QP holds is
  granted, and the block-map entry is written in the same event. It is freed
  when all 16 PSNs of its group are before base, or when base equals the
  grant pointer, which frees the partly used block. Freeing on base equal to
  ``next`` instead would free a block that a staged packet is about to be
  written into, and another QP could then take it.

D3. Staged packets of a QP that was reset
  Each QP counts its granted packets that are not yet committed. ``RESET``,
  the retry limit and the link-down sweep copy that count into a discard
  count, and free the QP's blocks at once. When a staged packet of a QP
  with a nonzero discard count reaches the head of staging, it is drained
  without a frame and without a retention write, and both counts go down by
  one. Staging keeps grant order within a QP, so the packets drained are
  exactly those granted before the reset. An epoch bit that toggles on
  ``OPEN`` is not enough, because ``RESET``, ``OPEN``, ``RESET``, ``OPEN``
  within the life of one staged packet brings it back to its old value
  (case ``murphi_reopen_twice``). A host that keeps the reopening rule of
  the interface note (D15) never gets there, because the old packet's PSN
  then differs from the new ``next``. The discard counts keep a host that
  breaks the rule from making the slice write into a block it no longer
  owns.

D4. Hole range after a timeout
  An expiry sets a timeout-round bit and records ``next`` as the end of the
  timeout round. The highest SACKed PSN stays where acknowledgments left
  it. The hole range of a timeout round is [base, end), or [base, highest
  SACKed) when that is later. Packets first sent after the expiry are not
  holes. Read with a live ``next``, the rule would resend every new packet
  of the QP at once until the round ended.

  The timeout round ends when base reaches its end or a NAK starts a new
  round (D7), and ``RESET`` and ``OPEN`` clear it. While it holds, its end
  lies in (base, ``next``] and a recovery round is open.

  The end and the highest SACKed PSN are kept apart, as in the reference
  model, because the NAK queue rule (D8) needs the true highest SACKed PSN.
  Take PSNs 0 to 4 lost and 5 received, with the timer expiring at
  ``next`` 6 before the peer's NAK arrives. The timeout's first resend takes
  PSN 0. The NAK (cumulative 0, highest 5) starts no round, because 5 was
  first sent before the round's last resend, but it raises the highest
  SACKed PSN from 0 to 5 over 1 to 4. The QP therefore enters the NAK
  queue, and PSN 1 goes ahead of other QPs' timeout first resends. With
  ``next`` at the expiry held in the highest SACKed PSN, the holes are the
  same but the NAK raises nothing, and PSN 1 waits for a round-robin turn.
  Engine word 3 returns the highest SACKed PSN in every state.

D5. Highest SACKed stays in [base, next]
  When base passes the highest SACKed PSN, it is set to base. This keeps a
  stale value from looking later than base after the PSN space wraps.

D6. Order of work in an acknowledgment event
  The event for one acknowledgment runs these steps, in this order, on the
  state it read:

  * Drop and count it when the QP is not OPEN or DRAIN, or when its
    cumulative PSN is after ``next``.
  * Move base to the cumulative PSN when that is after base.
  * Clear the acknowledged and resent bits of [old base, new base).
  * Merge the received bitmap into the acknowledged bitmap for PSNs in
    [new base, ``next``) that are also in [cumulative, cumulative + 256).
  * Raise the highest SACKed PSN (D5, and only to a PSN before ``next``).
  * End the timeout round when base has reached its end (D4).
  * When the NAK flag is set, apply the round rule (D7) and queue the QP
    (D8).
  * Free blocks (D2), and report every message whose last PSN base passed,
    in PSN order.
  * On a base advance, clear the retry count and restart the timer.
  * Recompute the has-holes bit.

  Base moves only to a cumulative PSN. It never moves over PSNs that are set
  in the acknowledged bitmap beyond the cumulative PSN, to keep one rule for
  base in the RTL, the reference model and the testbench.

D7. Recovery rounds
  A QP has a round-open bit and a mark PSN. A round starts on a timeout, or
  on a NAK when no round is open or when the NAK's highest PSN is at or after
  the mark. Starting a round clears the resent bitmap, sets round-open and
  sets the mark to ``next``. Every resend sets the mark to ``next`` again.
  The round ends when base reaches the mark. So the mark is ``next`` at the
  last resend of the round, or at its start before the first resend, and a
  PSN at or after it was first sent after that point. Ending the round when
  base reaches the mark keeps the comparison valid across the PSN wrap.

D8. First-resend queues
  Each port has a NAK queue and a timeout queue, each a FIFO of QP indices
  with a pending bit per QP, so a QP stands at most once in each. A NAK
  enqueues its QP only when it starts a round or raises the highest SACKed
  PSN over a PSN that is neither acknowledged nor marked, and only when the
  QP then has a hole. Every timeout that leaves a hole enqueues the QP in
  the timeout queue. A popped entry sends the QP's first hole from base.
  When the QP has no hole by then, because an acknowledgment or the other
  queue's entry took it, the entry is discarded and the pick goes on in the
  same ``next_req`` window. Entries of a QP that leaves OPEN or DRAIN are
  discarded when they reach the head.

D9. Round-robin resends and new packets
  The run counter of the four-to-one rule counts only round-robin resends. A
  first resend neither adds to the run nor breaks it, and a new packet
  clears it. The forced new packet is taken only when one is staged.

D10. Resend lookup on current state
  The has-holes vector is a hint for the pick. The hole search runs in the
  engine as its own event, on the bitmaps and context as they are when the
  event reads them. A search that finds no hole commits no frame, clears the
  QP's has-holes bit, and the pick continues. A search that finds a hole
  marks it resent, sets the mark (D7) and restarts the timer in that same
  event, before ``txsel`` is offered.

D11. Timer
  The deadline restarts on every base advance, every resend, every expiry
  and the first commit after the QP had nothing outstanding, and runs while
  base differs from ``next``. An expiry adds one to the retry count. When
  the count passes ``PORT_MAX_RETRY`` the QP goes to ERROR, and otherwise a
  timeout round starts (D4, D7, D8).

D12. Flags fixed at grant
  FIRST, LAST and ACK_REQ of a new packet are set at its grant. The
  window-full condition is grant pointer + 1 - base equal to the window, as
  seen at the grant. Base only grows, so when a QP's window is full, its
  last granted packet always carries ACK_REQ.

D13. Retention read after write
  The builder has its new packet's first ``rwr`` beat accepted before it
  raises ``next_req`` for the following frame, and ``retention_side`` orders
  a slot read after every write to that slot accepted before the read
  request. A timeout round can resend a PSN whose first frame is still in
  the builder (D4), so the read can otherwise overtake the write.

D14. States
  An acknowledgment for a QP in RESET or ERROR is counted as a bad
  acknowledgment and dropped. A QP in DRAIN goes to RESET when base,
  ``next`` and the grant pointer are equal. Staged packets granted before
  ``CLOSE`` are still sent. While a QP is swept to ERROR, its staged
  packets are drained under D3.

D15. Reopening a QP
  A frame that the slice committed before a ``RESET`` still reaches the
  wire, up to about 11 us later (one committed frame behind a maximum frame
  on the wire), and the slice cannot tell a late frame or acknowledgment of
  the old QP from a new one. The interface note makes the host wait for
  ``QP_CLOSED`` and reopen 256 or more PSNs past the old next PSN, so a late
  acknowledgment merges nothing. The models assume more, that nothing of
  the old QP is in flight either way when it reopens, because a PSN space
  of 8 cannot hold that gap.

D16. Grants ahead of host events
  The engine decides a grant only with staging credit, which it takes when
  the grant leaves it and gets back when the builder has taken the packet.
  Each host-event record carries the port's count of grants decided when
  it leaves the engine, a grant still in the engine's register included.
  Staging keeps ``sent``, which follows the send pointer whenever no grant
  is being read or waits to be handed over. The host link tests a record
  in every cycle from its arrival and passes it on only once sent has
  reached its tag, or drops it while the side is down. A record made ready
  while the side was down and taken as it comes back up is dropped too.
  Grants sent again after a side comes up may follow a record that named
  their QP, because the order holds for each grant as first sent.

Message model
-------------

``messages.m`` holds one QP of the sender and its peer, joined by a network
that holds up to two data frames and two acknowledgments in any order. The
network loses, duplicates and reorders frames in both directions. The
sender follows the sender rules and D4 to D7. New packets, resends of the
first hole and timeouts are free to happen whenever they are enabled, so
the results hold for every scheduler and every timeout value. The peer
follows the receiver rules, and since the models have no time, its delayed
acknowledgment may come at any moment after a packet that no
acknowledgment has covered.

Every data frame carries the lap of its PSN as its payload, and the peer
checks it on arrival, so a frame that aliases an older PSN or a resend read
from the wrong slot is caught. Frames leave the network once the sender
has moved half the PSN space past them. At full size that is 2^23 packets,
more than a minute at line rate, so the real network meets this easily.

The sizes are the smallest at which two holes, two blocks and a PSN wrap
meet:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Model
     - Product
     - Reason
   * - PSN space
     - 8
     - 2^24
     - twice the bitmap, so the serial order covers the window
   * - bitmap
     - 4
     - 256
     - one more than the window, so stale bitmaps need masking
   * - PSNs per block
     - 2
     - 16
     - a window always spans two blocks
   * - window
     - 3
     - 240
     - the least with two holes around a received PSN
   * - blocks
     - 2
     - 1,008
     - as many as one window can hold
   * - frames in flight
     - 2 each way
     - any
     - the least that can reorder and duplicate

The window of 3 is one more than the product's ratio (240 is 256 - 16)
would give, and the block map still holds every outstanding PSN. The model
checks these properties:

* The peer delivers every PSN once, in order, with the payload that was
  first sent for it.
* Base never passes a PSN that the peer has not received, and every
  acknowledged bit is true.
* Every PSN in [base, next) sits in a block that its QP owns, in the slot
  of its group, and no block is owned twice or lost from its block map.
* The sender never receives an acknowledgment whose cumulative or highest
  PSN lies beyond next, and the peer never receives a packet beyond its
  window. Such a message would be one that no state expects.
* A timeout round holds only inside an open recovery round, with its end
  in (base, next].
* From every state, the QP can reach a state with nothing outstanding,
  nothing in flight and every block free (a rumur liveness property).

The message model leaves out the second QP, which the pipeline model
covers, the retry count and ERROR, keepalives and link down, completions
and the congestion echo.

Pipeline model
--------------

``pipeline.m`` is one port's ``tx_control`` cycle by cycle. One rule is one
core cycle, in which the engine either issues one event or writes one back,
and the pick raises at most one frame request. Everything outside the core
clock is asynchronous to it: the peer, the wire, the builder taking the
committed frame, the host's commands and the deadlines passing. The state
holds the context of each QP (state, base, next, grant pointer, highest
SACKed, mark, round bit, timeout-round bit and end, queue bits, staged and
discard counts), both bitmaps, the block map, the block table with the
contents of every slot, the free list in order, staging, both first-resend
queues, the pick's frame request and ``txsel``.

The engine takes events in the order of the interface note (NAKs, frame
requests, other acknowledgments, QP commands, then grants and timers), with
one event in flight and no bypass. The ten cycles of the RTL pipeline are
one cycle in the model, because nothing in the port can tell them apart.
The pick reads the has-holes and queue state as the last write-back left
it, so a frame request can be stale by the time the engine takes it, and
D10 must hold. Between round-robin resends and staged new packets the pick
is free, which covers the four-to-one rule and every round-robin order. The
builder writes a new packet's slot and reads a resend's slot when it takes
the frame. A resend of a PSN that was acknowledged, or whose QP was reset,
after its lookup may read a freed block. The model lets it go out and
checks that the peer never delivers it.

The pipeline model checks the invariants of the message model, and also:

* A resend reads exactly the payload that the first transmission of its
  PSN wrote (no stale read).
* The free list and the owned blocks together hold every block once.
* A staged packet of an old incarnation is never committed, and no frame
  of an old incarnation reaches the peer.
* The port can always drain to no event, no staged packet, nothing in
  flight and every block free.
* A NAK that starts no round but raises the highest SACKed PSN over a PSN
  that is neither acknowledged nor marked leaves its QP in the NAK queue,
  when the QP then has a hole (D8). For this check the model keeps its own
  copy of the highest SACKed PSN, moved by acknowledgments alone, so a
  context that holds anything else in that field fails it. A cover asks
  for such a NAK inside a timeout round.

The host reopens a QP only under D15, and the peer reopens with it. OPEN
starts at PSN 0 or 4, so that a shift of all PSNs of a QP by 4, which the
model uses to keep base below 4, is exact.

The model is too large to run whole within five minutes, so ``run.sh``
checks it in two configurations:

.. list-table::
   :header-rows: 1

   * - Run
     - QPs
     - Loss
     - Host commands
     - Delayed acknowledgment
     - Deadlines pass
     - Staging
   * - ``pipeline_one_qp``
     - 1
     - both ways
     - RESET, OPEN
     - yes
     - at any time
     - 2
   * - ``pipeline_two_qps``
     - 2
     - none
     - none
     - no
     - while nothing of the QP is in flight
     - 1

Both use PSN space 8, bitmap 4, blocks of 2 PSNs, window 2 (bitmap less
one block, as 240 is 256 - 16), two blocks and one frame in flight each
way. The one-QP run holds every collision on one QP. The two-QP run covers
two QPs taking blocks from one free list (two blocks for two QPs that may
want four), both QPs in the timeout queue and the pick between them. Its
holes come from timeouts only. The NAK queue and a deadline passing while
frames are in flight are left to the one-QP run, and the order of two QPs'
packets in staging to the testbench.

The pipeline model leaves out the link-down sweep, ``CLOSE`` and DRAIN,
the retry count, work-request credits, rates and tokens, completions, ECC
and the indirect QP access.

Grant-order model
-----------------

``grant_order.m`` is the grant path of one port: the engine's staging
credit and grant count, its grant register and host-event FIFO, the two
region stages, staging with its tail, open, send, sent and out pointers,
the merge toward the host, a side that goes down and comes up, and a host
that pushes the grants it holds and drops them when it sees the side come
back, late or not. Every step is a rule of its own, so the stages take any
latency against each other, and the order rests on the counts alone. The
sizes keep the product's ratios: 2 descriptors against 32, counts of 16
against 256 and a window of 8 against 128. The engine decides a grant and
takes its credit in one step, which the RTL does over two cycles with one
event in flight.

It checks these properties:

* No host-event record reaches the host ahead of a ``GRANT`` that was
  decided with or before it and that the host has not yet received once.
* No record is released while its tag is more than twice the descriptor
  count ahead of sent, so the window of the counts is never misread.
* Every descriptor is in the engine, on its way back, in a stage or in
  staging, and staging never overfills.
* From every state the side can come up and every decided grant and every
  record can be delivered (a rumur liveness property).

Covers ask for a record waiting for the grant of its own event, a grant
sent again, a record made ready while the side was down and taken as it
came up, a payload that commits before its grant is sent again, a full
staging and a count that wraps with a grant in the register. The model
leaves out the word count of staging, which follows the descriptors, the
sibling port, whose records and grants meet only at the merge, the
scheduler, and ``PAYLOAD_ERROR``, whose order against grants is free.

Results
-------

We ran ``make model`` with rumur 2025.02.02 on two threads. Every model run
found no error, every cover was hit and every known fault was caught.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - ``messages``
     - 1,070,736
     - 8.7 million
     - 123 s
   * - ``pipeline_one_qp``
     - 976,526
     - 4.0 million
     - 32 s
   * - ``pipeline_two_qps``
     - 1,150,386
     - 6.1 million
     - 114 s
   * - ``grant_order``
     - 11,183,152
     - 56.6 million
     - 109 s

Times include the liveness pass and were taken on a shared machine, so
they vary. The four runs take about seven minutes together. Keeping the
timeout end apart from the highest SACKed PSN (D4) added about 10% to the
message model's states and 6% and 2% to the two pipeline runs.

Each run also has cover properties for the collisions it exists to reach,
such as a frame request for a QP whose holes an acknowledgment has just
filled, a reopened QP with an old packet in staging or a QP waiting on an
empty free list. A cover that is never hit fails the run, so a model cut
down too far cannot pass quietly.

What the models found
---------------------

Each finding below changed a decision above or confirmed a rule, and each
counterexample is a scenario in ``tests/cases/``.

* **Epoch bit on staged packets** (D3). The first pipeline model kept a
  one-bit epoch with every grant and committed a staged packet when its
  epoch matched. With a packet of QP 1 in staging behind a busy wire, the
  host sent ``RESET``, ``OPEN``, ``RESET``, ``OPEN``. The epoch came back
  to its old value, the old packet was committed as PSN 0 of the new
  incarnation, ``next`` passed the grant pointer, and its retention write
  went into a block that the QP no longer owned. The discard counts of D3
  replace the epoch test. Case ``murphi_reopen_twice``.
* **Highest SACKed left behind base** (D5). Without the clamp, the message
  model fails at once, because with a PSN space of 8 a stale value lies
  half the space away after a few packets. At full size it takes 2^23
  PSNs, after which the hole range [base, highest SACKed) covers every
  outstanding PSN and all of them are resent. Case ``murphi_stale_highest``
  checks the clamp where it is visible, in engine word 3.
* **Hole range after a timeout** (D4). Read with a live ``next``, the
  timeout rule makes every packet sent during a timeout round a hole the
  moment it is sent. This is not a safety fault, so the model does not
  flag it, and we found it while writing the round rule. Case
  ``murphi_timeout_range``.
* **ACK_REQ on the packet that fills the window.** In an early message
  model, whose peer had no delayed acknowledgment, a QP with a full window
  and nothing lost could only go on by its timeout when this flag was
  missing. The peer's delayed acknowledgment now ends such a wait after
  20 us, so the flag is a matter of latency, which the models cannot see.
  Case ``murphi_window_request`` checks that such a QP completes without
  a timeout.
* **Resend after its PSN was acknowledged.** An acknowledgment or a
  ``RESET`` can land between a resend's lookup and the builder reading its
  slot, and the block can by then be free or owned by another QP. The read
  still returns the old payload, because the new owner's write comes after
  it in the builder's order and the retention side keeps the order of
  accesses to one slot (D13). The peer only ever sees such a frame as a
  duplicate. The models confirm the SDRAM ordering rule of the interface
  note.
* **Stale frame requests** (D10). The pick regularly asks for a resend of a
  QP whose holes were filled by the acknowledgment just before. The engine
  must check again, as D10 says.
* **Sent behind the oldest staged grant** (D16). The first window of the
  grant-order model allowed a tag one descriptor count ahead of sent. After
  a side came up, sent stepped back to the open grant while the host still
  pushed payloads from its old list, and the builder freed those packets,
  so the engine granted again and a tag reached twice the count ahead. The
  window now allows twice the count, 64 of 128 at full size. Case
  ``murphi_grant_window`` in the host link's traffic bench.

Known faults
------------

``run.sh`` also runs eight faulty copies of the models, made by text edits
of the sources, and fails unless each is caught:

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Caught by
   * - ``messages_stale_highest``
     - no clamp of the highest SACKed PSN (D5)
     - invariant "window and ranges"
   * - ``messages_released_bits``
     - acknowledged bits of released PSNs are not cleared (D6)
     - invariant "acknowledged bits are true"
   * - ``pipeline_epoch_bit``
     - the one-bit epoch test instead of the discard counts (D3)
     - invariant "pointers in order", or the assertion that a staged
       packet comes in PSN order, whichever the search meets first
   * - ``pipeline_next_in_high``
     - an expiry stores ``next`` in the highest SACKed PSN instead of a
       timeout end (D4)
     - assertion "NAK that raises the highest SACKed PSN over a hole left
       out of the NAK queue"
   * - ``grant_order_tag_late``
     - the tag leaves out a grant still in the engine's register (D16)
     - assertion "record released ahead of its GRANT"
   * - ``grant_order_sent_early``
     - sent follows send while a grant waits to be handed over (D16)
     - assertion "record released ahead of its GRANT"
   * - ``grant_order_side_edge``
     - a record readied while the side was down is kept when taken as the
       side comes up (D16)
     - assertion "event record ahead of a GRANT decided before it"
   * - ``grant_order_no_credit``
     - the engine grants without staging credit (D16)
     - invariant "every descriptor is in the engine, on its way or in
       staging"

Running
-------

``make model`` runs ``model/murphi/run.sh``, which needs rumur (Debian
package ``rumur``) and a C compiler and installs nothing. It generates each
verifier in ``build/murphi/``, compiles it with ``cc -O2 -mcx16`` and runs
it with two threads and a limit of 300 s (``MURPHI_THREADS`` and
``MURPHI_LIMIT`` change them). A run fails on any error, a missed cover,
a time-out or a crash, and the script ends with the usual pass and fail
count.
