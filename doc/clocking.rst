.. ---------------------------------------------------------------------------
.. clocking.rst : clock and reset generation, register block, write merge
.. ---------------------------------------------------------------------------

=====================================
Tubingen-TM clocking and write merge
=====================================

1. Design
=========

Four units of the top handle the tile's clocks, resets, registers and memory
writes. ``tm_clkgen`` divides ``clk_half`` and ``clk_qtr`` from ``clk_core``
with clock gates and supplies the phase signals. ``tm_rstgen`` synchronises
both resets and runs the initialisation after a core reset. ``tm_regs``
carries the register port across from ``clk_reg`` to the core domain and
holds the registers and counters. ``tm_merge`` captures the four chunk lanes
on ``clk_half``, assembles 1,024-bit lines and writes them on the memory write
port. ``tm_top`` connects these units, the four partitions and the queue and
count units, and registers every partition lane at its boundary.

2. Clock generation
===================

2.1 Dividers
------------

All three clocks leave ``tm_clkgen`` through the same clock gate cell
(``tm_clock_gate``), so they share one insertion delay up to the gate outputs.
The gates are listed below.

=============== ===================== ============= ==============
Instance        Enable                Test enable   Output
=============== ===================== ============= ==============
u_gate_core     1                     0             clk_core_tree
u_gate_half     ``counter[0] == 0``   test_mode     clk_half
u_gate_qtr      ``counter == 0``      test_mode     clk_qtr
=============== ===================== ============= ==============

``counter`` is a 2-bit register on ``clk_core_tree`` with a synchronous reset
from ``core_rst_n``. The gate latches are transparent while ``clk_core`` is
low, so the counter value in a cycle decides whether the rising edge that ends
the cycle passes. Because the counter is held at zero during the core reset,
both gates pass every edge while the reset is asserted, and every divided-clock
register takes its synchronous reset. Edge 0 is the first ``clk_core`` edge at
which the flip-flops see ``core_rst_n`` high. The sequence after the release
is shown in the following table.

============ ================= ================ ===============
Edge         Counter before    ``clk_half``     ``clk_qtr``
============ ================= ================ ===============
in reset     0                 rises            rises
0            0                 rises            rises
1            1                 no               no
2            2                 rises            no
3            3                 no               no
4            0                 rises            rises
============ ================= ================ ===============

The first rising edges of ``clk_half`` and ``clk_qtr`` after the release
therefore fall on one ``clk_core`` edge, independent of when ``rst_core_n``
rises relative to the clock. The high phase of either divided clock is one
``clk_core`` high phase. The divider counter is not a scan flip-flop.

2.2 Phase signals
-----------------

``half_phase`` is high in a ``clk_core`` cycle that ends on a ``clk_half``
edge, and ``qtr_phase`` in one that ends on a ``clk_qtr`` edge. Both are high
during the core reset. Each consumer gets its own flip-flop to keep fanout and
wire length low, and the copies carry a ``keep`` attribute because synthesis
would merge identical flip-flops. The copies are assigned as follows.

============================== ================== ==============================
Output                         Signal             Consumer
============================== ================== ==============================
``partition_half_phase[p]``    ``half_phase``     ``u_port<p>``
``half_phase[p]``              ``half_phase``     ``u_qmgr<p>``
``half_phase[4]``              ``half_phase``     ``u_release``
``qtr_phase[p]``               ``qtr_phase``      ``u_schedif<p>``
============================== ================== ==============================

The neighbour phase outputs ``mw_phase`` and ``rel_phase`` are separate
flip-flops on ``clk_half``, and ``sch_phase`` is a flip-flop on ``clk_qtr``.
Each is reset low and toggles at every edge of its clock from edge 0 on. They
drive their pins without logic, because they are timed against ``clk_core``
as well as their own clock (Tubingen-TM tile interface, section 2).

2.3 Test mode
-------------

``test_mode`` drives the test enable of both divider gates, so in shift mode
``clk_half`` and ``clk_qtr`` follow every ``clk_core`` edge and every register
of the top shifts at the test clock. The core branch has no test enable,
since its gate is always open.

3. Reset and initialisation
===========================

``tm_rstgen`` contains the tile's two ``tm_reset_sync`` instances. Their
outputs are asserted asynchronously with the reset pin and released after two
edges of their clock. The outputs of the unit are listed below.

