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
on ``clk_core`` as the RTL runs it: input register, payload FIFO with the
``ready`` credit of the Tubingen-TM port partition (section 3.2), start tokens
and flush tokens, the write stage, packing buffer slots, drain through the
single read port, and the chunk lane at one 256-bit beat per ``clk_half``
cycle. The writer takes one entry per cycle, and a residue shares its cycle
with the next start token. A row of a closed chunk may be written again only
in a cycle after the drain has read it, and a close waits while its slot
still holds an unread chunk or the close list is full. Drain jobs start in
cycles with ``half_phase`` low, a closing chunk first, then the blocked slot,
then closes in close order, then the flush job. Every transfer holds the
read port for 8 cycles and the lane for 4 beats. Flush requests wait in a bit
per queue, and one token at a time enters the FIFO in a cycle that no beat or
start token uses, under the credit rule, as in the RTL. The flush job start
rule is a parameter (section 4). ``sustained_load`` and ``flush_window`` add
four partitions, the merge (four beats to a line, round robin, one line per
``clk_half`` cycle) and the queue manager side of each port (dequeue 20
cycles after the last beat, hold, flush eligibility, header output at 4
cycles per header, 128 slots). The cycle model leaves out the 254-packet
rule, which no packet of 65 bytes or more reaches before its segment is
full, partial closes, and back-pressure on ``mw_ready``.

``python3 model/tm_model.py`` prints the figures of sections 2 and 3
(``--sweep`` adds the search of section 2, ``--flush-seeds 50`` the flush
study of section 4). ``tests/test_model.py`` checks both parts.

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

The peak FIFO occupancy (entries after the write of a cycle, start tokens
included) and the ingress stall for each burst and depth are listed below,
from ``python3 model/tm_model.py``. A depth of "none" means an unbounded
FIFO.

======== ====== ============ ============ ==========
Packet   Depth  Peak entries Stall cycles Cycles
======== ====== ============ ============ ==========
80 B     none   11           0            139
80 B     16     11           0            139
80 B     24     11           0            139
193 B    none   29           0            267
193 B    16     16           28           267
193 B    24     24           14           267
193 B    32     29           0            267
======== ====== ============ ============ ==========

The worst case of the review bursts is 29 entries, and the ``ready`` credit
needs three more (the write of the cycle, the beat that the edge may take and
the beat that ``ready`` admits), so a depth of 32 is the smallest that never
stalls. At the design's depth of 24 the 193-byte burst stalls ingress for 14
cycles and the 80-byte burst does not stall.

A search over every fill from 0 to 127 bytes and payloads up to 640 bytes
(and multiples of 16 bytes beyond) found larger peaks with the model before
it counted start tokens and the write stage where long packets
close several chunks each: 33 beats at 127 bytes held with 258 to 272 bytes
of payload, and 46 beats at 112 bytes held with 784 bytes of payload. These
bursts drain up to 16 x 127 bytes that earlier packets left open, and no
practical depth removes their stall. They are transients, because every
chunk closes only once.

3. Chunk lane and memory port load
==================================

The sustained workload of the review case runs four ports at one beat per
cycle with a scheduler that dequeues every packet 20 cycles after its last
beat, a FIFO of 24 entries, a flush delay of 256 cycles and the other flush
triggers of the plan (three held headers, fewer than 16 free slots). Queues
are drawn at random (seed 1) or in rotation. Lane load is lane beats per
``clk_half`` cycle and port, memory load is lines per ``clk_half`` cycle,
flushes are flush transfers per packet, and the wait runs from the dequeue
to the header leaving, in ``clk_core`` cycles.

The figures from 4,000 packets of 80 bytes and 400 packets of 2,048 bytes per
port (``python3 model/tm_model.py``) are listed below.

======== ======== ============ ====== ===== ===== ======= ============ ========= ============
Packet   Queues   Beats/kcycle Stall  Lane  Mw    Flushes Peak entries Mean wait Longest wait
======== ======== ============ ====== ===== ===== ======= ============ ========= ============
80 B     random   1000         0      0.60  0.60  0.25    2            88        413
80 B     rotate   1000         0      0.60  0.60  0.25    5            146       407
2048 B   random   1000         0      0.99  0.99  0.32    7            369       3717
2048 B   rotate   1000         0      0.99  0.99  0.39    15           500       1943
======== ======== ============ ====== ===== ===== ======= ============ ========= ============

The 2,048-byte load keeps the read port busy for 124 of every 128 cycles, so
a flush job of 8 cycles always delays the closes behind it, and the writer
waits for them. The FIFO takes that delay (section 4).

4. Flushes under full-rate ingress
==================================

A flush job holds the read port for 8 cycles. Under full-rate ingress the
closes behind it are delayed, the writer waits on them, and the payload FIFO
takes the delay. It recovers by about three entries per packet (the four
header beats write one start token). When the next packet's first close meets
the previous packet's last close job while that backlog remains, the two
delays add up. With 16 entries ``ready`` falls once the FIFO reaches 14.

