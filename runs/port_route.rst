.. ---------------------------------------------------------------------------
.. port_route.rst : first routed partition
.. ---------------------------------------------------------------------------

==========================
First routed partition
==========================

1. Run
======

Run I took ``tm_port`` from its pin stage to GDS with the SRAM pins on the M4
tracks and every block pin one wire wide. The clock tree is one BUFx12 tree
from the ``clk_core`` pin, estimated on M5, and repair after it loads SS and
FF together with a hold margin of 5 ps. Global routing repairs again on its
own parasitics, and detailed routing ran on eight threads.

2. Result
=========

Detailed routing converged in seven passes and 44 minutes::

  [INFO DRT-0199]   Number of violations = 10502.
  [INFO DRT-0199]   Number of violations = 1300.
  [INFO DRT-0199]   Number of violations = 836.
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The following table gives the flow's own figures after each stage. Setup and
hold are read with SS and FF loaded together, so hold is the fast corner's.
Placement and the clock tree stage use placement parasitics, global routing
its own estimate, and the routed stage RCX extraction.

============== ============ ============ =========== ========= ==========
Stage          WNS (ps)     Functional   TNS (ns)    Hold      Overflow
============== ============ ============ =========== ========= ==========
placed         +4.5         +6.7         0           +21.1     0
clock tree     -24.3        +6.7         -1.1        +4.5      --
global route   -18.2        -0.6         -0.6        +3.2      0
routed         -2.3         -2.3         -0.002      +0.6      --
============== ============ ============ =========== ========= ==========

The all-path figures before routing are ``scan_en`` paths at 1 GHz, which
the flow SDC leaves free for hold repair and the shift mode times at 10 ns.
The clock tree has 183 to 224 ps of insertion at SS after routing and 41 ps
of skew. The hold repair took 660 buffers after the tree and 16 after global
routing. A margin of 20 ps had taken 4,901 buffers (8% of the cell area)
in run G, almost all on scan paths between neighbouring flip-flops.

3. Not checked here
===================

The sign-off run of this layout is recorded in the runs table. The flow's
figures above are not sign-off figures.