=============== ================ ===================================================
Signal          Clock            Use
=============== ================ ===================================================
core_rst_n      clk_core_tree    synchronous reset of every core-domain flip-flop
reg_rst_n       clk_reg          synchronous reset of the register side of tm_regs
init_active     clk_core_tree    tables and SRAMs are written while high
init_index      clk_core_tree    row to initialise, 7 bits
init_done       clk_core_tree    ``!init_active``
=============== ================ ===================================================

``core_rst_n`` also serves as the asynchronously asserted gating term of the
ready, valid and acknowledge outputs of the core domain, so that none of them
stays high into the first edge after a core reset is asserted.

Further ``tm_reset_sync`` copies of ``core_rst_n``, each cleared by it and
released two edges of its own clock later, sit where a reset reaches far or
gates an output of another clock. The following table lists them.

=========================== ================ ==============================================
Instance                    Clock            Drives
=========================== ================ ==============================================
``g_port_reset[p].u_reset`` clk_core_tree    ``rst_n`` of partition ``p``
``g_hdr_slice[p]``          clk_core_tree    gate of ``hdr<p>_valid``
``u_merge`` copy            clk_half         gate of ``mw_valid``
``u_release`` copy          clk_half         gate of ``rel_ready``
``u_schedif<p>`` copy       clk_qtr          gates of ``sch_enq<p>_valid``, ``sch_deq<p>_ready``
=========================== ================ ==============================================

``init_active`` is set by the core reset and stays high for ``INIT_CYCLES``
(136) cycles after the release, counted from edge 0. ``init_index`` counts 0
upwards from the first cycle after the release and wraps after 127, so rows 0
to 7 are written twice. Note that ``init_active`` is also high while the reset
is asserted. A unit that writes an SRAM from ``init_active`` therefore writes
row 0 during the reset, which is harmless. Units must give ``core_rst_n``
priority over ``init_active`` in their registers.

4. Register block
=================

4.1 Handshake crossing
----------------------

The register side of ``tm_regs`` runs on ``clk_reg``. It starts an access when
``reg_req`` is high, no access is in progress and the synchronised core
acknowledge is low. It then captures ``reg_write``, ``reg_addr[11:2]`` and
``reg_wdata`` and raises its request level. The core side sees the request
through a ``tm_sync`` after two or three ``clk_core`` edges, performs the
access in one cycle, loads the read data into a core register and raises its
acknowledge. The register side sees the acknowledge through a second
``tm_sync``, captures the read data, lowers the request level and raises
``reg_ack``. ``reg_ack`` falls at the first ``clk_reg`` edge at which
``reg_req`` is low. The core acknowledge falls once the core sees the request
level low, and a new access can start when the synchronised acknowledge has
fallen.

The address, write data and read data buses cross without synchronisers.
Each is stable before the request or acknowledge that announces it enters its
synchroniser, and stays stable until the handshake has completed. These paths
are therefore bounded by the maximum delay of the crossing constraints and
have no hold check.

``reg_ack`` rises at the third ``clk_reg`` edge after the edge that first
samples ``reg_req`` high, and no earlier than six cycles after the previous
``reg_ack`` rose. It falls at the first edge that samples ``reg_req`` low.

``reg_ack`` comes from a register and is gated by ``reg_rst_n``, so it is low
from the moment the register reset is asserted. ``reg_rdata`` comes from a
register on ``clk_reg``.

4.2 Reset of one side
---------------------

The core acknowledge is reset by ``core_rst_n``, and the core side performs an
access only while ``init_done`` is high. A register request that the core
side has not performed when the core reset is asserted is therefore carried
out after the initialisation, on registers that have just been reset. One
that it has just performed may be acknowledged without being repeated, so
the reset can clear a value just written.

A register reset clears the request level and ``reg_ack`` but not the
captured address and data. If the core side has already seen the request, it
completes the access with these values, raises its acknowledge and drops it
again when it sees the request level low. The acknowledge is not passed on,
because the register side waits for the synchronised acknowledge to be low
before it starts the next access. The registers themselves belong to the core
domain and keep their values.

4.3 Registers and counters
--------------------------

The register map is that of the interface specification (Tubingen-TM tile
interface, section 4). ``STATUS`` bit 0 reads ``init_done``, so a read through
the port always returns one. Event pulses from the units are registered once
before they increment their counters. The fields exchanged with the units are
listed below.

