.. ---------------------------------------------------------------------------
.. queues.rst : queue and header path of the top
.. ---------------------------------------------------------------------------

=====================================
Tubingen-TM queue and header path
=====================================

1. Design
=========

Each port of the top has its own queue and header path, built from four
units that ``tm_top`` instantiates once per port (``u_hdrstore0`` to
``u_hdrstore3`` and so on).

=============== ========== ===================================================================
Unit            Clock      Function
=============== ========== ===================================================================
tm_hdrstore     clk_core   two header SRAMs, writes from the header lane, reads for tm_hdrout
tm_qmgr         clk_core   descriptor SRAM, 16 queues, header hold, flush requests, free slots
tm_hdrout       clk_core   reads the four beats of a released header and drives ``hdr<p>_*``
tm_schedif      both       enqueue report queue and dequeue requests, scheduler port on clk_qtr
=============== ========== ===================================================================

A packet enters as four header beats on the header lane, which
``tm_hdrstore`` writes into the slot that the partition took from the free
slots of ``tm_qmgr``. Its descriptor follows on the descriptor lane.
``tm_qmgr`` writes the descriptor into the row of its slot, links it behind
the tail of its queue and places an enqueue report in ``tm_schedif``, which
sends the report once ``tm_refcnt`` has applied the packet's increments. A
dequeue from the scheduler moves the oldest packet of its queue into the
held part of the queue. The header leaves through ``tm_hdrout`` when the
accepted position of its queue reaches the last byte of its payload, and its
slot then returns to the free list.

Every flip-flop has a synchronous reset from ``core_rst_n`` or none. The
``clk_qtr`` registers of ``tm_schedif`` take the same reset, because both
divider gates are open while the core reset is asserted.

2. Ports
========

2.1 tm_hdrstore
---------------

The header store has the following ports.

======================= ===== ====== ==========================================================
Signal                  Width Dir    Meaning
======================= ===== ====== ==========================================================
clk                     1     in     ``clk_core_tree``
rst_n                   1     in     ``core_rst_n``
hl_valid                1     in     header beat, from the boundary register
hl_slot                 7     in     header slot
hl_beat                 2     in     beat 0 to 3
hl_data                 128   in     beat data
read_valid              1     in     read of one beat, from tm_hdrout
read_slot               7     in     slot to read
read_beat               2     in     beat to read
read_data_even          128   out    output of the SRAM of beats 0 and 2
read_data_odd           128   out    output of the SRAM of beats 1 and 3
======================= ===== ====== ==========================================================

2.2 tm_qmgr
-----------

The queue manager has the following ports. The lane ports connect to the
boundary registers of the partition's north edge.

======================= ===== ====== ==========================================================
Signal                  Width Dir    Meaning
======================= ===== ====== ==========================================================
clk                     1     in     ``clk_core_tree``
rst_n                   1     in     ``core_rst_n``
half_phase              1     in     own copy from tm_clkgen
init_active             1     in     from tm_rstgen
init_index              7     in     from tm_rstgen
cfg_flush_delay         12    in     from tm_regs
dl_valid                1     in     descriptor lane, from the boundary register
dl_queue                4     in     queue of the packet
dl_slot                 7     in     header slot of the packet
dl_descriptor           64    in     ``descriptor_t``
report_valid            1     out    report entry, to tm_schedif
report_queue            4     out    queue of the packet
report_length           12    out    packet length in bytes
dequeue_valid           1     in     dequeue request, from tm_schedif
dequeue_queue           4     in     queue to dequeue from
accepted_valid          1     in     accepted chunk, from tm_merge on clk_half
accepted_queue          4     in     queue of the chunk
accepted_position       20    in     position of the highest byte written
fl_valid                1     out    flush request, to the partition
fl_queue                4     out    queue to flush
fd_valid                1     in     flush answered, from the partition
fd_queue                4     in     queue of the answer
slot_valid              1     out    free slot pushed into the partition's slot FIFO
slot_index              7     out    the slot
slot_ready              1     in     slot FIFO can take one more slot
release_valid           1     out    header released, to tm_hdrout
release_ready           1     in     tm_hdrout can take a header
release_slot            7     out    slot of the header
release_queue           4     out    queue
release_error           1     out    error flag of the descriptor
release_length          12    out    packet length in bytes
release_segment         12    out    segment of the first payload byte
release_next_segment    12    out    segment of the rest of the payload
release_offset          11    out    offset of the first payload byte
free_valid              1     in     slot read out, from tm_hdrout
free_slot               7     in     the slot
event_packet_error      1     out    descriptor with the error flag, to tm_regs
event_empty_dequeue     1     out    dequeue of an empty queue dropped, to tm_regs
======================= ===== ====== ==========================================================

