.. ---------------------------------------------------------------------------
.. design_review.rst : review findings of the plan and their cover
.. ---------------------------------------------------------------------------

=====================================
Tubingen-TM design review
=====================================

1. Findings
===========

The plan was reviewed before design work by readers who had taken no part
in it and who had only the requirements and the plan. Each finding was
worked through as a concrete case. The table gives the failing case, its
severity, the change made and the test or run that covers it. Findings
S1 and S2 come from a second reading of the plan and the requirements, in
which nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two single-port header SRAMs per port must take a write and a read in
       every cycle at one 64-byte packet per 4 cycles. With the SRAM chosen
       per header, a write meets a read in about half of the windows and the
       port falls below 250 packets per 1,000 cycles.
     - serious
     - Every header is striped by beat parity over both SRAMs, and a one-beat
       write skid keeps a write and a read in one cycle on different SRAMs.
     - bench runs ``minpkt`` (``minpkt_per_kcycle``) and ``workload``
   * - R2
     - A flush for every dequeue overruns the chunk lane and the memory write
       port (0.8 line writes per cycle against 0.5 at 65 to 80 bytes), and
       ingress falls to about 62%.
     - serious
     - Dequeued headers are held per queue and other queues pass them. A
       flush is sent only after the flush delay, at three held headers or
       when header slots run low, and flushes take only idle slots.
     - bench run ``workload`` at 80 and 2,048 bytes (``ingress_beats_per_kcycle``)
   * - R3
     - Queues holding 112 to 127 bytes, closed in a row by short packets,
       queue up 8-cycle drains. Four closes overflow an 8-beat payload FIFO
       and 16 stall ingress for about 30 cycles.
     - serious
     - Drains start in their closing cycle, the blocked queue drains next,
       flushes yield to closes, ``ready`` counts the FIFO's free entries,
       and the FIFO depth (24) holds the worst case of the 80-byte burst
       with a flush job of 8 cycles on top. The 193-byte burst closes two
       chunks per packet and needs 256 chunk-lane cycles for 208 ingress
       cycles, so it lowers ``ready`` for about 14 cycles at that depth.
       The memory write port has no more bandwidth to give, so this stall
       is accepted and specified.
     - reference model bursts, bench run ``closes``
   * - R4
     - A closed chunk that still waited to drain held no header back, so a
       header could leave about 3 cycles before its payload. A flush after a
       close never completed, or wrote the next chunk.
     - serious
     - The top keeps the accepted position of every queue and releases a
       held header only when it has passed the packet's last byte. An empty
       flush is answered at once, and drain and merge keep per-queue order.
     - bench runs ``closes``, ``backpressure`` and ``flush``, segment model
   * - R5
     - The 254-packet rule counted only packets that start in the segment.
       A crossing packet and 254 more give a count of 256, which wraps to
       zero and frees a live segment.
     - serious
     - A crossing packet counts as the first packet of its new segment.
     - bench runs ``closes`` (crossing packet and 254 packets of 65 bytes)
       and ``refcount``, segment model
   * - R6
     - A dequeue of an empty queue and a stale release after a core reset had
       no outcome. A stale header would leave, its descriptor would be freed
       twice, and a stale release would free a new segment.
     - serious
     - Both are dropped and counted, ``sch_deq<p>_ready`` is held low through
       reset and initialisation, and the integration notes require the
       scheduler and read engine to be reset with ``rst_core_n``.
     - bench runs ``refcount``, ``exhaust`` and ``core_reset``
   * - R7
     - Four scan chains of at most 1,000 flip-flops cannot hold the top's
       8,000 ``clk_core`` flip-flops.
     - serious
     - Chain counts follow the synthesised flip-flop count: six chains per
       partition (5,749 flip-flops) and 25 for the top's ``clk_core``
       flip-flops (about 23,500 with the write merge's waiting lines).
     - scan shift simulation, CI scan check
   * - R8
     - Port budgets counted from the ideal clock make outputs late and call
       for thousands of hold buffers.
     - none
     - Port delays count from the mean clock arrival at the port registers.
     - sign-off ``sdc``, ``clocks`` and ``slack`` in both modes
   * - R9
     - The partition outline was sized for 18,400 cells, which gives 58%
       utilisation.
     - serious
     - The outline is set from the first synthesis at 54%.
     - CI floorplan check
   * - R10
     - A register access cut by a core reset was said to be abandoned, while
       the master holds ``reg_req`` until ``reg_ack``.
     - minor
     - A pending request is carried out after the initialisation.
     - bench run ``core_reset``
   * - R11
     - No release rule for a packet without payload.
     - minor
     - Such a packet takes no increment and gets no release.
     - bench run ``minpkt`` (count checks on 64-byte packets)
   * - R12
     - Transfers cut by a core reset were not described.
     - minor
     - Ingress discards beats up to the next start of packet, and output
       valids are low from the reset on.
     - bench run ``core_reset``
   * - R13
     - The platform bars ``SDF*`` and ``ICG*`` cells.
     - minor
     - Both levels override the list, and CI checks the override.
     - CI flow-settings check
   * - R14
     - Runts overran the per-packet paths, and a registered ``ready`` could
       take two runts for one free slot.
     - minor
     - ``ready`` is low during pad beats and counts credit for beats in
       flight, so runts come at most one per 4 cycles.
     - bench run ``errors`` (back-to-back 16-byte packets)
   * - R15
     - The plan's two setup uncertainty rules disagreed on paths into the
       divided clocks.
     - minor
     - The capture clock's 3% applies.
     - sign-off ``sdc``, the SDC itself
   * - R16
     - The enqueue report margin is one to three cycles, not three.
     - minor
     - None to the design. Each stage's cycle count is specified.
     - bench run ``latency`` (``enq_latency_cycles``)
   * - R17
     - The release interface is on ``clk_half`` without a phase output.
     - minor
     - ``rel_phase`` toggles on ``clk_half``.
     - phase checks of every bench run, bench run ``core_reset``
   * - R18
     - A registered ``ready`` or ``ack`` with a synchronous reset stays high
       into the first edge after a reset that is asserted between edges.
     - minor
     - Every ready, acknowledge and output valid is also gated by the
       asynchronously asserted reset of the logic behind it. On ``clk_half``
       and ``clk_qtr`` outputs the gate is a copy of that reset in the
       output's own clock, so no ``clk_core`` register reaches the output.
     - bench runs ``registers`` and ``core_reset``, sign-off timing of the
       divided-clock outputs
   * - S1
     - The header hold compared a packet's end with the accepted position as
       segment and offset. Segments come from the pool in any order, so a
       packet ending at segment 5, offset 2000 stays held forever once
       segment 9, offset 100 is accepted, and a packet ending at segment 9,
       offset 100 passes while segment 5 is still being written.
     - serious
     - Each queue numbers its segments with a 9-bit wrapping sequence number,
       carried in the descriptor's spare bits and on the chunk lane, and
       positions are compared modulo the wrap.
     - segment model, bench runs ``workload`` and ``closes``
   * - S2
     - The phase outputs were timed only as divided-clock data. Sampled on
       ``clk_core`` a toggle is seen one cycle later at FF than at SS, so a
       neighbour recovers a phase that moves between corners.
     - serious
     - The phase outputs are also timed against ``clk_core`` with 450 ps
       outside the tile, and the specification states which edge a toggle
       marks.
     - sign-off timing of both clock references, phase checks of every bench
       run
