.. ---------------------------------------------------------------------------
.. top_placement.rst : first placement of the top
.. ---------------------------------------------------------------------------

=============================
First placement of the top
=============================

1. Run
======

Run T1 placed the top with the four partition copies (abstract of run F),
the 17 SRAMs and 78,865 cells, of which 15,465 are scan flip-flops, at 42.8%
of a 137,347 um2 core. Timing was read at SS with placement parasitics and
ideal clocks under the flow constraints. Global routing estimates showed no
overflow.

2. Result
=========

Two groups of paths miss. The worst are the reset gates of the outputs on
divided clocks. The core reset synchroniser launches on ``clk_core``, and
the gate's output carries the budget of its own interface, which counts from
a divided-clock edge that can be one ``clk_core`` period away::

  -1592.0   10   u_rstgen/u_core_reset/rst_out_n$_DFF_PN0_/QN   sch_deq3_ready
   -530.7   10   u_rstgen/u_core_reset/rst_out_n$_DFF_PN0_/QN   rel_ready
   -447.3    8   u_rstgen/u_core_reset/rst_out_n$_DFF_PN0_/QN   mw_valid

The second group lies in the count unit's descriptor queues and bank
arbitration, 22 to 26 cells deep::

  -380.0   25   u_refcnt/g_port[0].u_queue/head_valid  ->  u_refcnt/g_port[0].u_queue/head[37]
  -315.3   24   u_refcnt/g_port[0].u_queue/head[37]    ->  u_refcnt/g_bank[0].u_bank/request_index[5]

The following table summarises the run.

================================= ============
Figure                            Value
================================= ============
Worst setup slack, all paths      -1,592 ps
Worst setup slack, count unit     -380 ps
Total negative slack              -1,372 ns
Hold slack, ideal clocks          +14.2 ps
SLVT share                        0.2%
Global route overflow             0
================================= ============

3. Cause and next step
======================

The reset gate of a divided-clock output is only needed when the reset is
asserted, which is asynchronous; at the release the gated valid or ready is
already low from its own synchronous reset. The path from the synchroniser's
clock is therefore not a real transfer on the divided clock, but it is timed
as one. The next step is to take the gate's reset from a copy of the
synchroniser on the output's own clock, or to bound that path with a written
exception and its proof.

The count unit's arbitration takes the request of every port's queue head,
selects per bank and shifts the queue in one cycle. It needs a pipeline
stage between the queue heads and the bank request, which the enqueue-report
budget (13 of 16 cycles by stage count) can afford.

4. Not checked
==============

The fast corner, hold after a clock tree and the shift mode were not read.