2.3 tm_hdrout
-------------

The header output unit has the following ports. ``hdr_*`` feed the port's
register slice at the tile edge (section 5), which drives ``hdr<p>_*``.

======================= ===== ====== ==========================================================
Signal                  Width Dir    Meaning
======================= ===== ====== ==========================================================
clk                     1     in     ``clk_core_tree``
rst_n                   1     in     ``core_rst_n``, also gates ``hdr_valid``
release_valid           1     in     header released, from tm_qmgr
release_ready           1     out    a header can be taken
release_slot            7     in     and the six sideband fields below
release_queue           4     in
release_error           1     in
release_length          12    in
release_segment         12    in
release_next_segment    12    in
release_offset          11    in
read_valid              1     out    beat read, to tm_hdrstore
read_slot               7     out
read_beat               2     out
read_data_even          128   in     from tm_hdrstore
read_data_odd           128   in     from tm_hdrstore
free_valid              1     out    slot read out, to tm_qmgr
free_slot               7     out
hdr_valid               1     out    beat offered to the edge slice
hdr_ready               1     in     the edge slice's skid register is free
hdr_data                128   out    and the other beat fields
hdr_sop                 1     out
hdr_eop                 1     out
hdr_queue               4     out
hdr_error               1     out
hdr_length              12    out
hdr_segment             12    out
hdr_next_segment        12    out
hdr_offset              11    out
======================= ===== ====== ==========================================================

2.4 tm_schedif
--------------

The scheduler interface has the following ports. ``sch_*`` are the port's
``sch_enq<p>_*`` and ``sch_deq<p>_*`` pins.

======================= ===== ====== ==========================================================
Signal                  Width Dir    Meaning
======================= ===== ====== ==========================================================
clk_core                1     in     ``clk_core_tree``
clk_qtr                 1     in     ``clk_qtr``
rst_n                   1     in     ``core_rst_n``, clears the gate of both port outputs
qtr_phase               1     in     own copy from tm_clkgen
init_active             1     in     from tm_rstgen
report_valid            1     in     report entry, from tm_qmgr
report_queue            4     in
report_length           12    in
increment_done          1     in     ``increment_done[p]`` from tm_refcnt
dequeue_valid           1     out    dequeue request, to tm_qmgr
dequeue_queue           4     out
sch_enq_valid           1     out    ``sch_enq<p>_valid``
sch_enq_queue           4     out    ``sch_enq<p>_queue``
sch_enq_length          12    out    ``sch_enq<p>_length``
sch_deq_valid           1     in     ``sch_deq<p>_valid``
sch_deq_queue           4     in     ``sch_deq<p>_queue``
sch_deq_ready           1     out    ``sch_deq<p>_ready``
event_enqueue           1     out    report sent, to tm_regs
======================= ===== ====== ==========================================================

3. Header store
===============

Every header is striped by beat parity over the two ``tm_sram_1p256x128``.
Beats 0 and 2 are written to the even SRAM and beats 1 and 3 to the odd one,
at row ``2 x slot + beat / 2``. A header lane beat that meets a read of its
own SRAM is held for one cycle in a write skid and written in the next
cycle, so a write and a read never use the same SRAM.

One skid entry is enough. Lane beats alternate between the SRAMs, and so do
the reads of ``tm_hdrout``, which reads beats 0 to 3 of every header in order.
A beat enters the skid only when the read of the same cycle has its parity,
so the next read has the other parity and the next lane beat has the other
parity as well. The skid therefore drains in the cycle after it was loaded,
and never shares an SRAM with the read or the lane beat of that cycle. The
rule requires that neither side abandons a header in the middle, which holds
because both restart at beat 0 only after a core reset.

