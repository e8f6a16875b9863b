.. ---------------------------------------------------------------------------
.. specification.rst : Tubingen-TM tile datasheet
.. ---------------------------------------------------------------------------

=====================================
Tubingen-TM tile specification
=====================================

1. Design
=========

Tubingen-TM is one tile of an edge router's traffic manager, a four-port
packet buffer and queue manager with header and payload split. It is built
in the ASAP7 kit and timed at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C), with hold also closed at the fast corner. A chip carries eight
tiles, one for every four 100GbE ports.

Each port partition takes packets on a 128-bit valid/ready input, keeps the
first 64 bytes of each packet as its header, and packs the rest (the
payload) per queue into 128-byte chunks. The top stores the headers, writes
the chunks to external memory over a 1,024-bit port, links one descriptor
per packet into its queue, reports enqueues to the scheduler, sends each
header out when the scheduler dequeues it, and frees a segment of external
memory when every packet in it has been released by the memory read engine.

The tile has two levels, named as follows in the RTL, the constraints and
the sign-off configuration.

=========== ============================== ============= ==================
Level       Role                           Instances     Planned cells
=========== ============================== ============= ==================
tm_port     port partition                 u_port0 to 3  about 21,000 each
tm_top      tile top, own logic, 17 SRAMs  one           about 18,000 own
=========== ============================== ============= ==================

The ports, transfers and registers are specified in the interface
specification (Tubingen-TM tile interface). The units and the lanes between
them are described in the microarchitecture document, the partition in the
partition design, and the top's units in the queue, count and clocking
documents.

2. Packets, segments and queues
===============================

A packet is 64 to 2,048 bytes long, so its payload is 0 to 1,984 bytes. A
runt is padded to 64 bytes and a longer packet is cut at 2,048 bytes, and
both are marked with an error. Every packet owns one descriptor and one
header slot, and the tile holds 128 of each per port. A port holds at most
128 packets. Ingress ``ready`` falls when fewer than two free slots are in
hand, so a port normally stops at 127, and a runt taken in the cycle after
that uses the last slot.