========================== ===== ====== ===========================================
Signal                     Width Dir    Source or use
========================== ===== ====== ===========================================
cfg_flush_delay            12    out    ``FLUSH_DELAY`` to every ``tm_qmgr``
free_segments              13    in     free segments in the bitmap, ``tm_segalloc``
event_stale_release        1     in     dropped release, ``tm_refcnt``
event_empty_dequeue        4     in     dropped dequeue per port, ``tm_qmgr``
event_packet_error         4     in     packet with error per port, ``tm_qmgr``
event_enqueue              4     in     enqueue report per port, ``tm_schedif``
========================== ===== ====== ===========================================

5. Memory write merge
=====================

5.1 Chunk capture
-----------------

``tm_merge`` runs on ``clk_half``. A beat of partition ``p`` is taken at a
``clk_half`` edge at which ``cl_valid[p]`` and ``cl_ready[p]`` are both high.
``cl_ready`` is a ``clk_half`` register, and the lane is launched at the
``clk_core`` edge between two ``clk_half`` edges (Tubingen-TM microarchitecture,
section 3.4). Every path from a lane into the merge is therefore a path from
``clk_core`` to ``clk_half`` with one ``clk_core`` period.

5.2 Line assembly
-----------------

Beats 0 to 2 of each port are written into that port's beat registers, 256
data bits and 32 strobe bits each. At the edge that takes beat 3, the three
stored beats and beat 3 are written into the port's waiting line, together
with ``cl_address``, ``cl_queue`` and ``cl_position``, which are constant
over the four beats. Beat ``k`` fills bytes ``32k`` to ``32k + 31`` of the
line. The beat registers are then free for the next chunk of the port.

A port is pending once its beat 2 has been taken and until its beat 3 is.
While a port is not pending, ``cl_ready`` is high for it. A pending port
gets ``cl_ready`` when its waiting line is empty after the present edge or
is granted for the next one. At every edge the merge grants one full
waiting line for the next edge, in round-robin order starting after the
port whose line was taken last, and only if the spare line will be free
after the present edge. While ``mw_ready`` stays high, a waiting line is
granted within four edges and a port fills at most one waiting line in four
edges, so no lane waits for the merge. A line reaches the output register
one ``clk_half`` cycle after its beat 3 was taken.

5.3 Output stage
----------------

The output stage holds two lines, the output line that drives ``mw_addr``,
``mw_data`` and ``mw_strobe``, and a spare line. ``mw_ready`` is known only at
the edge at which it acts, while a grant is made one edge ahead. The spare
line takes a line that arrives while the output line is held by ``mw_ready``
low, so grants can continue at every edge without a look at ``mw_ready``. A
line moves from the spare to the output register when the output is free, and
no waiting line is granted while the spare is full. Lines leave in the order
in which they were taken, and every port's lines are in its lane order, so the
order of every queue is kept.

``mw_valid`` is the output valid register gated by ``core_rst_n``, and it is
low from the moment the core reset is asserted.

5.4 Clock gates
---------------

The beat registers, the waiting lines and both output stage lines have no load
enable. Each group is clocked through its own ``tm_clock_gate`` on
``clk_half`` instead, because an enable would cost a multiplexer on every one
of about 10,600 flip-flops. The test enable of every gate is ``test_mode``, so
the registers shift in scan mode like all others. The gates are listed below.

=========================== ======= ======================================== ===========
Instance                    Count   Enable                                   Flip-flops
=========================== ======= ======================================== ===========
g_port[p].g_beat[k].u_gate  12      beat ``k`` of port ``p`` taken           288 each
g_port[p].u_gate_waiting    4       beat 3 of port ``p`` taken               1,192 each
u_gate_output               1       output free and a line on its way        1,194
u_gate_spare                1       output held and a line on its way        1,194
=========================== ======= ======================================== ===========

The output and spare gates open on a registered grant, which is only given
to a full waiting line. The lane valid therefore reaches only the twelve beat
gates and the four waiting gates. The merge adds these 18 gated branches to
``clk_half``. The clock tree must balance their sinks with the ungated
``clk_half`` registers.