A read is issued in one cycle, and its beat is on the SRAM output from the
next cycle until the next read of that SRAM. A write does not change the
read output.

4. Queue manager
================

4.1 Queue state
---------------

The descriptors are held in one ``tm_sram_2p128x64`` at the row of their
header slot. A queue is a list through the ``link`` field of the
descriptors, from ``first`` to ``tail``. Its front part holds the held
headers, dequeued but not yet sent, from ``first`` to ``last_held``, and the
packets not yet dequeued follow them. The head, the oldest packet not yet
dequeued, is not stored. It is ``first`` while no header is held, and the
``link`` of ``last_held`` otherwise. Each queue keeps the following state in
flip-flops, 50 bits in all.

================= ===== =========================================================
Field             Bits  Meaning
================= ===== =========================================================
tail              7     newest packet
first             7     oldest packet of the list, held or not
last_held         7     newest held header
queued            1     at least one packet not yet dequeued
held_any          1     at least one held header
accepted          20    position accepted at the memory write port
blocked           1     the oldest held header was found waiting for its payload
fresh             2     headers held since the last flush request, up to 3
age               3     age of the oldest held header, in quarter flush delays
flushing          1     flush request outstanding
================= ===== =========================================================

The initialisation sets ``accepted`` of every queue to ``{511, 2047}``, the
byte before position zero, so no header with payload is released before
the first chunk of its queue has been accepted.

The queue state is read through two shared read paths, each an AND-OR
multiplexer with a one-hot select, listed below.

===== ====================================================== ===========================================
Path  Queue                                                  Fields
===== ====================================================== ===========================================
A     ``link_queue`` in the link cycle, else the dequeue's   tail, first, last_held, queued, held_any
B     ``engine_queue`` of the release engine                 first, last_held, accepted
===== ====================================================== ===========================================

The free slots form a list through the same ``link`` field, with its own
head, tail and count (0 to 128). The list is laid out in slot order while
``init_active`` is high, by writing ``link = row + 1`` into row
``init_index``.

4.2 Descriptor SRAM ports
-------------------------

The write port is shared in the following order of priority.

============================== ==================================================================
Source                         Write
============================== ==================================================================
initialisation                 ``link`` of row ``init_index``
descriptor lane                the whole descriptor at its slot, in the cycle of ``dl_valid``
tail link                      ``link`` of the old tail, in the link cycle after ``dl_valid``
returned slot                  ``link`` of the free list's tail, waits while the port is busy
============================== ==================================================================

The read port is shared in the following order of priority.

============================== ==================================================================
Source                         Read
============================== ==================================================================
release engine                 descriptor of ``first`` of the chosen queue
dequeue                        descriptor of ``last_held``, for its ``link``, when a header is held
slot supply                    ``link`` of the free list's head
============================== ==================================================================

A dequeue does not read in the link cycle, because ``last_held`` may be the
row whose link is being written, and the SRAM would return the old link.

4.3 Enqueue
-----------

In the cycle of ``dl_valid`` the descriptor is written and the report entry
is passed to ``tm_schedif``. The queue state follows in the next cycle, the
link cycle, which owns path A. When the list is not empty, the link into
the old tail is written. ``tail`` takes the new slot, ``queued`` is set, and
a packet that finds the list empty, or emptied by a release in the same
cycle, also becomes ``first``. In that last case the link is still written
into the released row, which is harmless because the row joins the free
list only after ``tm_hdrout`` has read the header. ``event_packet_error``
follows every descriptor with the error flag.

A dequeue never runs in the link cycle, so a dequeue taken in the cycle of
``dl_valid`` sees the queue as it was before, and every later one sees the
new packet, as the interface specification requires.

4.4 Dequeue
-----------

A dequeue request from ``tm_schedif`` waits in a register while the link
cycle or a start of the release engine holds the ports. At most three
cycles of any four are held, so a request always goes before the next one
arrives. A dequeue of a queue with no packet is dropped and raises
``event_empty_dequeue``.

