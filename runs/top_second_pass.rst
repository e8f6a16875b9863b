.. ---------------------------------------------------------------------------
.. top_second_pass.rst : the top after two rounds of timing fixes
.. ---------------------------------------------------------------------------

==========================================
The top after two rounds of timing fixes
==========================================

1. Runs
=======

Run T5 placed the top with the first round of RTL fixes (commit
``c1a1be4``: reset copies for the divided-clock output gates, a request
register in the count unit, a two-entry header output buffer) against views
of the placed partition. Run T7 placed the top with the second round
(commit ``f17e479``: a two-entry request buffer in the count unit, a
register slice of the header interface at the pins, a reset copy per
partition) against views of the partition after its clock tree (run I), and
went on through the designed clock tree.

2. Results
==========

The following table gives the placed figures at SS with ideal clocks and
placement parasitics. Functional paths leave out the test ports.

====================================== ============= ============= =============
Figure                                 T4            T5            T7
====================================== ============= ============= =============
Functional WNS (ps)                    -1,575        -230.6        -277.1
All paths WNS (ps), ``scan_en`` first  -1,575        -776.6        -706.3
Standard cells                         78,865        83,813        90,716
Flip-flops                             15,465        16,357        17,849
Cell area (um2)                        12,091        12,823        13,879
Global route overflow                  0             0             0
====================================== ============= ============= =============

In run T5 the reset paths were gone, and three groups were left: the count
unit's grant selecting the reload of its request register (20 to 23
levels), the header outputs behind a mux 500 um from their pins, and the
partition reset feeding ``ing_ready``. Run T7 cleared the second and third.
Its worst 40 functional paths all run from a port's request register in
``u_refcnt`` to the bank arbitration and back::

  u_refcnt/g_port[0].u_queue/request_valid[1]/QN -> ... -> request_valid[1]/D
  logic about 400 ps, four repeaters out and four back about 600 ps
  -277.1   slack (VIOLATED)

The four count banks stand one per column on a 540 um die, so no
single-cycle round trip from a port to a bank and back can close at 1 GHz,
whatever its depth. Commit ``ffc6067`` replaces the round trip by a
one-way hop into per-port FIFOs at each bank with credits. Run T8 placed it
against the same partition views.

====================================== =============
Figure (run T8)                        Value
====================================== =============
Functional WNS (ps)                    -26.6
Functional paths failing               hdr0 slice to its pins
All paths WNS (ps), ``scan_en`` first  -290.6
Standard cells                         95,979
Flip-flops                             18,825
Cell area (um2)                        14,431
SLVT share                             0.4%
Global route overflow (estimate)       0
====================================== =============

The count unit left the list of failing paths. The worst functional paths
of run T8 run from the flip-flops of port 0's header slice to their pins,
7 to 8 cells deep, 27 ps short of the 450 ps budget outside. The placer
put the slice between its pins on the east edge and the header unit in the
west column.

3. Clock tree and global routing of run T7
==========================================

The designed tree took 26 minutes with its repair. Its own log gives the
balancing target at SS as 544.6 ps, the partitions at 553.5 ps (199.7 ps of
it inside the partition, from its views), the top's core sinks at 549.1 ps,
``clk_half`` at 559.8 ps and ``clk_qtr`` at 560.1 ps, and the SRAMs between
535 and 572 ps. The stage re-read the constraints without marking the
regenerated clocks propagated, so its repair (3,406 hold buffers) and its
timing report saw ideal generated clocks. The fix is in the stage script;
global routing of run T7 reads the constraints with the tree built.

Global routing of run T7 did not finish. The router ran all 50 extra
iterations to remove overflow, about 1.5 minutes each, dropped the
double-spacing rule of one clock root net, and then stopped::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_core_top27962
  [ERROR GRT-0183] Net clknet_0_clk_qtr: heap underflow during 3D maze routing.

The global routing stage now takes the tree's non-default rules off before
it routes. Where the overflow lies was not read, since the router wrote no
congestion report before it stopped; the placed estimate (report stage,
layer adjustment 0.25) had shown none. The 3,406 hold buffers of the clock
tree stage, inserted against ideal generated clocks, came after that
estimate.

4. Not checked
==============

The clock figures above are the script's own estimates with placement
parasitics. The project's flat clock report needs the routed netlists of
both levels.