External memory is split into 4,096 segments of 2,048 bytes (8 MB). Each of
the 64 queues (16 per port) fills its current segment from byte 0 upwards
and keeps one segment in reserve. It moves on when the segment is full or
when 254 packets have payload in it, so a payload spans at most two segments
and a count never exceeds 255 (the owner's one and 254 packets). A payload
that crosses into the next segment counts as that segment's first packet.

3. Clocks and modes
===================

The tile has four clocks. The divided clocks are produced by integrated clock
gates on ``clk_core``, so their rising edges are ``clk_core`` rising edges and
their high phase is one ``clk_core`` high phase.

========== ======= ======================= ============================================
Clock      Period  Source                  Logic
========== ======= ======================= ============================================
clk_core   1.0 ns  port                    partitions, header store, queues, counts, allocator
clk_half   2.0 ns  gate, every second edge chunk capture, merge, memory write, release capture
clk_qtr    4.0 ns  gate, every fourth edge scheduler interface
clk_reg    10 ns   port, asynchronous      register port and handshake
========== ======= ======================= ============================================

The register port runs on its own clock, which does not depend on the
divided clocks, in the same way as the configuration interfaces of the
MightyPix2 sensor run on the external reference clock rather than on clocks
that need configuration first ("MightyPix, a novel HV-CMOS sensor for the
LHCb Mighty-Tracker", section 2.3).

There are two modes. In ``func`` all four clocks run as above. In ``shift``
the ports ``clk_core`` and ``clk_reg`` each carry a 100 MHz test clock,
``test_mode`` forces both divider gates open, and ``scan_en`` is high.

Setup uncertainty is 3% of the capturing clock's period (30, 60, 120 and
300 ps), so a ``clk_core`` path into ``clk_half`` carries 60 ps and one into
``clk_qtr`` 120 ps. Hold uncertainty is 8 ps. Every path from ``clk_core``
into a divided clock is timed in one ``clk_core`` period, because the launch
may come one ``clk_core`` cycle before the capturing edge.

Insertion delay from the block clock port to every flip-flop and macro pin is
at most 590 ps for ``clk_core`` and 700 ps for the divided clocks,
partitions included. Skew is at most 100 ps within a clock, and at most
100 ps between ``clk_core`` and a divided clock at crossing registers.

4. Data flow and rates
======================

The rates below set the size of every unit and buffer.

=============================== ============================ ======================================
Path                            Width and clock              Peak rate
=============================== ============================ ======================================
ingress, per port               128 bits, clk_core           one beat per cycle
header lane, partition to top   128 bits, clk_core           one beat per cycle
chunk lane, partition to top    256 bits, captured clk_half  one beat per clk_half cycle
memory write                    1,024 bits, clk_half         one chunk per clk_half cycle
header output, per port         128 bits, clk_core           one beat per cycle
scheduler, per port             clk_qtr                      one report and one dequeue per cycle
releases                        two lanes, clk_half          two per clk_half cycle
=============================== ============================ ======================================

The memory write port has exactly the bandwidth of four ports of payload.
Since every packet leaves 64 bytes in the header store, the payload path has
3% headroom with 2,048-byte packets and more with shorter ones. Flushes are
therefore kept rare: they take only chunk-lane and memory-port slots that no
full chunk needs.

5. Ordering rules
=================

Three rules protect external memory.

* An enqueue report leaves only after the packet's increments have been
  written, so a release never meets a count that lacks its own increment.
* A header leaves only after every byte of its payload has been accepted by
  the memory write port.
* The owner's release of a segment is applied after the increments of every
  packet in it.

The second rule is kept by positions. Each queue numbers its segments with a
9-bit sequence number, and a position is a sequence number with a byte
offset. The chunk lane carries the position of every write, the top keeps
per queue the highest accepted position, and a dequeued header waits until
that position has passed its payload's last byte. Positions are compared
modulo 512, which is safe because a port's 128 packets occupy at most 256
segments of one queue.

A held queue is flushed once its oldest held header has waited for about
the flush delay (``FLUSH_DELAY``, 256 cycles after reset, counted in steps
of a quarter of it), when three of its headers have been held since its last
flush request, or when fewer than 16 header slots of its port are free in
the top's list. One flush serves every held header of its queue. A header
held back only by output back-pressure causes no flush.

6. Memories
===========

The tile has 25 SRAM macros from the ASAP7 platform, each behind a wrapper
with its own simulation model.

=================== ==================== ===== ===========================================
Macro               Wrapper              Count Use
=================== ==================== ===== ===========================================
fakeregfile_128x64  tm_sram_2p128x64     8     two per partition, packing buffer
fakeram_256x128     tm_sram_1p256x128    8     headers, two per port
fakeregfile_128x64  tm_sram_2p128x64     4     descriptors, one per port
fakeregfile_128x64  tm_sram_2p128x64     4     reference counts, 8 counts of 8 bits per row
fakeregfile_64x64   tm_sram_2p64x64      1     free-segment bitmap
=================== ==================== ===== ===========================================

Each macro has a typical Liberty view only, so it is timed with a 10% derate
at every corner and every figure that rests on it is an estimate. All pins
lie on one edge (M4), and every input needs 50 ps of hold.

7. Reset
========

``rst_core_n`` resets the partitions and every ``clk_core``, ``clk_half``
and ``clk_qtr`` flip-flop, ``rst_reg_n`` only the register port. Both are
synchronised in the tile, with asynchronous assertion. While the core reset
is asserted both divider gates are open, so every domain takes its
synchronous reset on ``clk_core`` edges. After the release an initialisation
of ``INIT_CYCLES`` (136) cycles clears the bitmap, the counts and the free
lists, and no port accepts a transfer before it ends. Every flip-flop but the
reset synchronisers has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous reset.

8. Power
========

The static IR-drop limit of 2% is shared between the levels, since their
drops add: 1.0% in the partition and 1.0% in the top. The macros are
assumed to draw 4 mW per 256x128, 2 mW per 128x64 and 1 mW for the 64x64.
SLVT cells are at most 25% of the cells of each level.

9. Test
=======

Every flip-flop but the reset synchronisers and the divider counter is a scan flip-flop. Chains hold
at most 1,000 flip-flops, never mix ``clk_core`` and ``clk_reg``, and never
end on a synchroniser's first stage. The tile has 50 chains, as the
interface specification lists, and a scan shift simulation flushes every
chain.