Otherwise the head is appended to the held headers in the next cycle, the
follow cycle. The head is ``first`` when nothing was held, and else the
``link`` of ``last_held``, which the dequeue has read from the SRAM.
``last_held`` takes the head, ``held_any`` is set, and ``queued`` is cleared
when the head was the tail.

4.5 Header hold and release
---------------------------

``accepted_valid``, ``accepted_queue`` and ``accepted_position`` are launched
on ``clk_half`` and taken in the ``clk_core`` cycle that ends on the next
``clk_half`` edge (``half_phase`` high). An accepted chunk replaces the
accepted position of its queue and clears ``blocked``.

A queue is a candidate of the release engine while it holds headers and is
not blocked. While the engine is idle, ``engine_queue`` takes the round-robin
pick among the candidates in every cycle, starting above the queue served
last, and the engine starts in the next cycle when that queue is still a
candidate. It runs the stages below.

====== ========== ================================================================
Cycle  Stage      Action
====== ========== ================================================================
0      start      read the descriptor of ``first``
1      read       register the descriptor fields
2      check      compare the last payload byte with the accepted position
3      send       hand slot and sideband to tm_hdrout, advance ``first``
====== ========== ================================================================

The last payload byte of a packet is ``{sequence + crossing, offset +
length - 65}``, where the offset sum is taken modulo 2,048. A header without
payload is always releasable. A header with payload is releasable when the
accepted position is at or beyond the last byte. Positions are compared
modulo the 9-bit sequence wrap as the Tubingen-TM microarchitecture, section
3.3, defines. A failed check sets ``blocked``, unless a chunk of the queue
is accepted in the same cycle, because the check did not see it.

The send stage waits until ``tm_hdrout`` takes the header. The header is
the last held one when its slot equals ``last_held`` and no dequeue of the
queue is in its follow cycle. ``first`` then takes the ``link`` of the
released header, which is the next held header or, when none is held, the
head. A packet linked behind the header after its descriptor was read
would leave a stale ``link`` in the engine, so every link write into the
header's row during the flight is copied into the engine, and one in the
send cycle itself is forwarded.

Headers of one queue leave in dequeue order, because only ``first`` is
examined. A header that waits for its payload holds only its own queue. One
queue alone can release a header every four cycles.

4.6 Flush requests
------------------

A queue is examined for a flush once every 16 cycles. It sends ``fl_valid``
with ``fl_queue`` when all of the following hold:

* the release engine found its oldest held header waiting for its payload
* ``fresh`` is not zero
* no flush of the queue is outstanding
* ``age`` has reached 4, or ``fresh`` has reached 3, or fewer than 16 slots
  are on the free list

``age`` counts ticks of ``ceil(cfg_flush_delay / 4)`` cycles from the time
the oldest held header became the oldest, so the fourth tick comes between
three quarters of the flush delay and the whole flush delay after it. A
flush request covers every header held at that time, because their payload
passed ingress before they were reported. It clears ``fresh`` and ``age``.
A release takes one header off a ``fresh`` count above one and restarts the
age. ``fd_valid`` ends the outstanding request of its queue.

Note that the slot count of the third rule excludes the slots that wait in
the partition's slot FIFO.

4.7 Slot supply
---------------

One free slot is pushed with ``slot_valid`` and ``slot_index`` at most once
every three cycles, and only in a cycle after a cycle with ``slot_ready``
high. The spacing gives ``slot_ready`` two cycles to account for the
previous push, one in the partition and one in the boundary register. A
push can wait for the read port, and the spacing of three cycles lets the
supply catch up with one packet every four cycles. The supply runs during
the initialisation, so the partition's FIFO is full when ingress opens.

A slot returns to the tail of the free list when ``tm_hdrout`` has issued
the read of its beat 3. The beats still on their way to the output sit in
the SRAM outputs, which a later write does not change.

5. Header output
================

``tm_hdrout`` holds one header, the one being read. ``release_ready`` is high
while that place is free or issues the read of its beat 3, so the next
header is taken without a gap. It depends on registers alone, not on
``hdr_ready``. A header waiting for the place stays in the send stage of the
release engine.

