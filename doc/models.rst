.. ---------------------------------------------------------------------------
.. models.rst : reference model and protocol models of the tile
.. ---------------------------------------------------------------------------

=====================================
Tubingen-TM models
=====================================

1. Reference model
==================

``model/tm_model.py`` (Python 3.11, standard library only) has two parts. The
transaction-level part (``Tile``) follows every packet through the tile
without cycles: header slot, segment supply, packing per queue, the
254-packet rule, crossing into the next segment, sequence numbers and
positions, reference counts, chunk writes and their acceptance, the header
hold, flushes, releases and frees. It raises ``ModelError`` when a byte is
written twice, a write reaches a free segment or a segment of another owner,
a count overflows, an accepted position moves back, or a header leaves before
its payload is accepted. It allocates the lowest free segment and keeps a
supply of four segments per port, so its ``FREE_SEGMENTS`` figure is exact
only where the RTL uses the same policy.

The cycle-level part (``PayloadPath``) is the payload path of one partition
on ``clk_core``: input register, payload FIFO with registered ``ready``,
realign (one 16-byte row per cycle, the residue of a packet written in an
extra cycle), packing buffer slots, drain through the single read port, and
the chunk lane at one 256-bit beat per ``clk_half`` cycle. A row of a closed
chunk may be written again only in a cycle after the drain has read it. A
drain starts in the cycle of its close when the read port is free. Closes
drain in close order, except that the queue whose write is blocked at the
head of the FIFO drains next, and a flush takes the read port only when no
close waits. Every transfer holds the read port for 8 cycles and the lane
for 4 beats. ``sustained_load`` adds four partitions, the merge (four beats
to a line, round robin, one line per ``clk_half`` cycle) and the queue
manager side of each port (dequeue 20 cycles after the last beat, hold,
flush eligibility, header output at 4 cycles per header, 128 slots). The
cycle model leaves out the 254-packet rule, which no packet of 65 bytes or
more reaches before its segment is full, and back-pressure on ``mw_ready``.

``python3 model/tm_model.py`` prints the figures of sections 2 and 3 in about
45 s (``--sweep`` adds the search of section 2, about four minutes).
``tests/test_model.py`` checks both parts in about one second.

2. Payload FIFO depth
=====================

The burst of the review case starts with every queue holding 127 bytes of an
open chunk and sends one packet to each queue, back to back at one beat per
cycle. A packet of 80 bytes closes its queue's chunk with its first payload
byte, so each packet brings a drain of 8 cycles in 5 cycles of ingress. A
packet of 193 bytes closes one chunk and then fills the next, so it brings
16 drain cycles in 13 cycles of ingress, and its writes into the second
chunk follow the drain of the first row by row. The FIFO absorbs the
difference while the read port catches up.

The peak FIFO occupancy and the ingress stall for each burst and depth are
listed below. A depth of "none" means an unbounded FIFO.

======== ====== ========== ============ ==========
Packet   Depth  Peak beats Stall cycles Cycles
======== ====== ========== ============ ==========
80 B     none   5          0            134
80 B     16     5          0            134
193 B    none   26         0            262
193 B    16     16         25           262
193 B    24     24         10           262
193 B    27     26         0            262
======== ====== ========== ============ ==========

The worst case of the review bursts is 26 beats, and the ``ready`` credit
needs one more entry for the beat in the input register, so a depth of 27
is the smallest that never stalls. At the planned depth of 16 the 193-byte
burst stalls ingress for 25 cycles and the 80-byte burst does not stall.

A search over every fill from 0 to 127 bytes and payloads up to 640 bytes
(and multiples of 16 bytes beyond) finds larger peaks where long packets
close several chunks each: 33 beats at 127 bytes held with 258 to 272 bytes
of payload, and 46 beats at 112 bytes held with 784 bytes of payload. These
bursts drain up to 16 x 127 bytes that earlier packets left open, and no
practical depth removes their stall. They are transients, because every
chunk closes only once.

3. Chunk lane and memory port load
==================================

