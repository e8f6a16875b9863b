.. ---------------------------------------------------------------------------
.. interface.rst : ports, transfers and registers of the tile
.. ---------------------------------------------------------------------------

=====================================
Tubingen-TM tile interface
=====================================

1. Overview
===========

The tile takes packets on four ingress ports, stores the first 64 bytes of
every packet (the header) in its own memory and writes the rest (the payload)
to external memory through one memory write port. Every packet is linked into
one of 16 queues of its port. The scheduler is told of each packet by an
enqueue report and later asks for it by a dequeue, after which the header
leaves on the header output of its port together with a pointer to the
payload. The memory read engine reads the payload from that pointer and sends
one release for every segment that the payload occupies.

Names in this document are those of the RTL. ``<p>`` is the port number 0 to
3, and queue numbers are local to their port (0 to 15).

2. Clocks and resets
====================

The clocks and resets of the tile are listed below.

========== ======= ====================================================================
Clock      Period  Source
========== ======= ====================================================================
clk_core   1.0 ns  port ``clk_core``
clk_half   2.0 ns  every second ``clk_core`` rising edge, gated in the tile
clk_qtr    4.0 ns  every fourth ``clk_core`` rising edge, gated in the tile
clk_reg    10 ns   port ``clk_reg``, asynchronous to the others
========== ======= ====================================================================

Every rising edge of ``clk_half`` and ``clk_qtr`` is a rising edge of
``clk_core``. While ``rst_core_n`` is low both divided clocks run at the
``clk_core`` rate. The first ``clk_core`` rising edge at which the tile's
synchronised core reset is released is a rising edge of both divided clocks,
and from then on ``clk_half`` passes every second and ``clk_qtr`` every fourth
``clk_core`` edge. Counting the first ``clk_core`` edge that samples
``rst_core_n`` high as edge 1, that first divided edge is edge 3, and the
phase outputs first toggle there.

Phase outputs make the divided clocks visible to neighbours that run on
``clk_core``. Each is low after reset and toggles at every rising edge of its
clock after the core reset is released. A toggle is launched by a rising edge
of the divided clock, so the ``clk_core`` edge at which a neighbour first sees
the new value is the edge after a divided-clock edge.

========== ========== ==========================================
Output     Clock      Toggles at
========== ========== ==========================================
mw_phase   clk_half   every ``clk_half`` rising edge
rel_phase  clk_half   every ``clk_half`` rising edge
sch_phase  clk_qtr    every ``clk_qtr`` rising edge
========== ========== ==========================================

The phase outputs are timed against ``clk_core`` as well as their own clock:
the delay inside the tile plus 450 ps outside it fits in one ``clk_core``
period, so a neighbour that samples a phase output on ``clk_core`` sees every
toggle exactly one ``clk_core`` edge after it was launched, at every corner.

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous. Each is
synchronised inside the tile: assertion acts at once, release after two edges
of the domain's clock. A pulse of any width that the reset pins accept acts
as a long reset, because the synchroniser holds the domain in reset until two
edges after the release. ``rst_core_n`` resets the four port partitions and
all logic on ``clk_core``, ``clk_half`` and ``clk_qtr``. ``rst_reg_n`` resets
only the register port and its handshake.

``clk_reg`` may stop at any time. Traffic is not affected, and a pending
access completes when the clock runs again.

3. Ports
========

3.1 Ingress
-----------

Each port has one ingress interface on ``clk_core``. A beat is transferred at
a rising edge of ``clk_core`` at which ``valid`` and ``ready`` are both high.

======================= ===== ====== ==================================================
Signal                  Width Dir    Meaning
======================= ===== ====== ==================================================
ing<p>_valid            1     in     beat offered
ing<p>_ready            1     out    beat accepted at this edge if valid is high
ing<p>_data             128   in     bytes 0 to 15 of the beat, byte 0 in bits 7:0
ing<p>_sop              1     in     first beat of a packet
ing<p>_eop              1     in     last beat of a packet
ing<p>_empty            4     in     on the last beat, the number of unused bytes at its top
ing<p>_queue            4     in     queue of the packet, read on the first beat
ing<p>_error            1     in     packet is marked bad, read on the last beat
======================= ===== ====== ==================================================

Beats of one packet follow each other without other packets between them. A
packet is 64 to 2,048 bytes long. Its first 64 bytes (beats 0 to 3) are its
header and the rest is its payload.

