.. ---------------------------------------------------------------------------
.. verification.rst : top-level testbench and its runs
.. ---------------------------------------------------------------------------

=====================================
Tubingen-TM verification
=====================================

1. Testbench
============

``tm_top_tb`` is a self-checking testbench of the tile top ``tm_top``, which
it instantiates as ``dut`` with every port connected. It plays every
neighbour of the tile: four packet sources, four header sinks, the memory that
takes the write port, the memory read engine, the scheduler and the register
master. It is written from the interface specification (Tubingen-TM tile
interface) and judges the tile only at its ports, so the same bench also
serves the port partition, whose four copies sit inside the top.

The bench generates all stimulus and reads no file. A run is chosen with
``+test=NAME``, and ``+period_ns`` sets the ``clk_core`` period (1.0 ns).
Each run's random stream (packet queues, lengths and data, and the bench's
other random choices) is fixed by the run's name, and ``+seed=N`` changes it.
``clk_reg`` runs at 10.03 ns and starts 3.37 ns after ``clk_core``, so the
register handshake meets every phase relation between the two clocks in one
run. Every run starts with both resets asserted between clock edges, releases
them, waits for the initialisation, reads ``ID``, ``STATUS`` and
``FREE_SEGMENTS``, and sends one 80-byte packet to each of the 64 queues. It
ends by draining all traffic and comparing every register with the bench's own
count.

Inputs change 5% of a period after a ``clk_core`` edge, and outputs are judged
5% of a period before the next edge, so no result depends on the order of
events within one edge. The bench finds the ``clk_half`` and ``clk_qtr`` edges
from the phase outputs, as a ``clk_core`` neighbour would. It drives
``mw_ready`` and the release lanes only after ``clk_half`` edges and the
dequeue lane only after ``clk_qtr`` edges, and it takes transfers of those
interfaces only at those edges.

2. Reference model
==================

The bench predicts every result that the interface specification fixes. The
models and the rules they check are listed below.

================== ==============================================================================
Model              Rule checked
================== ==============================================================================
Packet table       every accepted packet is reported, dequeued and sent as a header exactly once
Queue fill         payload offset of every header: payloads packed without gaps, a new segment
                   when full or at 254 packets, a crossing packet first in the next segment
Enqueue reports    per queue in arrival order, with the stored length (64 for a runt, 2,048 for
                   a cut packet)
Headers            per queue in dequeue order, four beats with ``sop`` and ``eop`` in place, data
                   equal to the first 64 bytes with zero padding, constant sideband, length and
                   error flag
Segment map        each queue sequence number maps to one segment, and a segment serves one
                   queue position at a time
Shadow memory      4,096 segments of 2,048 bytes with a generation stamp per byte
Release accounting packets and releases per segment, to know when a segment may have been freed
Register image     every register value, and for counters the range that traffic allows
================== ==============================================================================

The shadow memory applies every accepted ``mw_`` write byte by byte. A byte
that is written a second time is an error, unless every packet in its segment
has been released, the queue has left the segment, and the write starts a new
use at byte 0. Writes of one segment must rise in byte order. When a header
leaves, every payload byte it points to must have been written at an earlier
edge, hold the packet's data and belong to no other packet. A segment that is
used again, and every segment at the end of a run, must hold no written byte
that no header has claimed. This also catches a segment freed early, because
its next owner then overwrites live bytes. These rules are applied in every
run, so a flush that overtakes a packet of its own queue fails wherever it
happens.

3. Runs
=======

The runs are the plusargs entries of the design description, in this order.
The workload comes first and gives the power activity.

============ ================================================================ ================================================================= ==================
Run          Drives                                                           Checks in addition to the model                                   Review findings
============ ================================================================ ================================================================= ==================
workload     one beat per cycle on every port, 80-byte, 2,048-byte and mixed  sustained acceptance on every port in each phase, header latency,  R2, R11
             packets over all queues, then lengths uniform from 65 to 2,048   a full job list and a full close list, no flush while no header
             bytes to all queues and to one queue per port, a dequeue for     waits, one write per flush
             every report, a release for every segment of every header.
             Then three queues per port to the 254-packet limit with
             header-only packets and runts in between, their partial closes
             while the memory port is stopped, every queue flushed alone,
             four flushes at once, and a closed chunk in every queue while
             the memory port is stopped