``flush_window`` runs the workload of this case: four ports at one beat per
cycle, random queues, every queue starting at a random row of its chunk, a
dequeue 20 cycles after the last beat, and ingress beats counted per port
over 12,000 cycles after 3,000. Three start rules for the flush job are
compared below.

=========== ==================================================== ==========================================
Rule        Normal start                                         After ``JOB_WAIT`` (1,024 cycles)
=========== ==================================================== ==========================================
backlog     no close waits, no FIFO entry behind the head        ahead of every close, at once (the RTL)
idle        as backlog, and the writer's next row is one of      as backlog
            rows 0 to 3 (or nothing is on its way to it)
distant     as idle                                              only while no close waits and the writer's
                                                                 next row is one of rows 0 to 3
=========== ==================================================== ==========================================

The results of 50 seeds for each rule, depth, length and ``FLUSH_DELAY`` are
listed below (``python3 model/tm_model.py --flush-seeds 50 --jobs 3``, about
10 minutes). Failing is the number of seeds in which a port takes fewer than
12,000 beats, lost beats and overdue starts are summed over the seeds, the
entries are the peak over all seeds, and the job wait is the longest wait of
a flush job for the read port.

======= ===== =========== =========== ============= ========== ============ ============== ================
Rule    Depth Lengths (B) FLUSH_DELAY Failing seeds Lost beats Peak entries Overdue starts Longest job wait
======= ===== =========== =========== ============= ========== ============ ============== ================
backlog 24    2,048       0           0             0          14           15             1,033
backlog 24    2,048       4           0             0          14           15             1,033
backlog 24    2,048       16          0             0          14           17             1,034
backlog 24    2,048       64          0             0          14           17             1,034
backlog 24    2,048       256         0             0          14           18             1,034
backlog 24    65 to 2,048 0           0             0          15           0              689
backlog 24    65 to 2,048 4           0             0          15           0              689
backlog 24    65 to 2,048 16          0             0          15           0              727
backlog 24    65 to 2,048 64          0             0          15           0              703
backlog 24    65 to 2,048 256         0             0          15           0              766
backlog 16    2,048       0           1             1          14           14             1,033
backlog 16    2,048       4           1             1          14           14             1,033
backlog 16    2,048       16          2             2          14           16             1,034
backlog 16    2,048       64          2             2          14           16             1,034
backlog 16    2,048       256         1             1          14           17             1,034
backlog 16    65 to 2,048 0           2             3          15           0              689
backlog 16    65 to 2,048 4           2             3          15           0              689
backlog 16    65 to 2,048 16          2             3          15           0              727
backlog 16    65 to 2,048 64          2             3          15           0              703
backlog 16    65 to 2,048 256         2             3          15           0              766
idle    16    2,048       0           4             4          14           374            1,034
idle    16    2,048       4           4             4          14           374            1,034
idle    16    2,048       16          4             4          14           377            1,034
idle    16    2,048       64          4             4          14           377            1,034
idle    16    2,048       256         3             3          14           371            1,034
idle    16    65 to 2,048 0           0             0          13           16             1,034
idle    16    65 to 2,048 4           0             0          13           16             1,034
idle    16    65 to 2,048 16          0             0          13           19             1,034
idle    16    65 to 2,048 64          0             0          13           21             1,034
idle    16    65 to 2,048 256         0             0          13           12             1,034
distant 16    2,048       0           0             0          6            316            3,075
distant 16    2,048       4           0             0          6            317            3,075
distant 16    2,048       16          0             0          6            318            3,075
distant 16    2,048       64          0             0          6            318            3,075
distant 16    2,048       256         0             0          6            322            3,075
distant 16    65 to 2,048 0           0             0          9            13             1,336
distant 16    65 to 2,048 4           0             0          9            13             1,336
distant 16    65 to 2,048 16          0             0          9            16             1,336
distant 16    65 to 2,048 64          0             0          9            19             1,548
distant 16    65 to 2,048 256         0             0          9            11             1,548
======= ===== =========== =========== ============= ========== ============ ============== ================

The RTL's rule at 24 entries loses no beat, with peaks of 14 and 15 entries
against the 21 that ``ready`` allows. At 16 entries the same rule loses 1 to
3 beats in up to 2 of 50 seeds in both workloads.

The two other rules keep 16 entries. A flush job that starts while the FIFO
holds at most its head entry and the writer's next row is one of rows 0 to 3
makes the writer wait at most 3 cycles, because the next close is then at
least five cycles away. Few such starts occur in the 2,048-byte workload,
since its read port is idle only between packets, and most jobs there reach
the cut-off. With the cut-off left as in the RTL (rule idle) they start in
front of a close on a backlog, and 4 of 50 seeds lose beats. Held to the
same conditions (rule distant), the cut-off loses no beat, but a flush job
then waits up to 3,075 cycles, beyond the 1,024 cycles that the Tubingen-TM
tile interface (section 4) allows.

5. Segment lifecycle model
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

6. Count bank model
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

7. Decisions for the specification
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
8   The payload FIFO has 24 entries, which hold a flush job on top of the
    80-byte burst. The 193-byte burst stalls ingress for 14 cycles, and 32
    entries would be needed for no stall.
=== ===============================================================================

8. Counterexamples and tests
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
