Unit boundaries
===============

The device top level (``rtl/top/slice_top.sv``) fixes the ports of every
unit, and ``rtl/common/slice_pkg.sv`` fixes the records that cross between
them. This note gives the rules for those ports.

Streams
-------

A stream has ``data[63:0]``, ``keep[7:0]``, ``sop``, ``eop``, ``valid`` and
``ready``. A beat moves when ``valid`` and ``ready`` are both high.
``valid`` never waits for ``ready``, and a held beat does not change.
The first byte of a frame is in bits 7:0. ``keep`` is all ones except on the
``eop`` beat, where it has its ones at the bottom. Record interfaces
(``ack``, ``wr``, ``grant`` and the others) follow the same handshake with
one record per transfer.

Per port, in the core clock
---------------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Rule
   * - ``port_rx``
     - ``tx_control``
     - ``ack``
     - one record per accepted acknowledgment, in arrival order
   * - ``port_rx``
     - ``host_link``
     - ``fwd_*`` stream
     - received frames without FCS; the frame is whole before its first beat is offered
   * - ``port_rx``
     - all
     - ``link_down``
     - level
   * - ``host_link``
     - ``tx_control``
     - ``wr``, ``qpcmd``
     - in link order
   * - ``tx_control``
     - ``host_link``
     - ``grant``, ``hev``
     - grants in PSN order of the port
   * - ``host_link``
     - ``frame_builder``
     - ``new_*`` stream, ``new_tag``, ``new_sum``
     - one staged packet per frame; ``new_tag`` and ``new_sum`` (the payload's ones'-complement sum) are valid with ``sop``; a packet is offered only once it is whole in staging
   * - ``host_link``
     - ``tx_control``
     - ``new_avail``
     - at least one whole packet is staged; the builder takes the first beat of a committed new packet before it raises ``next_req`` again, so ``new_avail`` never counts a packet that is already committed
   * - ``frame_builder``
     - ``tx_control``
     - ``next_req``
     - level, high while the builder can commit its next frame (at most 2 us of the current frame left on the wire)
   * - ``tx_control``
     - ``frame_builder``
     - ``txsel``
     - the committed frame; for a new packet every field is valid and the payload is the next staged packet; for a resend ``qp``, ``psn`` and ``slot`` are valid and header fields come from the slot; a new packet with ``len`` 0 drains the next staged packet, which was granted before its QP's reset, with no frame and no retention write
   * - ``tx_control``
     - ``retention_side``
     - ``rrq_slot``
     - read of one slot, issued with the resend's ``txsel``
   * - ``retention_side``
     - ``frame_builder``
     - ``rrd_*`` stream
     - two header beats (``slot_hdr_t``, bits 63:0 first) and the payload, in request order; every accepted ``rrq`` gets exactly one ``rrd`` frame, even across an SDRAM reset, where the stand-in frame has a cleared magic and length
   * - ``frame_builder``
     - ``retention_side``
     - ``rwr_*`` stream, ``rwr_slot``
     - two header beats and the payload of every new packet; ``rwr_slot`` valid with ``sop``; ``rwr_space_ok`` means a whole slot fits, and the builder starts a new packet only then
   * - ``frame_builder``
     - ``port_tx_mac``
     - ``tx_*`` stream
     - whole frames with FCS, without preamble; a new packet is written without a gap, a resend as its slot arrives from SDRAM (cut-through)
   * - ``port_tx_mac``
     - ``frame_builder``
     - ``tx_level``
     - 64-bit words in the transmit FIFO, core clock; the MAC starts a frame once its last word or at least 16 words (1 us of wire) are in the FIFO, which covers the longest SDRAM stall behind the sibling port's 64-word burst and a refresh (0.65 us)

Shared
------

``regs`` drives ``cfg`` for each port and the indirect QP access ``qpa``.
A port's ``qpa_valid`` rises with the record and stays high until
``qpa_ready``; a read then answers with one ``qpa_rvalid`` pulse. Only the
addressed unit answers. ``stat`` carries at most one increment record per
cycle per port, and never more than two in any 12 cycles, because two
frames are at least 16 cycles apart (the builder's request, the registered
choice and an 11-cycle commit) and a timeout is an engine event. ``us_tick`` is a one-cycle pulse every microsecond of core clock.
``events`` buses carry one-cycle pulses that the registers count. The
counters rely on the least spacing of the pulses on one line, which the
driving units give as follows:

.. list-table::
   :header-rows: 1

   * - Lines
     - Least spacing
     - Because
   * - transmit control, builder
     - 11 cycles
     - one engine event takes at least 11 cycles
   * - receive side, bits 0 and 2 to 8
     - 8 cycles
     - a good frame is at least eight words
   * - receive side, errors and overruns (bits 1 and 9)
     - 1 cycle
     - runt frames drain from the receive crossing FIFO at one per cycle
   * - receive side, bits 10 to 15, and MAC
     - 60 cycles
     - one minimum frame on the wire
   * - host link, SDRAM
     - 1 cycle
     - taken as every cycle, because they come through toggle crossings

``retention_lost`` is a level that is high from power-up or an SDRAM
reset until the controller has finished its start-up, so its users act on
its rising edge and hold new grants while it is high.

Clock crossings
---------------

Every crossing uses ``cdc_fifo`` (``rtl/common/cdc_fifo.sv``) or
``sync_bit``. The FIFO resets as one unit from either side: a reset on one
side is carried into the other, both pointers clear, a partial frame is
dropped and both sides stay not ready until both are out of reset.

Device primitives
-----------------

RTL instantiates only these device primitives: ``EHXPLLL``, ``ECLKSYNCB``,
``CLKDIVF``, ``DELAYF``, ``IDDRX1F``, ``ODDRX1F``, ``IDDRX2F`` and
``ODDRX2F``. Flip-flops that must sit in the I/O cell carry the
``syn_useioff`` attribute and sit directly on the pin. An I/O cell has one
clock, so the SDRAM's DQ outputs run on the falling edge of the read-capture
clock, and the DQ output enable is a fabric register because nextpnr puts an
inverter ahead of the pad's enable. The testbench has a
behavioural model of each primitive in ``tb/prims/``, and synthesis uses
the device's own cells.
