.. ---------------------------------------------------------------------------
.. first_synthesis.rst : cell counts at the first synthesis of both levels
.. ---------------------------------------------------------------------------

===================================
Cell counts at the first synthesis
===================================

1. Run
======

Both levels were synthesised in OpenROAD-flow-scripts at the slow corner
(``CORNER = WC``) from the first complete RTL, with an empty adder map,
``SYNTH_ARGS = -noabc``, hierarchical synthesis and the DONT_USE_CELLS
override on the command line. The top was synthesised with ``tm_port`` as a
black box. The partition was first mapped with LVT, RVT and SLVT cells.

2. Result
=========

The partition came out 22% over the planned cell count and 36% over the
planned flip-flop count, and with too many SLVT cells::

  28485 4.03E+03 cells
  Chip area for top module '\tm_port': 4027.195700
    of which used for sequential elements: 1352.440800 (33.58%)

The following table gives the counts. Logic cells are all standard cells
without buffers and tie cells.

========================== ============ ============ ============
Figure                     Plan         tm_port      tm_top
========================== ============ ============ ============
Standard cells             --           28,485       71,084
Buffers                    --           2,812        7,321
Logic cells                21,000       25,671       63,748
Flip-flops                 3,400        4,638        15,448
Clock gates                --           0            17
SLVT share, LVT RVT SLVT   25% at most  30.7%        not run
SLVT share, LVT RVT        25% at most  0%           0%
Cell area, um2             2,950        3,475        9,629
========================== ============ ============ ============

The top's figures leave out the four partitions and the 17 SRAMs.

3. Decisions
============

SLVT was taken out of the synthesis list (``SYNTH_VT = LVT RVT``), so that
the flip-flops and clock buffers stay LVT and only timing repair can bring in
SLVT cells where a path needs them. The cell count of the partition did not
change with it.

The partition outline was set from this synthesis at 54% utilisation (the
floorplan document gives the derivation).

The flip-flop counts broke the scan plan. With four chains per partition the
chains held 1,160 flip-flops, and the top's 15 core chains about 1,030, both
over the limit of 1,000. The chain counts were then raised in the package to
five per partition and 19 core chains in the top, 40 in all.
