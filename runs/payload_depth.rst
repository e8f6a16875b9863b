.. ---------------------------------------------------------------------------
.. payload_depth.rst : partition runs of the 24-entry payload FIFO
.. ---------------------------------------------------------------------------

=============================================
Partition runs of the 24-entry payload FIFO
=============================================

1. Change
=========

Flush jobs under full-rate ingress lost one to three ingress beats in about
one window in 25 (``flush_rate.rst``). The payload FIFO grew from 16 to 24
entries (commit ``9e9243e``), so that a flush job of 8 cycles fits on top of
the 80-byte burst's peak (Tubingen-TM port partition, section 9.1). Flow
synthesis of the partition:

=============== =========== ===========
Figure          16 entries  24 entries
=============== =========== ===========
Cells           29,193      35,068
Flip-flops      4,674       5,749
Cell area (um2) 4,068       4,795
=============== =========== ===========

The floorplan holds the partition at 54% utilization, so its core grew from
125.8 x 65.1 um to 136.8 x 70.7 um, and the top's die, which the partition
width sets, from 545.2 x 272.7 um to 589.2 x 294.6 um.

2. Run L3: five chains over the limit
=====================================

Run L3 is ``make tm_port-gds tm_port-views`` from an empty build folder on
commit ``9e9243e``. It routed with no violation, and its sign-off
(``--record``) passed every check (figures in section 3).

Its scan stitching, however, printed::

  scan_stitch: warning, chains on clk_core hold 1150 flip-flops, over the limit of 1000

Sign-off does not trace chains, so only the stitch log and the project's
scan checks show it. The partition now has six chains and the tile 50
(commit ``caa8368``): partitions 0 to 23, the ``clk_reg`` chain 24 and the
top's ``clk_core`` chains 25 to 49. Run L3's layout is not used further.

3. Run L4
=========

Run L4 is the same command on commit ``caa8368``. Its chains hold 954 to 959
flip-flops.
It routed with no violation, and its sign-off (``--record``,
``runs/signoff.csv``) passed every check:

=============== ============== ============== ==============
Figure          Run L2         Run L3         Run L4
=============== ============== ============== ==============
Chains          5 of 935       5 of 1,150     6 of 959
Setup, SS       +10.4 ps       +21.7 ps       +13.9 ps
Output setup    --             +30.9 ps       +0.2 ps
Hold, FF        +2.7 ps        +2.1 ps        +3.2 ps
Worst slew      275.1 ps       291.7 ps       286.6 ps
IR drop         0.40%          0.34%          0.34%
Power           27.4 mW        29.9 mW        29.9 mW
Mutants         28/30, 18/20   29/30, 18/20   29/30, 18/20
=============== ============== ============== ==============

The output setup figure is the combinational path from ``rst_n`` to
``ing_ready`` (Tubingen-TM port partition, section 11), which the flow left
0.2 ps inside its bound. Run L4's final stage read +0.2 ps of setup and
+2.4 ps of hold at SS.

The top of this RTL has not been laid out. A top flow started from run
L3's views was stopped in global placement when the chain count changed,
and nothing of it is kept.