minpkt       back-to-back 64-byte packets, then 100 packets in one queue per  one 64-byte packet per 4 cycles, header drain rate                R1, R11
             port, dequeued alone
latency      single packets of 16 sizes on an idle tile, held headers with    report within 16 cycles, held header timing                       R16
             FLUSH_DELAY 256, 40 and 700, three held headers in one queue
closes       16 queues at 127 bytes closed by 80-byte and by 193-byte         no stall in the 80-byte burst, at most 42 stall cycles in the     R3, R4, R5
             packets, a crossing packet and 254 packets of 65 bytes with      193-byte burst, a count of 255 without a free, a flush that
             releases held, a close sent 4 to 27 cycles after a dequeue       meets a close
             with 0 or 12 bytes left over
refcount     one queue per port with releases 2 to 8 cycles after the         increment and release in one cycle, two releases of one           R5, R6
             header, both lanes on one segment, in each count bank 600        segment in one transfer, no report lost while a release stream
             cycles of 65-byte packets into one queue whose releases are      holds one bank, ``STALE_RELEASES``, a release queue at eight
             then sent at once while every port sends 65-byte packets, a      entries, no release lost in a full release queue
             release that meets a stale release in one transfer. Then in
             each count bank 65-byte packets from every port into an open
             segment of that bank while the held releases of those
             segments arrive in pairs, after which the queues leave the
             segments
exhaust      no dequeue until ingress stops, then no release until all        header slots and the segment pool run out and recover,            R6
             4,096 segments are in use                                        ``FREE_SEGMENTS`` reads 0
errors       runts, cut packets, marked packets, beats without ``sop``,       padding, cut at 2,048, ``PACKET_ERRORS``, runts one per 4 cycles  R14
             gaps within packets, back-to-back 16-byte runts, runts of every
             length from 1 to 63 bytes on every port
backpressure ``hdr_ready`` and ``mw_ready`` low for stretches and at random,  no loss and no reordering under back-pressure                     R4
             random dequeues
registers    every register and unused address, writes to read-only           register map, write masks, address decode, register reset alone   R18
             registers, writes during traffic, ``rst_reg_n`` alone while      with an access in the first cycle after it
             idle, while a read waits, while an acknowledge is high and while
             a write waits
core_reset   three core resets in traffic on every interface, asserted and    readies and valids low from the assertion, every access in the    R6, R10, R12, R17,
             released at different phases of ``clk_core``, with a register    first cycle after initialisation, phase outputs after the         R18
             request raised during the reset, a fourth reset on an idle       release, a 16-byte flush right after a reset that followed a
             tile right after a 100-byte flush into queue 0 of every port,    100-byte flush of the same queue, the first packet after a reset
             and a fifth while every ingress drops the tail of a 4,096-byte   taken when the reset met a dropped tail
             packet past its cut, from sources that abandon the packet at
             the reset and start the next one with ``sop``
flush        on each port in turn a held header with FLUSH_DELAY 64 while     a held header leaves while its port takes one beat per cycle, a   R4
             2,048-byte packets reach the port's other queues at one beat     flush that meets the close of its chunk
             per cycle. Then with FLUSH_DELAY 0 a 167-byte packet that
             leaves bytes 0 to 102 of chunk 0 of a new segment open,
             dequeued at once, and a 765-byte packet of the same queue with
             ``valid`` low in about half of the cycles between its beats,
             sent 0 to 7 cycles after the dequeue. The same at every chunk
             boundary on every port with FLUSH_DELAY 0 and 4, then random
             lengths with idle cycles between beats and FLUSH_DELAY 0 and 8
flush_rate   every open chunk filled to 112 bytes, then one beat per cycle on no cycle with ``ing<p>_ready`` low while a beat is offered in a   R2, R3
             every port to random queues, 2,048-byte packets and then lengths 2,500-cycle window after 1,000 cycles of each of the eight
             uniform from 65 to 2,048 bytes, each at FLUSH_DELAY 0, 4, 16 and settings, a flush write in every window
             64, a dequeue for every report, releases 4 to 20 cycles after
             the header