The sustained workload of the review case runs four ports at one beat per
cycle with a scheduler that dequeues every packet 20 cycles after its last
beat, a FIFO of 16 beats, a flush delay of 256 cycles and the other flush
triggers of the plan (three held headers, fewer than 16 free slots). Queues
are drawn at random (seed 1) or in rotation. Lane load is lane beats per
``clk_half`` cycle and port, memory load is lines per ``clk_half`` cycle,
flushes are flush transfers per packet, and the wait runs from the dequeue
to the header leaving, in ``clk_core`` cycles.

The figures from 4,000 packets of 80 bytes and 400 packets of 2,048 bytes per
port are listed below.

======== ======== ============ ====== ===== ===== ======= ========= ========= ============
Packet   Queues   Beats/kcycle Stall  Lane  Mw    Flushes Peak FIFO Mean wait Longest wait
======== ======== ============ ====== ===== ===== ======= ========= ========= ============
80 B     random   1000         0      0.60  0.60  0.25    1         85        400
80 B     rotate   1000         0      0.60  0.60  0.25    1         142       403
2048 B   random   1000         0      0.99  0.99  0.38    5         225       1287
2048 B   rotate   1000         0      0.99  0.99  0.42    5         339       1931
======== ======== ============ ====== ===== ===== ======= ========= ========= ============

The 2,048-byte load leaves the packing stage idle for at most 4 cycles per
packet, so a flush request must not take one of them. If each request takes a cycle
of the packing stage the load falls below one beat per cycle, as listed
below. The rule that a flush serves every header already held (section 6)
cuts the requests by about half but does not restore the rate alone.

======== =========== ============== ============ ======
Queues   Serves held Request cycle  Beats/kcycle Stall
======== =========== ============== ============ ======
random   yes         no             1000         0
random   no          no             1000         0
random   yes         yes            993          335
random   no          yes            990          479
rotate   yes         no             1000         0
rotate   no          no             1000         0
rotate   yes         yes            986          660
rotate   no          yes            982          901
======== =========== ============== ============ ======

4. Segment lifecycle model
==========================

``model/murphi/lifecycle.m`` holds the messages of one port: segment
allocation into the supply, descriptors with their increments, owner
releases on the descriptor lane, enqueue reports, dequeues, chunk closes and
flushes in the drain queue, the chunk lane, acceptance at the memory write
port with the accepted position, flush requests and answers, held headers
sent, releases from the read engine, frees and reuse. A message that the
receiving state does not expect stops the model.

The model's size is listed below.

==================== ================ ===============================================
Item                 Model            Design
==================== ================ ===============================================
queues               2                16 per port
segments             3                4,096, with reuse
segment bytes        4                2,048
chunk bytes          2                128
packets per segment  2                254, so a count reaches 3 instead of 255
unreleased packets   3                header slots and the read engine backlog
payload bytes        0 to 3           0 to 1,984, crossing at most once
sequence numbers     8, window 1..3   512, window 1..255
arrivals per run     4                unbounded, the model starts one segment
                                      before the sequence wrap
==================== ================ ===============================================

It checks the following properties:

* Ownership: a free segment has count zero and no queue, supply entry,
  unreleased packet, drain entry or lane transfer that refers to it.
* Data: every byte between allocation and free is written at most once, by
  the queue that owns the segment, and the hold test of every queued packet
  is true exactly when all of its payload bytes are accepted.
* Order: accepted positions of a queue only move forward, and headers of a
  queue leave in dequeue order.
* Deadlock: no state is stuck, and from every state a state without a held
  header can be reached (a liveness property), so a held header always
  leaves once flushes run.

The model leaves out resets, the header store and the other three ports.
Packet arrival is one step, and rows, beats and realign are the reference
model's. The descriptor lane holds one packet's messages at a time, as the
top takes one descriptor per 4 cycles. Acceptance at the memory port and
its report to the queue manager are one step, which only makes the hold
shorter than in the RTL. Flush eligibility is free whenever a header is
held, which includes every trigger of the plan.

The model explores 2,331,043 states (10,931,395 rules fired) in 110 s on two
threads, liveness included, and finds no error.

5. Count bank model
===================

