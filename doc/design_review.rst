Design review
=============

Each row is a fault of the architecture plan, shown by a concrete case
worked through the plan, and the change that fixed it. Rows 1 to 10 came
from the review of the plan before design work. Rows 11 to 15 were found
later and worked through against the plan in the same way, and each of
them held. The last column names the top-level test, model test or run
that must show the fix.

Rows 16 to 23 came from a review of the changed plan by a reviewer who had
no part in it. The reviewer worked concrete cases through the plan step by
step, ran some of them in the reference model and recomputed its budgets.
Row 23 changed nothing, and the specification states its limit. The cases
that held are listed after the table.

Rows 24 to 28 came from the review of a later change, which moves the
host link's framing, CRC and packing from the link clocks to the core
clock. The plan was worked through the same way before it was built:
rates on both sides of each crossing, FIFO depths and pointer latencies,
each reset in mid-frame in each direction, and the staging budget. Its
rates, crossing depths, buffer sizes and reset cases held. Rows 29 to 32
were found by the interface timing budgets of the routed design and by
the work on the register unit's storage, and row 33 by the long goodput
tests, and were worked through in the same way.

Rows 34 to 37 came from the review of the reset change, in which data
registers lost their resets and the host link and register unit took
copies of their domain resets per load group. That review was made after
the change was built, by a reviewer who had no part in it, on the
requirements, the changed plan and the commits. It found no transfer
accepted in reset and no wrong data. The parser's match flags, the host
command queue's full flag and the SDRAM side's counts held.

Rows 38 to 59 came from the reviews of three changed plans, each made
before its change was built by a reviewer who had no part in it, on the
requirements and the changed plan, working the report's inputs and the
extreme cases of the interface through it cycle by cycle: the grant path
with a staging credit at the engine and grant-ordered host events (38 to
45), a rate rule for host commands, which a command credit replaced after
its review (46 to 51), and the engine's shorter events (52 to 59). Row 60
was found by the SPI and MDIO budgets of a routed probe.

Rows 61 to 66 came from the review of the changed plan that keeps the
timeout round's end apart from the highest SACKed PSN in engine context
A, restarts the round-robin search when a has-holes flag it rests on
changes, and writes each deadline one microsecond past the timeout. It was
made before the change was built, by a reviewer who had no part in it, on
the requirements and the changed plan, working PSN offsets across both
wraps, stale and reordered NAKs, reopened QPs, the timer compare at its
limits and flag writes at each cycle of the search pipeline. Row 66 lies
outside that plan and was mended on its own afterwards. Row 67 was found
by the engine bench's cases for row 66.