* A packet shorter than 64 bytes (a runt) is padded with zero bytes to 64
  bytes and marked with an error. ``ready`` is low while the pad beats are
  generated, so runts are accepted at most one every four cycles.
* A packet longer than 2,048 bytes is cut after byte 2,047 and marked with an
  error. Its further beats are accepted and discarded.
* A beat without ``sop`` outside a packet is accepted and discarded, and so
  is every beat after a core reset up to the next ``sop``.
* A packet whose length is exactly 64 bytes, and every runt, has no payload.

``ready`` comes from a register and is gated by the core reset, so it is low
from the moment ``rst_core_n`` is asserted. It stays low until the
initialisation after reset has ended. It also falls when the port has no free
header slot or no free segment at hand, or when its payload buffer is full.
The payload buffer fills only when chunks close faster than the chunk lane
writes them (one chunk per eight cycles per port). Packets that each close
two chunks in a row do so, for example 193-byte packets to 16 queues that
each hold 127 bytes, which lower ``ready`` for about 14 cycles.

3.2 Header output
-----------------

Each dequeued packet leaves as four beats on the header output of its port.

======================= ===== ====== ==================================================
Signal                  Width Dir    Meaning
======================= ===== ====== ==================================================
hdr<p>_valid            1     out    beat offered
hdr<p>_ready            1     in     beat taken at this edge if valid is high
hdr<p>_data             128   out    header bytes, beat 0 holds bytes 0 to 15
hdr<p>_sop              1     out    beat 0
hdr<p>_eop              1     out    beat 3
hdr<p>_queue            4     out    queue of the packet
hdr<p>_error            1     out    packet was cut, padded or marked bad at ingress
hdr<p>_length           12    out    packet length in bytes, 64 to 2,048
hdr<p>_segment          12    out    segment holding the first payload byte
hdr<p>_next_segment     12    out    segment holding the rest of the payload, if it crosses
hdr<p>_offset           11    out    byte offset of the first payload byte in its segment
======================= ===== ====== ==================================================

The sideband signals (``queue`` to ``offset``) are constant over the four beats
of a header. The payload is ``length - 64`` bytes long and starts at byte
``offset`` of ``segment``. It crosses into ``next_segment`` at byte 0 when
``offset + length - 64`` is larger than 2,048. A header without payload
carries segment fields of no meaning. Padded bytes of a runt read as zero.

A header leaves only after every byte of its payload has been accepted by the
memory write port. Headers of one queue leave in dequeue order. Headers of
different queues of one port may leave in any order, because a header that
waits for its payload is held and the headers of other queues pass it.

3.3 Memory write
----------------

One chunk of 128 bytes is written per transfer at a rising edge of
``clk_half`` at which ``mw_valid`` and ``mw_ready`` are both high.

======================= ===== ====== ==================================================
Signal                  Width Dir    Meaning
======================= ===== ====== ==================================================
mw_valid                1     out    chunk write offered
mw_ready                1     in     chunk write taken at this edge if valid is high
mw_addr                 16    out    segment in bits 15:4, chunk within the segment in 3:0
mw_data                 1024  out    byte i of the chunk in bits 8i+7:8i
mw_strobe               128   out    byte i is written where bit i is high
mw_phase                1     out    ``clk_half`` phase
======================= ===== ====== ==================================================

External memory holds 4,096 segments of 2,048 bytes. Each queue fills its own
current segment from byte 0 upwards, packing the payloads of its packets
without gaps. A queue moves to a new segment when its current one is full or
when 254 packets have payload in it. A payload that does not fit in the rest of
the current segment continues at byte 0 of the next one.

Between the allocation of a segment and its release every byte of it is
written at most once. A chunk is normally written once it is full. A part of
a chunk may be written earlier (a flush), so that a held header can leave. The
later write of the same chunk then strobes only the bytes that the flush did
not write. Writes of one queue reach the port in the order of their bytes.

3.4 Releases
------------

The memory read engine sends a release for every segment that a packet's
payload occupies, once it has read that payload. Two lanes are taken together
at a rising edge of ``clk_half`` at which ``rel_ready`` is high.