In the layout each gate is copied to the leaves of the tree
(``flow/tm_top/clock_tree.tcl``): its flip-flops are split into groups of
at most 16 within 30 um, and each group is clocked by a gate of its own at
its centre, an ICGx4 with the gate's enable and test enable. The copies'
clock pins hang on one ``clk_half`` tree. The enables come from ``clk_core``
registers, and a gate at the root of its own tree would be clocked about
100 ps ahead of its flip-flops and of those registers, over the 100 ps limit
between related clocks. A copy is clocked one ICGx4 ahead of its group,
within a few tens of um of it.

5.5 Accepted chunks
-------------------

Every line that the memory write port takes is reported to the queue manager
of its port, one ``clk_half`` cycle long, from registers on ``clk_half``. The
report signals are listed below.

=========================== ===== ===============================================
Signal                      Width Meaning
=========================== ===== ===============================================
accepted_valid[p]           1     a line of port ``p`` was taken at the last edge
accepted_queue[p]           4     its queue
accepted_position[p]        20    its ``cl_position``, the highest strobed byte
=========================== ===== ===============================================

5.6 Size
--------

The merge holds about 10,730 flip-flops, derived in the following table.

=============================== ========================= ==============
Register                        Bits                      Flip-flops
=============================== ========================= ==============
beat registers                  4 ports x 3 x (256 + 32)  3,456
waiting lines                   4 ports x 1,192           4,768
output line                     1,024 + 128 + 16 + 26 + 1 1,195
spare line                      1,194 + 1                 1,195
accepted reports                4 x (1 + 4 + 20)          100
grant, pending, waiting, ready  4 + 4 + 4 + 4             16
round-robin pointer             2                         2
=============================== ========================= ==============

The 26 bits beside address, strobes and data are the port, the queue and the
position of the line. The two port bits of a waiting line are constant, so
synthesis keeps 1,192 flip-flops of each. The spare line is the cost of
sustaining one line per cycle with a same-edge ``mw_ready``, and the waiting
lines are the cost of taking every port's beat 3 at the edge at which it is
offered.

5.7 Timing
----------

Every lane path ends at the beat registers and the waiting line of its port
within one ``clk_core`` period. The line multiplexer runs from the waiting
lines to the output and spare registers, which stand by the ``mw_`` pins on
the north edge, and crosses most of the top's height in one ``clk_half``
period. The select of that multiplexer is the registered grant. The enables of
the beat and waiting gates come from the lane in the same ``clk_core`` period
and must meet the gate setup before the ``clk_half`` edge. ``mw_ready``
arrives with the memory write port budget and drives the enables of the two
line gates and the grant for the next edge.

6. Top integration
==================

Every partition output lane except the chunk lane passes one register stage on
``clk_core_tree`` at the top boundary before it reaches a unit of the top. The
registered lanes are the header lane, the descriptor lane with its owner
releases, ``seg_ready``, ``slot_ready`` and the flush answer (``fd_valid``,
``fd_queue``). The valid signals of these registers are reset by
``core_rst_n``, and the data fields have no reset. The supplies must allow
for this stage, because a push can still be on its way when ``seg_ready`` or
``slot_ready`` falls. The partition keeps one FIFO entry in hand for such a
push, so pushes into one partition must be at least three cycles apart.
``tm_qmgr`` pushes a slot at most every four cycles and ``tm_segalloc`` a
segment at most every three.

The partitions own scan chains 0 to 19, partition ``p`` chains ``5p`` to
``5p + 4``. Chains 20 to 45 are stitched into the top by the flow, so their
``scan_in`` bits are unread in the RTL and their ``scan_out`` bits are tied
low.

The instances of the top are listed below.

=================================== ======================= ====================
Instance                            Module                  Clocks
=================================== ======================= ====================
u_clkgen                            tm_clkgen               clk_core
u_rstgen                            tm_rstgen               clk_core_tree, clk_reg
u_port0 to u_port3                  tm_port                 clk_core_tree
u_hdrstore0 to u_hdrstore3          tm_hdrstore             clk_core_tree
u_qmgr0 to u_qmgr3                  tm_qmgr                 clk_core_tree
u_hdrout0 to u_hdrout3              tm_hdrout               clk_core_tree
u_schedif0 to u_schedif3            tm_schedif              clk_core_tree, clk_qtr
u_refcnt                            tm_refcnt               clk_core_tree
u_segalloc                          tm_segalloc             clk_core_tree
u_release                           tm_release              clk_core_tree, clk_half
u_merge                             tm_merge                clk_half
u_regs                              tm_regs                 clk_core_tree, clk_reg
=================================== ======================= ====================