.. list-table::
   :header-rows: 1
   :widths: 4 44 8 28 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Tail loss. A QP sends PSNs 1000 to 1003 and goes idle, and 1003 is
       lost, or the final acknowledgment is lost. The receiver can report
       at best cumulative 1003 and highest 1002, so the hole range
       [base, highest SACKed) is empty. A timeout only cleared the resent
       bitmap, nothing was resent, and the QP went to ERROR on retry
       exhaustion.
     - serious
     - After a timeout the hole range is [base, next). The last packet of
       a message and every resend carry ACK_REQ.
     - ``tail_loss``, Murphi message model
   * - 2
     - The interleave rule broke the NAK deadline. QP A resends a 64-packet
       burst, and QP B's NAK ends as A's fourth resend starts. The 4:1
       rule forced a new packet next and round-robin could pick A again,
       so B's first resend started 17.7 to 26.5 us after its NAK. A
       builder running ahead could also hold a committed new frame in the
       transmit FIFO.
     - serious
     - A first-resend queue per port goes ahead of other resends and of
       the forced new packet, and the builder commits the next frame only
       when the frame on the wire has at most 2 us left. The worst single
       NAK is then 10.95 us.
     - ``nak_during_recovery``
   * - 3
     - Colliding NAKs. Two NAKs on one port arrive about 1 us apart behind
       a maximum frame. The second first resend cannot start before about
       17.7 us in any design, because a frame on the wire cannot be
       pre-empted.
     - serious
     - No fix is possible. The 12 us deadline holds for a NAK that finds
       no other first resend due on its port, and the k-th of colliding
       NAKs is bounded by 12 + (k - 1) * 8.85 us.
     - ``colliding_naks``
   * - 4
     - One slow QP stalled its port. QP 5 is limited to 1 Mb/s with a
       64 KB message, which takes 566 ms. The tail of the in-order
       retention ring stayed at its first packet, the other QPs filled the
       ring in 143 ms, and the port fell to about 250 Mb/s.
     - serious
     - Retention is 1,008 blocks of 16 PSNs per port, taken from a free
       list and freed out of order, so a QP holds only its own blocks.
     - ``slow_qp``, model goodput run with the same mix
   * - 5
     - Full-pool deadlock. Reserving whole messages at their start let 252
       messages of 64 KB take every slot after one packet each. A full
       ring stopped all grants, so no message could finish. The message
       table had the same fault.
     - serious
     - Blocks are taken per group of 16 PSNs as packets go out. At most
       256 blocks are open, one per QP, and every closed block frees on
       acknowledgment, so a full pool only holds back packets that need a
       new block.
     - ``full_pool``
   * - 6
     - No first-PSN anchor. With message M1 on PSNs 100 to 109 and base
       105, a hole at 107 needs the first PSN of M1 to find offset 7 KB.
       The 36-bit message entry had no room for it, and the QP context
       came to 257 bits of 256. The resend would have used the wrong slot
       or offset.
     - serious
     - The block map gives the slot of any PSN in one read, and the slot
       header carries message number and offset. The remote addresses
       moved to the builder's header templates.
     - ``resend_bitexact``
   * - 7
     - A reset of one domain left its crossing FIFOs out of step.
       ``rx_clk[2]`` resets in mid-traffic, its write pointer returns to 0
       while the core's read pointer stays at 37, and the core reads 987
       stale entries and replays stale acknowledgments. The ``tx_clk`` and
       ``sdram_clk`` crossings had the same fault.
     - serious
     - Each crossing FIFO resets as one unit from either side, drops a
       partial frame, and stays not ready until both sides are out of
       reset.
     - ``reset_rx``, ``reset_tx``, ``reset_sdram``, ``reset_link``,
       ``reset_core``
   * - 8
     - Link-down time. A copper gigabit PHY can report link up for 350 to
       750 ms after the cable is pulled while RXC keeps running, so MDIO
       polling and the clock monitor alone miss the 1 ms limit.
     - serious
     - The peer sends frames on every port even when idle, and silence
       declares the link down. Fast link-down mode is enabled in each
       PHY, and in-band status and MDIO also declare it. Row 11 changed
       the figures.
     - ``link_down``
   * - 9
     - The NAK budget lines were too low. A NAK could wait behind a
       32-step message walk (0.8 us), and the SDRAM wait is about 0.7 us.
     - minor
     - The walk is gone, NAKs go ahead of timer and host events in the
       engine, and the SDRAM line is 0.7 us.
     - ``nak_during_recovery``, ``colliding_naks``
   * - 10
     - Staging was too small. With 4 KB per port the host had about 3 us
       to answer a grant, and grants queued behind received frames toward
       the host.
     - minor
     - 8 KB per port. Grants go ahead of received frames toward the host,
       and the host turnaround is an assumed figure of the specification.
     - ``rate_full``
   * - 11
     - Ordinary loss taken for a dropped link. With a keepalive every
       100 us and 400 us of silence for link down, an idle port goes down
       after four keepalives lost in a row. At 1% random loss that is
       10^-8 per keepalive, or once in about 2.8 hours per port, and any
       64-packet burst loss (6.4 ms of keepalives) takes the port down.
       The finding held for the plan.
     - serious
     - The peer sends some frame at least every 10 us, and 850 us of
       silence declares the link down. A 64-packet burst then leaves at
       most 650 us of silence, 85 frames must be lost in a row, and the
       QPs still reach ERROR within 1 ms.
     - ``keepalive_burst_loss``, ``link_down``
   * - 12
     - A message longer than the window stalled. Only the last packet of
       a message and resends asked for an acknowledgment, and the receiver
       answers only those and new gaps. A 1 MB message with a window of
       64 sends 64 packets, gets no acknowledgment, and waits for the
       500 us timeout every window, which is about half of line rate at
       that window and less at smaller ones. The finding held for the
       plan.
     - serious
     - ACK_REQ is also set on the packet with PSN bits 3:0 equal to 15 and
       on the packet that fills the window.
     - ``long_message_window``
   * - 13
     - Every NAK cleared the resent bitmap. During recovery of a 64-packet
       burst each resend carries ACK_REQ, so the receiver answers each one
       with a NAK while holes remain. Each such NAK cleared the marks, and
       the resends still in flight were sent again. With a round trip of
       six frame times each hole went out about six times, and the burst
       took about 360 frame times to recover instead of 70. The finding
       held for the plan.
     - serious
     - A NAK keeps the resent marks unless its highest PSN was first sent
       after the last resend of the current round. A timeout still clears
       them.
     - ``recovery_inflight``
   * - 14
     - A NAK's first resend waited behind timeout first resends. NAK and
       timeout starts shared one first-resend queue per port, so after 20
       QPs timed out together a NAK on another QP waited behind 20 maximum
       frames, about 177 us. The finding held for the plan.
     - serious
     - Separate NAK and timeout first-resend queues per port. The NAK
       queue is served first.
     - ``nak_vs_timeouts``
   * - 15
     - One slow QP filled the shared work-request queue. Work requests of
       all QPs of a port shared one queue, so a host posting many messages
       to a QP limited to 1 Mb/s filled the queue with entries that drain
       over seconds, and no other QP of the port could post. The finding
       held for the plan.
     - serious
     - Two work-request entries per QP, with per-QP ``WR_CREDIT`` toward
       the host, so a slow QP holds only its own two entries.
     - ``wr_slow_qp``
   * - 16
     - Slow QPs timed out without any loss. ACK_REQ was set only on every
       16th PSN, on the last packet of a message and on the packet that
       fills the window. A QP that takes longer than 500 us to send 16
       maximum packets (131,072 bits), that is below 262 Mb/s, got no
       acknowledgment before ``PORT_TIMEOUT``, and each timeout resent
       [base, next) at line rate. In the model one QP at 100 Mb/s sending
       64 KB without loss timed out 8 times and sent 56 resends for 64
       packets. 32 QPs at 28 Mb/s each (0.90 Gb/s offered) timed out 2,010
       times in 50 ms, and goodput fell to 0.60 Gb/s.
     - serious
     - The receiver owes an acknowledgment 20 us after any packet that no
       acknowledgment has covered (delayed acknowledgment). A QP without
       loss is then acknowledged within about 270 us at any rate.
     - model goodput run, ``slow_qp_no_loss`` (``STAT_TIMEOUTS`` stays 0)
   * - 17
     - A QP in recovery held back other QPs' NAKs. QP 1 loses PSNs 20 to
       43. Its own resends draw NAKs that keep the marks but put QP 1 back
       in the NAK first-resend queue each time, and 21 of its 26 resends
       came from that queue. A NAK of QP 2 that started a round at
       874.2 us got its first resend at 893.9 us, 19.7 us later.
     - serious
     - A NAK joins the NAK queue only when it starts a round or raises the
       highest SACKed PSN over a PSN that is neither acknowledged nor
       marked. Any other NAK only merges its bitmap.
     - ``nak_during_recovery``, with the recovering QP's own NAKs added
       (12 us)
   * - 18
     - The NAK budget left out the slot read. The builder waited for the
       whole 1,040-byte slot, 260 words or 2.18 us after the first word,
       so a resend was ready about 3.4 us after its pick, past the 2 us
       commit lead. The worst resend started 12.33 us after its NAK, or
       12.44 to 13.97 us when the sibling port's read went first, and the
       wire idled about 1.4 us ahead of every resend.
     - serious
     - Resends go cut-through, written to the MAC as the slot arrives, and
       the MAC starts a frame once its last word or 16 words (1 us of
       wire) are queued. Those words are ready 1.62 us after the frame
       request, within the lead, and the longest stall behind a sibling
       64-word burst and a refresh is 0.65 us. The worst single NAK is
       10.95 us again.
     - ``nak_sibling_resend`` (port 0 gets a NAK 0.1 us after a
       maximum-frame commit while port 1 resends maximum frames, 12 us)
   * - 19
     - The receiver could not answer every ACK_REQ. An acknowledgment takes
       114 byte times on the peer's wire against 84 for a minimum data
       frame, so one-packet messages under 32 bytes at line rate need
       more acknowledgments than the wire carries, 136% of it at 1 byte.
       In the model 4,000 one-byte messages made the acknowledgment lag
       grow by 0.24 us per message to about 980 us, and a lone message on
       QP 255 timed out.
     - serious
     - The receiver keeps at most one owed acknowledgment per QP and
       builds it from the QP's state when it is sent. The queue holds at
       most 256 acknowledgments, so the lag stays below 233 us.
     - ``tiny_messages`` (model run of 1-byte messages at line rate,
       bounded lag, no timeouts)
   * - 20
     - Stale acknowledgments crossed a reset and re-open at a reused start
       PSN. QP 7 sends PSNs 0 to 3, is reset at 30 us and opened again at
       36 us with start PSN 0. A delayed acknowledgment of the old QP with
       cumulative PSN 4 arrives at 95 us, moves base to 4 and reports
       message 2 complete, while the peer's cumulative PSN is still 1.
     - serious
     - ``QP_CLOSED`` carries the QP's next PSN, and the host reopens with a
       start PSN at least 256 after it. An old acknowledgment then falls
       before the new base and merges nothing.
     - ``reset_reopen``, Murphi message model with reset and re-open
   * - 21
     - The reference model checked a late acknowledgment's cumulative PSN
       against the grant pointer instead of the committed next PSN, so an
       acknowledgment between the two moved base past next. The plan was
       right and the scoreboard was wrong.
     - minor
     - The model checks against the committed next PSN, and the case is
       kept as a model test.
     - ``stale_reopen`` (model unit test)
   * - 22
     - The silence limit assumed no received frame longer than 1,086
       bytes. 64 lost frames of 2,051 bytes last 1,060 us, past the 850 us
       limit, so a burst loss of long frames took a healthy link down.
     - minor
     - Frames toward the slice are at most 1,522 bytes with the FCS, and
       longer ones are counted and dropped, so 64 lost back to back span
       789 us. The peer starts some frame at most 10 us after the end of
       its previous one.
     - ``keepalive_burst_loss`` with 64 frames of 1,522 bytes lost in a
       row (the link stays up)
   * - 23
     - Two work-request entries cap the message rate of one QP. The credit
       round trip is 0.1 + 0.4 + 5.0 (assumed host turnaround) + 0.1 =
       5.6 us, so one QP starts at most two messages per 5.6 us. With
       1-byte messages it fills 24% of its port's frames, and it reaches
       line rate only with messages of 268 bytes or more.
     - minor
     - No change. A port normally serves many QPs, and five QPs of 1-byte
       messages, or one QP of 268-byte messages, reach line rate. The
       specification states the limit.
     - ``rate_full`` with one QP and 1-byte messages, recording the figure
   * - 24
     - Host link, framing moved to the core clock. A side goes down without
       a reset (a bad CRC from the host) while 100 of the 190 body words of
       a 1,514-byte RX_FRAME are in the core's body buffer. Nothing clears
       them, so after the retrain the next 60-byte frame goes out with its
       own header, 8 stale words as its body and a good CRC, and every
       later frame is 100 words out of step. A train 1 while up leaves a
       frame's columns in the crossing, and the link side drops them for
       4.7 us while an older frame, whose credit was cleared, goes out.
     - serious
     - While the side is down the core framer drops the record, the
       received-frame entry and the body buffer and writes nothing into the
       crossing. Outside a frame the link side drops every entry but a
       START, so the 16-entry crossing is empty within 48 link cycles, less
       than the 64 that a side stays down.
     - ``tb_link_traffic``: a bad CRC with an RX_FRAME body half written,
       and train 1 at the start of a 1,514-byte RX_FRAME, bodies checked
       and no RX_FRAME before its RX_CREDIT
   * - 25
     - Host link, framing moved to the core clock. With a one-entry hold
       for received-frame lengths, a 1,514-byte frame from port 0 and three
       60-byte frames from port 1 lose one length entry and drop one
       credited frame, and every later frame is out of step.
     - serious
     - A 16-entry length FIFO in the core, ready while it holds 14 or
       fewer, and an assertion that a push never meets a full FIFO.
     - ``tb_link_traffic``: 12 frames of 1,514 bytes from port 0 and 200
       of 60 bytes from port 1 at line rate, no frame dropped and every
       body checked
   * - 26
     - Host link, framing moved to the core clock. A grant can wait for
       the queued columns of one frame (0.27 us) and the whole of the next
       (5.17 us), not only one frame, so the staging budget was 0.27 us
       short.
     - minor
     - The core writer stops at a crossing level of 12, and the staging
       budget of the specification takes the 16 queued columns (17.98 us,
       4.03 packets granted ahead against 7 staged).
     - ``tb_link_traffic``: a grant behind two received frames reaches the
       host within 5.94 us (5.52 us measured)
   * - 27
     - Host link, framing moved to the core clock. A CRC fault reaches the
       link-side training logic 15 to 17 link cycles after the frame's
       last column, not 3, so a short frame right behind a bad one is
       taken or not depending on the clock phase.
     - minor
     - The link side writes a cut entry on every loss of alignment, and
       after a fault of its own the core framer drops columns up to that
       cut. The host link note gives the latency.
     - ``tb_link_traffic``: a bad-CRC frame followed at once by RX_CREDIT
       and a work request, over several clock phases, neither taken; the
       fault reaches the link side in 14 to 16 link cycles
   * - 28
     - Host link, framing moved to the core clock. Figures of the plan were
       wrong: a CRC bit of the five-byte step is the XOR of up to 39
       inputs, not 31; the LUT RAM change is 13 per side, not 26; and the
       unit reaches 24 EBRs only with the grant rings in LUT RAM.
     - minor
     - The host link note carries the corrected figures. As built, the
       LUT RAM falls by 9 per side, because the length FIFO of row 25 adds
       4.
     - Synthesis of the host link after the change
   * - 29
     - RGMII receive. RXD and RX_CTL went from the pads straight into
       IDDRX1F, while RXC reaches those cells through a global clock. Hold
       held only while the clock's insertion delay stayed below 0.75 ns, a
       figure that neither nextpnr nor the device data give.
     - serious
     - A DELAYG in its zero-hold mode (59 taps) on each receive input. The
       budget holds for an insertion delay of 0.83 to 2.23 ns, which the
       interface note states as assumed.
     - Port bench; ``smoke``, ``reset_rx`` and ``drifting_clocks`` with the
       delay, and failing with a 100-tap one; the packed I/O cells carry
       59 taps
   * - 30
     - SDRAM read capture. With the pad delays of the device data the read
       window opens about 2 ns earlier than the retention note assumed, so
       the capture clock at 135 degrees left 0.06 ns of read hold.
     - serious
     - The capture clock moves to 105 degrees: 0.68 ns of read hold and
       0.87 ns of write hold in the interface budget.
     - SDRAM bench at the new phase; ``smoke``, ``reset_sdram`` and
       ``errors_and_stalls``
   * - 31
     - SDRAM bank bit 1 (pin AD3) leaves a fabric register, whose routed
       clock-to-pad is bounded by nothing in the flow, and BA changed with
       the command that samples it, so the path had one cycle.
     - serious
     - The controller sets BA a clock ahead of every command that samples
       it and holds it, so the path has two cycles (8.47 ns of margin on
       seed 2).
     - The bank check in ``sdram_io`` and ``tests/sdram/bank_lead.sh``,
       which fails a controller without the lead
   * - 32
     - Statistics records. Both ports of a pair send a record every cycle
       on five or more QPs each, faster than the unit notes allow; the
       four waiting slots per port fill and records are lost.
     - minor
     - None in hardware. The rule is stated in the interface note, and
       simulation stops on a lost record.
     - ``stat_every_cycle_reads`` and the planted ``one_slot`` case of the
       register bench
   * - 33
     - Host commands. The host sends 64 OPENs per port and at once 128
       work requests. The host link kept one command and one work request
       per port and stopped reading its side while either waited; an OPEN
       arrives every 9 core cycles and the engine takes one every 24, so
       the 512-word receive buffer overflowed 29.5 us in and both sides
       retrained, and on an earlier commit work requests were lost.
     - serious
     - A queue per port for commands and work requests, in arrival
       order, now of 128 places under a command credit (row 46).
     - ``link_burst``; ``tb_link_traffic`` with a slow engine model
   * - 34
     - Four-state check. The run ends at 11 us, with no SPI, frame or link
       traffic and both SDRAM controllers still in their 200 us power-up
       wait, so a planted fault (the power-up precharge wait deleted)
       passed it. With the power-up shortened, BA of both SDRAMs was
       unknown on every sample, because each idle clock loaded it from the
       operation address of a port that had had no operation yet.
     - medium
     - BA follows only a burst's pick. The check shortens the power-up
       through a top-level parameter and runs with traffic.
     - ``tb/xcheck.sh``
   * - 35
     - Reset copies. The register unit made its copies from a copy, so its
       groups left reset two core cycles after ``core_rst`` and one after
       every other unit, and the grant stage took ``core_rst`` itself, so
       its ready rose a cycle before its engine left reset. No transfer
       was lost, because every sender was still in reset.
     - low
     - The register unit takes ``core_rst`` and the grant stage its
       engine's copy, so every copy of the core reset is released in the
       same cycle.
     - ``reset_core``; no test checks the release cycle of each copy
   * - 36
     - Hold stage. A sender already valid in the stage's first cycle out of
       reset raised ``out_valid`` while ``in_ready`` was still low, so a
       record that was never taken (unknown data) went out and the real
       one followed. No sender of the six stages can be valid then.
     - low
     - An empty stage takes a record only with ``in_valid`` and
       ``in_ready``.
     - ``tests/common``
   * - 37
     - Reset figures. The clock and reset plan quoted the reset loads of a
       netlist that five later commits had changed.
     - low
     - The figures come from the unit synthesis of the commit they name.
     - review of ``doc/clocks_resets.rst``
   * - 38
     - Grant bound and received frames. The lanes toward the host are
       idle when port 0's engine decides a grant, and port 1's 1,514-byte
       received frame is ready five cycles later, before the grant reaches
       the merge. The framer starts the 310-column frame, so the
       ``GRANT`` leaves about 5.5 us after the decision, although no frame
       was on the lanes when it was made.
     - serious
     - The interface times the bound from the grant leaving the engine:
       0.3 us, plus a frame that the framer started up to 0.07 us later
       and the frame already on the lanes. The side-down case is stated.
       The largest figure measured is 185 ns.
     - ``tb_link_traffic`` (received frame 12 cycles either side of a
       grant), ``grant_order``
   * - 39
     - Grants sent again after a side comes up. Seven grants of QP 13
       are open, ``RESET`` is answered by ``QP_CLOSED``, and the side then
       goes down before any payload. At side-up staging sends the seven
       grants again, after ``QP_CLOSED``.
     - serious
     - The interface says that grants sent again after a side comes up
       can follow ``QP_CLOSED`` or ``QP_ERROR`` of their QP and must still
       be pushed. The order holds for each grant as first sent.
     - ``tb_host_link`` (side down with records waiting)
   * - 40
     - ``PAYLOAD_ERROR``. The link makes it from a push, with no engine
       event, so it can reach the host ahead of a grant decided a few
       cycles earlier, which the ordering sentence did not allow.
     - low
     - The order covers events of the engine. The order of
       ``PAYLOAD_ERROR`` against grants is free and stated.
     - ``tb_link_traffic`` (bad push around a grant)
   * - 41
     - Staging round trip. A freed descriptor now reaches the next grant
       through the credit return, the room flag, the scheduler and a wait
       behind the engine's other events, about 0.5 to 0.65 us, which the
       staging budget left out.
     - low
     - Charged at 0.67 us: round trip 18.65 us, host turnaround up to
       about 30 us at maximum frames and about 6.5 us at minimum frames.
     - ``frame_rate_one_byte``, ``frame_rate_64``
   * - 42
     - One-QP message rate. The ``WR_CREDIT`` now follows its ``GRANT``
       frame, so the credit round trip grows from 5.6 to 5.70 us.
     - low
     - The specification gives 5.70 us, 351,000 messages per second per
       QP and line rate from 274 bytes.
     - ``rate_full``
   * - 43
     - Tag window. A record waiting behind another while both ports burst
       grants and a reset QP drains could let ``sent`` pass its tag by up
       to about 75, and a misread tag would stall the port's events.
     - medium
     - Every record is tested from the cycle it arrives and keeps its
       verdict, so ``sent`` cannot pass a tag unseen. The grant-order model
       shows at most 64 grants between a tag and ``sent``, and a simulation
       check stops a run beyond that.
     - ``tb_link_traffic`` (the model's window case, a planted tag 100
       ahead), grant-order model
   * - 44
     - Verdict flag, sibling port and credit reset. A flag kept across a
       record dropped at side-down would release the next record
       untested; a record waiting for its tag could hold back the other
       port's; a credit return in the first cycle after a core reset would
       raise the credit above 1,024 words.
     - medium
     - The flag clears on every take, drops included. Only released
       records enter the hold. The return pulse keeps its reset.
     - ``tb_host_link``, ``tb_link_traffic``, engine bench (credit whole
       at rest)
   * - 45
     - No model of the new ordering rule. Rows 39, 43 and 44 are the kind
       of case that a small model finds.
     - medium
     - The grant-order Murphi model (one port, small ring and counts, side
       down and up with the grants sent again, a host that pushes) was
       written before the RTL. Its four planted faults are caught.
     - ``make model``
   * - 46
     - Command rate rule and sweeps. The plan paced commands by a bucket of
       24 tokens at one per 0.64 us into a queue of 128. A link-down sweep
       of 256 live QPs with the host-event FIFO held by received frames
       stops commands for about 78 us, and a host that keeps the rule then
       loses 15 to 20 work requests.
     - serious
     - A command credit of 128 places per port replaces the rate rule. The
       slice returns places in ``COMMAND_CREDIT`` frames, so the host waits
       for as long as the engine does not take commands.
     - ``command_rule`` (link-down and SDRAM-reset sweeps with received
       frames at line rate), ``tb_link_traffic`` (engine stopped 80 us)
   * - 47
     - Resends in a row. With one-byte messages at line rate, a loss
       burst of about 170 minimum frames leaves commands 5.4 engine cycles
       per frame, so a host that keeps the rate rule loses commands.
     - serious
     - The credit removes the case, and the interface has no exception.
     - ``tb_link_traffic`` (engine stopped)
   * - 48
     - A refused command is silent to the host. The count is per side and
       read over SPI, and a dropped ``RESET`` is never answered.
     - medium
     - With the credit only frames sent without credit can be refused,
       and the interface tells the host to reset their QPs. No event per
       refused frame reaches the host, which stays open.
     - ``tb_link_traffic`` (200 work requests without credit, 71
       refused and counted)
   * - 49
     - The rate rule had no reference point at the pins, and the bench's
       pacer was stricter than the rule.
     - low
     - The credit counts frames, not time, and the host model keeps it
       exactly.
     - ``command_rule``
   * - 50
     - The top-level host sent every ``OPEN`` and work request at once,
       breaking the rule that the tests should keep.
     - low
     - The host model keeps the command credit in every test.
     - every top-level test
   * - 51
     - Figures of the plan. A second sweep does not wait for the link to
       come back, acknowledgments continue after a retention-lost sweep,
       the indirect-access share is 1.4 cycles per minimum frame, and the
       queue holds one record at its head beyond the 128 places.
     - low
     - The rate figures went with the rule. The interface states the
       frames held beyond the 128 places.
     - ``tb_link_traffic`` (129 kept, 71 refused)
   * - 52
     - Round-robin count and new packets. With one-byte messages and no
       loss, every engine event writes its QP's pick flags, has-holes
       included, every 11 to 16 cycles. A count of empty visits restarted
       by any such write would never reach a whole pass, so no staged
       packet would be committed.
     - serious
     - The count restarts only on a write that sets a has-holes flag, and
       on a restart of the search.
     - engine bench ``min_frames_8``, ``min_frames_5``;
       ``frame_rate_one_byte``
   * - 53
     - Scrubbing. An acknowledgment now streams only the lanes that hold
       a PSN of [base, next), so a single-bit upset in a lane outside the
       window stays until the window reaches it, and a second upset in the
       same lane meanwhile sends the QP to ERROR.
     - low
     - Kept, because a scrub pass would cost about half a cycle per
       packet. The engine note states when each lane is scrubbed, and the
       README lists the weakness.
     - engine bench ``ecc`` (one upset inside the window, one outside)
   * - 54
     - Scheduler words after a core reset. The scheduler's start-up wrote
       the whole bucket word to zero, rate and depth included, which
       "Clocks and resets" says a core reset keeps.
     - medium
     - The start-up leaves the bucket RAM as it is; its power-up value is
       zero.
     - engine bench ``core_reset``
   * - 55
     - Commit loop. The minimum-frame budget counted engine events only.
       A frame also waits for the builder (35 cycles measured) and for the
       event in progress, up to 31 cycles.
     - low
     - The engine note derives the loop: 49 cycles plus the wait, which
       averages 3 and reaches 15 in the one-byte test.
     - ``frame_rate_one_byte``, engine bench ``min_frames_8``
   * - 56
     - NAK to first resend. The plan dropped the derivation of the NAK's
       path through the engine.
     - low
     - Restored with the new steps: at most 94 cycles, 76 measured behind
       an acknowledgment over 16 groups.
     - engine bench ``nak_latency``
   * - 57
     - Release walk. An ordinary NAK carries cum = base, and a range from
       base to base - 1 would walk every held group.
     - low
     - The walk runs only for acknowledgments that move base, over the
       groups between old and new base with the bitmap's wrap.
     - engine bench cycle checker (an acknowledgment that walks without
       moving base fails it)
   * - 58
     - Event spacing. Engine events can now be 11 cycles apart, and the
       unit interfaces still gave 12.
     - low
     - The specification and the unit interface note give 11. The event
       counters still see at most three events in a 32-cycle visit.
     - register bench event-counter groups
   * - 59
     - Expiry after the write step. A NAK that moves base writes a new
       deadline, and the scheduler drops the due candidate one cycle
       later, so an expiry taken in the NAK's last write step would fire.
     - medium
     - A timer expiry is not taken in the last write step of an event
       that wrote a deadline, nor a grant in that of a grant.
     - engine bench ``expiry_behind_ack``
   * - 60
     - SPI read timing. MISO moved on the SCK fall passed the input
       buffer, the two-flop synchronizer and the MISO register, and in the
       routed probe reached the controller up to 57.5 ns after the fall,
       18.45 ns after the rise 50 ns later at 10 MHz. MDC at 36 core cycles
       was exactly the 400 ns least period of clause 22.
     - serious
     - MISO moves on the synchronized rise at which the controller takes
       the bit before (32.19 ns of setup, 26.60 ns of hold). MDC is 38
       core cycles (21.88 ns of margin).
     - register bench ``spi_miso_timing`` and ``mdio_poll``,
       ``runs/probe-spi-mdio``
   * - 61
     - Highest SACKed PSN behind base. With only its low byte kept and
       tested by offset from base, a NAK whose cumulative and highest PSNs
       lie before base (reordered behind a later acknowledgment, or of the
       QP's life before a reopen 256 PSNs on) raised it past next. The QP
       was queued and resent PSNs that were never sent, and word 3 read
       0x0011FA for a QP with base 0x001100.
     - serious
     - PLAN1 tests the highest PSN against base in 24 bits, and the field
       moves only to a PSN in [base, next) after it.
     - engine bench ``stale_nak_below_base``
   * - 62
     - Expiry hole range from the stored fields. For a QP's first expiry
       the stored timeout-round bit is clear, so the range would end at the
       highest SACKed PSN and a lost last packet (row 1) would never be
       resent.
     - minor
     - An expiry's own lane pass takes [base, next), the end it writes.
       Only a resend lookup takes the end from the stored fields.
     - ``tail_loss``, engine bench ``holes_by_timer``
   * - 63
     - Restarts on writes that change nothing. Every engine event rewrites
       the has-holes flag, so a grant of the QP that the search had just
       found, arriving within the three cycles of its pipeline, restarted
       the search and cost up to 54 cycles of the 180-cycle commit lead.
     - minor
     - A write restarts the search only when it changes a flag that the
       search rests on, compared against the found QP in flight and, in
       the cycle after a read, against the bits just read.
     - ``round_robin_pick``, ``frame_rate_64``, the scheduler's pick check
   * - 64
     - Choice during an event. The engine is ready for a frame request in
       every step after INIT, so a choice can be made while any event is in
       flight, and a RESET, a sweep step, an expiry past the retry limit or
       an uncorrectable word can remove the candidate's last hole before
       its lookup, not only an acknowledgment.
     - minor
     - The interface's frame order and the engine note state it so. The
       pointer still moves on a miss.
     - ``round_robin_order``
   * - 65
     - Protocol models on the old context. Both Murphi models held next in
       the highest SACKed PSN at an expiry, the practice the plan removes,
       and no property checked the NAK queue rule inside a timeout round.
     - minor
     - Both models keep the timeout end apart, and the pipeline model
       asserts that a NAK raising the highest SACKed PSN over an unmarked
       hole queues its QP.
     - ``make model``, planted ``pipeline_next_in_high``
   * - 66
     - Resend lookup on an uncorrectable word. The lookup still offers its
       frame, with the PSN and slot of the damaged word, in the event that
       sends the QP to ERROR, while a grant is held back.
     - minor
     - A lookup whose event decoded an uncorrectable context or lane word
       finds no hole and is answered as a miss, and a commit in such an
       event drains its packet, as a grant is held back.
     - engine bench ``fatal_lookup``, ``fatal_commit``
   * - 67
     - Acknowledgment on an uncorrectable context word. The walk of its
       release range still freed blocks and reported completions from the
       damaged base and group flags, which could free a block twice.
     - minor
     - Such an acknowledgment walks nothing, and its QP keeps its blocks.
       A damaged lane alone still lets the walk run, because the lanes
       are decoded beside it and the walk reads none of them.
     - engine bench ``fatal_ack``

Cases that held
---------------

The review of the changed plan also worked these cases through, and each
held:

* The SDRAM is at most 52% busy in the worst case, and 58% with 32-word
  bursts.
* The host link toward the slice is 80% loaded, 82% with one-packet
  messages of 1 KB, and 90% toward the host with 1-byte messages.
* The grant round trip of 19.47 us needs 4.2 maximum packets of
  staging. 8 KB holds seven, not eight, because each packet also takes
  16 bytes of grant and sum words, which allows about 30 us of host
  turnaround. The specification's staging figures were corrected, and
  with received frames capped at 1,522 bytes they become 17.71 us and
  about 31 us.
* Link down is reported after 851 + 28 + 52 + 7 = 938 us, and freeing the
  blocks adds at most 11 us. With the cap the specification gives 947 us.
* The design needed 160 EBRs of 208 as planned then. As built it takes 200,
  which the specification's memory table derives.
* A window spans at most 16 groups of 16 PSNs for any window up to 241.
* PSN wrap is safe, because 2^24 is a multiple of 256.
* A lost resend is sent again after about 88 us when the QP has new
  traffic, and only by the 500 us timeout when it has none.
* A stale NAK keeps the resent marks.
* A full pool cannot deadlock.

The review of the changed sender rules (rows 61 to 66) worked these cases
through as well, and each held:

* The NAK of the faulty case (cumulative 0139e5, highest 0139ea, expiry at
  next 0139eb) starts no round, raises the highest SACKed PSN over
  0139e6 to 0139e9 and queues the QP.
* A NAK in a timeout round with its highest PSN at or after the mark
  starts a round and ends the timeout round, and one with its highest PSN
  between the timeout end and the mark moves the hole end past it.
* Base reaching or passing the timeout end ends the round, also across the
  24-bit wrap (base 0xFFFFF0, end 0x000005, cumulative 0x000010).
* The highest SACKed PSN is rebuilt exactly at base, at base + 240, across
  a low-byte wrap and across the 24-bit wrap.
* A second expiry moves the timeout end to the current next, and OPEN
  clears the timeout round.
* With ``PORT_TIMEOUT`` 1 a deadline written at count 0x1FFFF runs out
  after more than 1 us, and with 65,535 the compare stays false until the
  deadline.
* A flag set or cleared at each cycle of the search pipeline is seen by
  the read or restarts the search, and a restart in the take cycle blocks
  the take.
* No restart can repeat without end, because each needs an engine event
  that changes a flag.