======================= ===== ====== ==================================================
Signal                  Width Dir    Meaning
======================= ===== ====== ==================================================
rel_valid0              1     in     release on lane 0
rel_segment0            12    in     segment released on lane 0
rel_valid1              1     in     release on lane 1
rel_segment1            12    in     segment released on lane 1
rel_ready               1     out    both lanes are taken at this edge
rel_phase               1     out    ``clk_half`` phase
======================= ===== ====== ==================================================

Every segment has a reference count. Allocation sets it to one for the queue
that owns the segment, every packet with payload in it adds one, and every
release, and the owner's release when the queue leaves the segment, takes one
away. The segment is free again when its count reaches zero. A packet whose
payload crosses into a second segment counts in both and is released in both.

3.5 Scheduler
-------------

The scheduler interface runs on ``clk_qtr``. Each port has one enqueue lane and
one dequeue lane.

======================= ===== ====== ==================================================
Signal                  Width Dir    Meaning
======================= ===== ====== ==================================================
sch_enq<p>_valid        1     out    one packet enqueued in this ``clk_qtr`` cycle
sch_enq<p>_queue        4     out    its queue
sch_enq<p>_length       12    out    its length in bytes, 64 to 2,048
sch_deq<p>_valid        1     in     dequeue request
sch_deq<p>_queue        4     in     queue to dequeue from
sch_deq<p>_ready        1     out    request taken at this edge if valid is high
sch_phase               1     out    ``clk_qtr`` phase
======================= ===== ====== ==================================================

An enqueue report has no back-pressure. Reports of one queue leave in the
order in which the packets arrived. A report leaves only after the reference
counts of the packet's segments have been increased. Without contention it
leaves at most 16 ``clk_core`` cycles after the packet's last ingress beat.

A dequeue removes the oldest packet of its queue and starts its header on the
way out. The scheduler dequeues only packets that it has seen reported. A
dequeue of a queue that holds no packet is dropped and counted in
``EMPTY_DEQUEUES<p>``.

3.6 Register port
-----------------

The register port runs a four-phase handshake on ``clk_reg``. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held
steady. The tile performs the access and raises ``reg_ack``, with
``reg_rdata`` valid on a read. The master lowers ``reg_req``, and the tile
then lowers ``reg_ack``.

======================= ===== ====== ==================================================
Signal                  Width Dir    Meaning
======================= ===== ====== ==================================================
reg_req                 1     in     access request
reg_write               1     in     write when high, read when low
reg_addr                12    in     byte address, bits 1:0 ignored
reg_wdata               32    in     write data
reg_rdata               32    out    read data, valid while ``reg_ack`` is high after a read
reg_ack                 1     out    access done
======================= ===== ====== ==================================================

3.7 Test
--------

``test_mode`` forces both divider gates open, so that ``clk_half`` and
``clk_qtr`` are ``clk_core``. ``scan_en`` selects the scan path of every
scan flip-flop. ``scan_in[49:0]`` and ``scan_out[49:0]`` carry 50 chains:
chains 0 to 23 lie in the port partitions (six each, partition ``p`` owns
chains ``6p`` to ``6p + 5``), chain 24 holds the ``clk_reg`` flip-flops, and
chains 25 to 49 the top's ``clk_core`` flip-flops. Scan outputs are held low
while ``test_mode`` is low.

4. Registers
============

The registers are 32 bits wide. Unused bits read as zero, writes to read-only
registers and to unused addresses are ignored and acknowledged, and unused
addresses read as zero. All registers but the handshake itself lie in the core
domain and are reset by ``rst_core_n``.

======= ================= ===== ========== =================================================================================
Address Name              Type  Reset      Content
======= ================= ===== ========== =================================================================================
0x000   ID                RO    0x544D0100 design identifier
0x004   STATUS            RO    0          bit 0: initialisation after core reset done
0x008   FLUSH_DELAY       RW    256        bits 11:0, flush delay in cycles (see below)
0x00C   FREE_SEGMENTS     RO    4096       bits 12:0, segments free in the pool
0x010   STALE_RELEASES    RO    0          bits 15:0, releases of a segment whose count was zero
0x014   SCRATCH           RW    0          bits 31:0, no function
0x020   EMPTY_DEQUEUES0   RO    0          bits 15:0, dropped dequeues of port 0; ports 1 to 3 follow at 0x024, 0x028, 0x02C
0x030   PACKET_ERRORS0    RO    0          bits 15:0, packets marked with an error on port 0; 0x034 to 0x03C follow
0x040   ENQUEUES0         RO    0          bits 31:0, enqueue reports of port 0; 0x044 to 0x04C follow
======= ================= ===== ========== =================================================================================