============ ================================================================ ================================================================= ==================

Every run also checks the phase outputs, the launch edges of all outputs and
``scan_out``, as section 5 describes. The exhaust run takes about 147,000
cycles, and the other runs 7,000 to 39,000 cycles each. All twelve take about
15 s summed over the runs on the RTL, of which the flush_rate run
takes about 1.3 s. The port partition runs the workload, backpressure,
core_reset, flush and flush_rate runs, about 6 s together.

The flush_rate run is listed with ``+seed=63``, a seed at which it loses a
beat on an RTL whose flush jobs cost ingress beats. Its windows are kept
short for run time, so a loss that shows in a few of 50 windows of 12,000
cycles falls inside them only at some seeds. Which seeds those are also
depends on the simulator. Verilator 5.032 gives other traces than 5.046, the
version that sign-off uses, for the same seed (the workload's header
latencies differ too), and the run passes there at seed 63. Its own plusargs
choose one setting and the lengths of the windows: ``+flush_delay=N`` (0, 4,
16 or 64), ``+lengths=2048`` or ``+lengths=uniform``, ``+settle=N`` and
``+window=N`` in cycles.

``make flush-sweep`` (``tb/flush_sweep.py``) is the check of the rate. It
builds the bench once with Verilator, with the command line that sign-off
uses and the project's own model of the clock gate cell, and runs each of the eight settings alone at
seeds 1 to 50 with a 12,000-cycle window after 3,000 cycles of traffic,
three runs at a time. It lists the lost beats of every port and seed, and
it fails on a lost beat, on a bench that cannot be built and on a run that
ends without its window lines. It is not part of sign-off or CI, and it
takes about 5 minutes, the build included.

4. Figures
==========

The bench prints its results as ``FIGURE name value`` lines, which the
tile's limits read as ``bench_name``. The figures are listed below. The
bounds of ``ingress_beats_per_kcycle``, ``minpkt_per_kcycle`` and
``enq_latency_cycles`` are goals of the tile's limits, and the bench checks the
other bounds itself.

=============================== ========== ========================================================================= ==============
Figure                          Run        Meaning                                                                   Bound
=============================== ========== ========================================================================= ==============
ingress_beats_per_kcycle        workload   lowest of the four figures below                                          at least 1,000
ingress_beats_per_kcycle_80     workload   lowest over the ports of beats accepted per 1,000 cycles with a beat
                                           offered in every cycle, 80-byte phase, 2,600 cycles from 200 cycles
                                           after the phase starts
ingress_beats_per_kcycle_2048   workload   as above, 2,048-byte phase, 3,800 cycles
ingress_beats_per_kcycle_mixed  workload   as above, mixed phase, 2,800 cycles
ingress_beats_per_kcycle_random workload   as above, lengths uniform from 65 to 2,048 bytes, the lower of 8,000
                                           cycles to all queues and 4,000 cycles to one queue per port, each from
                                           1,000 cycles after its traffic starts
header_latency_mean_80          workload   mean cycles from the dequeue to the first header beat, 80-byte phase
header_latency_max_80           workload   largest of the same
header_latency_mean_2048        workload   as above, 2,048-byte phase
header_latency_max_2048         workload   as above, 2,048-byte phase
header_latency_mean_mixed       workload   as above, mixed phase
header_latency_max_mixed        workload   as above, mixed phase
partial_writes_per_kcycle       workload   ``mw_`` writes with a partial strobe per 1,000 cycles, that is flushes
writes_per_kcycle               workload   all ``mw_`` writes per 1,000 cycles
minpkt_per_kcycle               minpkt     lowest over the ports of 64-byte packets accepted per 1,000 cycles with   at least 250
                                           one offered every 4 cycles
header_drain_beats_per_kcycle   minpkt     lowest over the ports of header beats per 1,000 cycles while one
                                           backlogged queue is dequeued alone
enq_latency_cycles              latency    largest number of ``clk_core`` cycles from the edge that takes a packet's at most 16
                                           last beat to the ``clk_qtr`` edge that launches its report
held_header_latency_cycles      latency    cycles from the dequeue to the header of a held packet, FLUSH_DELAY 256
busy_held_header_latency_cycles flush      largest over the ports of the same, FLUSH_DELAY 64, while the port takes
                                           one beat per cycle