Beats are read in order, one per cycle, while fewer than two beats are
ahead of the output buffer. A beat stays on its SRAM output until the next
read of that SRAM, two reads later, so the SRAM outputs hold it until the
buffer has room. The output buffer has two entries used in turn. A beat is
loaded only into a free entry, decided from registers, so ``hdr_ready``
reaches just the read pointer and the two valid flags, and the port still
moves one beat per cycle. The sideband is taken with beat 0 and copied to
the later beats. ``hdr_valid`` is the valid of the entry on show gated by
``core_rst_n``.

The unit sits beside its header SRAMs, far from the east edge, so each port
has a register slice in ``tm_top`` (``g_hdr_slice``) that is placed at the
pins. Every ``hdr<p>_*`` output comes from the slice's output register, and
``hdr<p>_ready`` reaches only that register's load enable and the slice's two
flags. The slice's ready towards ``tm_hdrout`` is its skid flag, a register.
A beat taken at an edge at which the port stalls waits in the skid register
and goes to the output register at the next edge at which the port takes a
beat, so the port moves one beat per cycle under back-pressure and no beat
is lost or repeated. The slice adds one cycle to every header. The slice's
flags are reset by ``core_rst_n``, and ``hdr<p>_valid`` is the output valid
gated by a ``tm_reset_sync`` copy of ``core_rst_n`` in the slice, so it is
low from the assertion of a core reset and the gate times from a register
beside the pin.

6. Scheduler interface
======================

Report entries from ``tm_qmgr`` enter an 8-entry queue in ``clk_core``.
Every ``increment_done`` pulse makes the oldest waiting entry ready. The
pulses are counted, so a pulse may arrive in the same cycle as its entry.

The launch register feeds the ``clk_qtr`` output register and changes only
at ``clk_core`` edges that are not ``clk_qtr`` edges (``qtr_phase`` low), so
it is stable across every ``clk_qtr`` edge and each value is timed in one
``clk_core`` period. A report seen at a ``clk_qtr`` edge is replaced or
cleared in the next cycle, and ``event_enqueue`` follows it.

``sch_deq_ready`` comes from a ``clk_qtr`` register that is low during reset
and initialisation, and it is gated by a ``clk_qtr`` copy of ``core_rst_n``,
which falls with the asynchronous assertion of the core reset and rises two
``clk_qtr`` edges after its release. The register follows
a copy of ``init_active`` that, like the launch register, changes only when
``qtr_phase`` is low. A request taken at a
``clk_qtr`` edge is held in a ``clk_qtr`` register and sampled into
``clk_core`` at the end of the cycle with ``qtr_phase`` high, one ``clk_qtr``
period later. ``sch_enq_valid`` is gated by ``core_rst_n`` in the same way as
``sch_deq_ready``.

7. Latency and rates
====================

7.1 Enqueue report
------------------

The enqueue report must leave within 16 ``clk_core`` cycles of the packet's
last ingress beat. The stages below count ``clk_core`` edges from the edge
that takes that beat (edge 0). The partition's stages and ``tm_refcnt``
belong to other units and are given here for the budget.

============================================== ========== ====== =========
Stage                                          Unit       Cycles Last edge
============================================== ========== ====== =========
framing, descriptor build, lane register       tm_port    4      4
boundary register                              tm_top     1      5
descriptor write, queue update, report entry   tm_qmgr    1      6
tail link, count increments                    tm_refcnt  3      9
launch register                                tm_schedif 1      10
next ``clk_qtr`` edge, output register         tm_schedif 1 to 4 11 to 14
============================================== ========== ====== =========

``tm_refcnt`` must raise ``increment_done`` in cycle 9 at the latest, which
is the fifth cycle with ``dl_valid`` seen by ``tm_qmgr`` counted as the
first. The launch register then loads at edge 10. When edge 10 is a
``clk_qtr`` edge the launch register loads at edge 11 instead, and the
output register at edge 14. The report therefore leaves by edge 14, with a
margin of 2 cycles.

7.2 Dequeue to header
---------------------

Without contention the first header beat is on ``hdr<p>_data`` 15 cycles
(14 for queue 0) after the ``clk_qtr`` edge that takes the dequeue, when the
payload has already been accepted.