Counters wrap. A queue whose oldest held header waits for its payload is
flushed. With ``FLUSH_DELAY`` rounded up to a multiple of four, the flush
write of a lone held header is offered on the memory write port between
three quarters of ``FLUSH_DELAY`` and ``FLUSH_DELAY`` plus 48 cycles after the
``clk_qtr`` edge that took its dequeue, when the port's payload path is
otherwise idle. A queue is flushed earlier when three headers have been held
in it since its last flush request, or when fewer than 16 header slots of
its port are free in the top (slots waiting in the partition's supply FIFO
do not count). A header held back only by output back-pressure causes no
flush.

Under ingress a flush takes a cycle of the payload path that no beat uses
and waits behind the port's pending closes for at most 1,024 cycles. The
queues of a port that ask for a flush take turns, and each flush takes at
most 1,300 cycles from its turn to its write, also at one ingress beat per
cycle. While the memory write port is ready, the flush write of a held
header is therefore offered at most ``FLUSH_DELAY`` plus 20,800 cycles
(16 turns) after the ``clk_qtr`` edge that took its dequeue.

A new ``FLUSH_DELAY`` takes effect when the write is performed. A header
already held keeps the quarters of its wait that have passed and counts the
rest in quarters of the new value. ``FREE_SEGMENTS`` counts the bitmap's
free segments, so segments in the partitions' supply FIFOs and in queues
count as used.

5. Meetings on one resource
===========================

The outcome where two requests meet on one address or resource is fixed as
follows.

================================================== ===============================================
Case                                               Outcome
================================================== ===============================================
increment and release of one segment in one cycle  both apply, in either order, with the same result
two releases of one segment in one transfer        both apply
release of a segment whose count is zero           dropped, ``STALE_RELEASES`` counts it
enqueue and dequeue on one queue in one cycle      the dequeue sees the queue as it was before
dequeue of an empty queue                          dropped, ``EMPTY_DEQUEUES<p>`` counts it
flush meeting the close of the same chunk          the close writes the chunk; the flush then finds no open bytes and ends at once
flush that finds no open bytes                     ends at once, nothing is written
register write during traffic                      takes effect between two packets' decisions; order with traffic is free
register request during core reset                 carried out after the initialisation
================================================== ===============================================

6. Reset of one domain alone
============================

A core reset (``rst_core_n`` low) while traffic runs:

* ``ing<p>_ready``, ``sch_deq<p>_ready`` and ``rel_ready`` fall at once, and
  every output valid (``hdr<p>_valid``, ``mw_valid``, ``sch_enq<p>_valid``) is
  low from the reset on.
* Every packet, queue, header and segment is lost. After the release the
  segment pool is full again, every count is zero and every queue is empty.
* The initialisation runs for 136 ``clk_core`` cycles after the release,
  and ``STATUS`` bit 0 then reads one. The allocator then fills the
  partitions' segment supplies, one segment every three cycles, and ingress
  ``ready`` first rises about 540 cycles after the release. No port accepts a
  transfer before the initialisation has ended.
* A packet cut by the reset is not resumed: ingress discards beats up to the
  next ``sop``.
* The scheduler and the memory read engine must be reset with the tile, since
  the tile cannot tell a stale release from a valid one. A release that still
  arrives is dropped and counted only where it finds a zero count. A segment
  that the allocator has handed out since the reset has a count of one, and a
  stale release of it would free a segment in use. A dequeue that still
  arrives finds an empty queue and is dropped and counted.
* A register request that the core side has not performed when the core
  reset is asserted is carried out after the initialisation. One that it has
  just performed may be acknowledged without being repeated, so the reset can
  clear a value just written.

A register reset (``rst_reg_n`` low) alone:

* ``reg_ack`` falls and the register side of the handshake restarts idle.
* An access that the core side has begun is completed there, and its
  acknowledge is not passed on. The register contents keep their values.
* Traffic is not affected.

7. Throughput and latency
=========================

Each port sustains one ingress beat per ``clk_core`` cycle, and one packet of 64
bytes every four cycles, while the scheduler dequeues every reported packet
and the header output and memory write port are always ready. The enqueue
report leaves within 16 ``clk_core`` cycles of the last ingress beat when the
tile is otherwise idle.