close_burst_80_stall_cycles     closes     largest number of cycles a port holds a beat during the burst of closes   0
close_burst_193_stall_cycles    closes     as above, with 193-byte packets                                           at most 42
packets_held_without_dequeue    exhaust    lowest over the ports of packets taken before ingress stops without
                                           dequeues
exhaustion_cycles               exhaust    cycles until ingress stops with no release
flush_ingress_beats_per_kcycle  flush_rate lowest over the eight windows and the ports of beats accepted per 1,000   1,000
                                           cycles with a beat offered in every cycle
runts_per_kcycle                errors     lowest over the ports of 16-byte runts accepted per 1,000 cycles          at most 250
phase_release_edges             every run  ``clk_core`` edges from the reset release to the first divided clock      2 or 3
                                           edge, counting both
init_cycles                     every run  cycles from the reset release to the first ``ing0_ready``                 at least 128
=============================== ========== ========================================================================= ==============

``flush_ingress_beats_per_kcycle`` does not join
``ingress_beats_per_kcycle``. Sign-off takes that goal figure from the
workload run alone, and the windows of the flush_rate run are set up to
provoke a loss (chunk fills and seed) rather than to measure typical
traffic. The flush_rate run fails by itself on every held beat, so the bench
check fails wherever its figure is below 1,000.

The core reset run also prints ``phase_release_edges_reset1`` to
``_reset3`` for its three release timings. The workload prints a ``NOTE`` line
for each phase that names the packet with the longest header wait, with its
port, queue and edges.

5. Checks at the ports
======================

The timing rules that the interface specification states at the ports are
checked on every value change, not only at sampled edges. The checks are
listed below.

====================================== ============================================================================
Outputs                                Rule
====================================== ============================================================================
``ing<p>_ready``, ``hdr<p>_*``         change only at a ``clk_core`` edge, or when ``rst_core_n`` is asserted
``mw_*``, ``rel_ready``                change only at a ``clk_core`` edge at which ``mw_phase`` toggles
``sch_enq<p>_*``, ``sch_deq<p>_ready`` change only at a ``clk_core`` edge at which ``sch_phase`` toggles
``mw_phase``, ``rel_phase``            toggle together, once every 2 ``clk_core`` edges from the first divided edge
``sch_phase``                          toggles once every 4 ``clk_core`` edges, always with ``mw_phase``
all three phase outputs                low at the reset release, first toggle on one edge, 2 or 3 edges after it
``reg_ack``, ``reg_rdata``             change only at a ``clk_reg`` edge, or when ``rst_reg_n`` is asserted
``scan_out``                           low while ``test_mode`` is low
====================================== ============================================================================

While ``rst_core_n`` is asserted every ready and every output valid must be
low, from the first sample after the assertion. No ready may rise within
128 cycles of the release. ``reg_ack`` must be low while ``rst_reg_n`` is
asserted and may rise only for a request of the bench.

6. Limits of the checks
=======================

Some outcomes are fixed only as a range or depend on timing inside the tile.
The bench handles them as follows.

* Counter registers read during traffic must lie between the bench's count
  when the request is raised and its count when the acknowledge arrives.
  Reads on an idle tile must match exactly.
* ``FREE_SEGMENTS`` is not predicted as a number. It must read the same on an
  idle tile at the end of a run as after the queues were primed, and 0 when the
  pool is exhausted. This assumes that the supply FIFOs and prefetched segments
  are refilled on an idle tile.
* A lone held header on an idle tile must leave between three quarters of
  FLUSH_DELAY and FLUSH_DELAY rounded up to a multiple of four, plus 160
  cycles for the flush write and the header path, after its dequeue.
* The interface specification gives about 14 cycles of low ``ready`` for the
  burst of 193-byte packets. The bench allows 42, because that figure is
  approximate and the bench counts every cycle in which a beat is held,
  whatever the cause. Packets that close one chunk each must cause
  no stall.
* A queue is flushed only for a header that waits for its payload, and
  every write other than a flush or a partial close ends on byte 127 of its
  chunk. With no header dequeued on an idle tile, no write may end earlier.
  A flush of a queue with open bytes on an otherwise idle port must give
  exactly one such write.