``model/murphi/refcnt.m`` is one count bank, cycle by cycle, with three
segments in it. Each cycle the arbiter offers at most one operation
(increment, release, increment and release together, or allocation, which
writes one), and the pipeline has the three stages below. The bank SRAM
reads and writes at the clock edge, a read at the edge of a write to the
same row returns the old count, and writes are masked per count.

======== ===========================================================================
Stage    Work
======== ===========================================================================
read     row address to the SRAM, read at the end of the cycle
modify   select the count, forward, apply the increment and release, test for zero
write    registered count written at the end of the cycle
======== ===========================================================================

Every written count must equal the operations issued on its segment so far.
A release that finds zero must be a stale one, and a stale one must find
zero. A zero is reported once per allocation, and a free segment has no
operations outstanding. The model explores 28,189 states in under one second
and finds no error.

With only the bypass of the plan (from the count in the write stage) the
model fails in five cycles: allocation of a segment, one idle cycle and an
increment of the same segment. The increment reads the SRAM at the edge at
which the allocation writes, gets the old zero, and finds a different
segment in the write stage. A second bypass from the count written at the
previous edge closes the gap.

6. Decisions for the specification
==================================

The models needed the decisions below. The first four are new to the
specification.

=== ===============================================================================
No. Decision
=== ===============================================================================
1   The accepted position of every queue resets to {511, 2047}, one byte before
    the first byte of the queue.
2   The close of a chunk takes over a flush of the same chunk that waits for the
    read port, and the flush is answered when that close is handed to the chunk
    lane. A close that waits behind the flush of its own queue deadlocks, because
    a flush waits for every close.
3   The count bank forwards from the write stage and from the count written at
    the previous edge, and allocation passes through the same pipeline.
4   A flush request rides with the payload beats and enters in a cycle that
    no beat uses. A flush serves every header held when it was requested, and
    the queue becomes eligible again only through headers dequeued after that
    request.
5   The owner release of a segment follows the descriptor of its last packet on
    the descriptor lane, and the top applies them in lane order.
6   A crossing packet counts as the first packet of its new segment.
7   Positions compare modulo the sequence wrap.
8   The payload FIFO is 27 beats deep for no stall in the review bursts. At the
    planned 16 beats the 193-byte burst stalls ingress for 25 cycles.
=== ===============================================================================

7. Counterexamples and tests
============================

Every counterexample is kept as a variant of its model under
``tests/cases/murphi/`` and must still fail, with the error named in its
header, when ``make -f model/model.mk model`` runs. Each became a case for
the testbench, as listed below.

================================ ======================================== ========================================================
Case                             Trace of the model                       Testbench run
================================ ======================================== ========================================================
refcnt_single_bypass             allocate, one idle cycle and an          a release and an increment of one segment reaching the
                                 increment on one segment                 bank 0 to 4 cycles apart, with the count and
                                                                          FREE_SEGMENTS checked
lifecycle_crossing_counts_in_old a packet of 2 B, a crossing packet and   one crossing packet and 254 packets of 65 bytes in one
                                 two of 1 B, with the first packet        queue with releases held back, the segment not freed
                                 released
lifecycle_accepted_from_zero     first packet after reset with 1 B at     a 65-byte packet first after reset, dequeued at once
                                 offset 0                                 with mw_ready low, header held
lifecycle_flush_kept_in_order    a flush of open bytes, then a close of   a flush meeting the close of the same chunk, with and
                                 the same chunk                           without bytes left over, no byte written twice
lifecycle_plain_compare          a crossing packet at the sequence wrap   one queue run through 512 segments, then a crossing
                                                                          packet held at the wrap with mw_ready low
lifecycle_owner_release_first    a release of an earlier packet between   the packet that moves its queue, with the release of an
                                 the owner release and the last           earlier packet of that segment in the same cycles
                                 descriptor
================================ ======================================== ========================================================

``make -f model/model.mk model`` builds each model with rumur (compiled with
``-O2 -mcx16``) and runs it on two threads with a limit of 300 s. It passes
when both models report no error and every case fails as its header says.
The whole target takes about three minutes.