=========================================== ====== ==========
Stage                                       Cycles Unit
=========================================== ====== ==========
``clk_qtr`` register to ``clk_core`` sample 4      tm_schedif
request register, dequeue read              1      tm_qmgr
follow cycle                                1      tm_qmgr
candidate, registered pick                  2      tm_qmgr
start, read, check, send                    4      tm_qmgr
beat 0 read, output register                2      tm_hdrout
edge slice                                  1      tm_top
=========================================== ====== ==========

7.3 Rates
---------

Each port takes one descriptor every four cycles and one dequeue per
``clk_qtr`` cycle, sends one report per ``clk_qtr`` cycle, and sends one
header beat per cycle, so a 64-byte header leaves every four cycles.

8. Requirements on other units
==============================

The units around the queue path must keep the following rules.

* ``tm_refcnt`` sends exactly one ``increment_done`` pulse per descriptor,
  in descriptor order, and not before the cycle of its ``dl_valid``. At most
  eight reports can wait in ``tm_schedif``, which holds when every pulse
  comes within 16 cycles of its descriptor.
* ``tm_merge`` reports the chunks of one queue in position order, at most
  one per ``clk_half`` cycle and port.
* The partition sends at most one descriptor every four cycles, after the
  four header beats of its packet, and answers every flush request once.
* ``slot_ready``, as ``tm_qmgr`` sees it, reflects a push two cycles after
  the cycle of ``slot_valid``.

9. Size
=======

Each unit was mapped alone with Yosys and ABC on the ASAP7 RVT cells at SS,
with the settings of the top-level mapping (no ``xp`` cells, ``abc -D
1000``). The figures below are for one port and are estimates, since the
flow's own synthesis and buffering were not used.

=============== ======= =============== ============================
Unit            Cells   Flip-flops      Before the state was cut
=============== ======= =============== ============================
tm_hdrstore     735     138             735 cells, 138 flip-flops
tm_qmgr         4,487   984             5,724 cells, 1,128 flip-flops
tm_hdrout       1,049   257             1,294 cells, 317 flip-flops
tm_schedif      753     190             753 cells, 190 flip-flops
one port        7,024   1,569           8,506 cells, 1,773 flip-flops
=============== ======= =============== ============================

The 800 bits of per-queue state make up most of ``tm_qmgr``. Without a load
enable cell in the library, every such flip-flop also costs a multiplexer
of about two cells, so the state accounts for about 2,400 cells, of which
the accepted positions take about 1,000. A removed field saves about three
cells per bit, and a removed read path about ten cells per bit.

10. Verification
================

The four units were simulated together with Verilator in a unit-level bench
that is not part of the repository, against models of the partition,
``tm_merge``, ``tm_refcnt`` and the scheduler. The bench checks every header
beat and sideband field, the order of headers within a queue, that no header
leaves before its payload has been accepted, the order and length of the
reports, that no report leaves before its ``increment_done``, the slot supply
(no slot given twice, no FIFO overflow), one outstanding flush per queue, the
empty-dequeue events, the skid rule of the header store, and that every
packet is reported, dequeued and sent. It ran 65 runs over six workloads and
ten seeds, and all passed. The table below gives the main figures.

======================================================= ============================
Run                                                     Result
======================================================= ============================
back-to-back 64-byte packets, 16 queues                 1,000 beats per 1,000 cycles
``dl_valid`` to report, pulse after 2 to 3 cycles (*)   8 cycles (edge 13)
dequeue to first header beat, 64-byte packets           14 cycles from the clk_qtr edge (*)
core resets in traffic, with empty dequeues             pass
======================================================= ============================

(*) Measured before the boundary slice of the header interface, which adds
one cycle to the header, and before the count unit's port-to-bank hop, which
adds one cycle to the enqueue report.

The three flush rules were each seen to trigger, and so were the hazards of
sections 4.3 to 4.5: a link write into the row of the header in the release
engine, both at its start and in flight, a release during the follow cycle
of its queue, and an enqueue meeting the dequeue of the last packet. With
the link forwarding of section 4.5 removed, the bench fails. Gate-level
simulation and timing analysis have not been run on these units.