* A held header whose port takes one beat per cycle must leave within
  FLUSH_DELAY plus 20,800 cycles of its dequeue (``BUSY_FLUSH_MARGIN`` in the
  testbench), while the port's other queues ask for flushes too. This is the bound of its flush write (Tubingen-TM tile
  interface, section 4), so the header gets no time of its own after the
  write and the check is stricter than the interface.
* Three held headers of one queue are flushed without waiting for
  FLUSH_DELAY (Tubingen-TM tile interface, section 4). With FLUSH_DELAY at
  3,000 they must leave within 600 cycles.
* A stale release after a core reset uses a segment that was first written
  after at least the number of segments handed out by the initialisation, plus
  64. The bench assumes that the initialisation does not hand such a segment
  out again, because a release of a segment with count one is not stale.
* The bench cannot see a reference count. Counts are judged through the
  memory writes, ``STALE_RELEASES`` and ``FREE_SEGMENTS``.
* A release queue reaches its eight entries only in a count bank in which
  every port holds an open segment, because the increments of fewer ports
  leave the release token a free cycle too often. In the refcount run this
  is bank 2, and the other banks reach seven entries.
* The flush_rate run judges ``ready`` only inside its windows. The settling
  times, the register writes between windows and the final drain are judged
  by the model alone. Flush writes are counted over all ports together, so a
  window with flushes on one port only passes that check. The run does not
  check the flush bound of a held header, which the flush run checks, and it
  leaves FLUSH_DELAY 256 and above to the workload.
* No run takes a queue through the 512-segment wrap of its sequence number,
  which needs about a million bytes in one queue. The ordering across the wrap
  is checked only by the segment-lifecycle model.

7. Mutants
==========

The mutant checks of the tile and of the port partition each draw 30
mutants over all modules and 20 in control logic. A mutant that a proof shows to
change no output is replaced in the draw. The results of the current draws
are listed below.

========== ======================= ===================== ======================
Level      Runs                    All modules caught    Control logic caught
========== ======================= ===================== ======================
tm_top     all twelve              28 of 30              19 of 20
tm_port    workload, backpressure, 29 of 30              18 of 20
           core_reset, flush,
           flush_rate
========== ======================= ===================== ======================

The survivors below were judged equivalent in operation, with the reason.

==================================================== ========================================================================
Survivor                                             Reason
==================================================== ========================================================================
``tm_clkgen`` ``half_phase`` copy resets to zero     the copy takes ``counter[0]`` at the first edge after the release, and
                                                     every unit that reads it is idle through the 136-cycle initialisation
``tm_qmgr`` ``append_link`` ignores an empty free    with no free slot the link lands in the row of the last slot handed
list                                                 out, whose packet is then the tail of its queue, and a tail link is
                                                     rewritten before any read uses it
``tm_schedif`` ``dequeue_queue`` loads on the other  ``deq_queue_qtr`` is stable for a whole ``clk_qtr`` period, so the value
``qtr_phase``                                        held in the cycle of ``dequeue_valid`` is the same
``port_realign`` pops a start token behind a         the token is taken again in the next cycle with the same packet state.
residue one cycle late                               This needs a payload backlog, where the writer still needs at most
                                                     k + 2 cycles for a payload of k beats against k + 4 at ingress, so
                                                     only the cycle of a later chunk write moves
``port_pack`` ``blocked_valid`` follows every row    the drain then prefers a closed chunk or partial close of the slot
write                                                written last. This changes only the order of writes between queues,
                                                     which the interface leaves free
==================================================== ========================================================================

The survivor below can be seen at the ports, but no run reaches it yet.

==================================================== ========================================================================
Survivor                                             Case that shows it
==================================================== ========================================================================
``port_drain`` starts a job in the cycle of a        a flush job of a queue waits in entry 0 of the job list when the
partial push (``!partial_push`` ignored in           partial close of the same queue (its 254th packet) is pushed in a cycle
``start``)                                           in which the read port is idle and a job may start. The flush starts
                                                     while the push cancels it, and the removal one cycle later takes the
                                                     partial close, whose bytes are never written
==================================================== ========================================================================
