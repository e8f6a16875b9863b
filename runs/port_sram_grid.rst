.. ---------------------------------------------------------------------------
.. port_sram_grid.rst : partition grid over the packing SRAMs
.. ---------------------------------------------------------------------------

=====================================
Partition grid over the packing SRAMs
=====================================

1. Run
======

The power grid stage of ``tm_port`` was run on a scratch partition that held
the two packing SRAMs and a few registers, before the partition RTL existed.
The first grid gave the SRAMs a macro grid with M5 straps of their own at a
2.7 um pitch, joined to their M4 supply bars.

2. Result
=========

``check_power_grid`` failed on both supplies. Every rail and via stack of the
core grid was reported open, not only the SRAMs::

  [WARNING PSM-0038] Unconnected shape on net VDD at (0.000um, 0.801um) - (112.050um, 0.819um), layer: M1.
  [WARNING PSM-0039] Unconnected instance u_west/u_macro/VDD at location (107.870um, 29.634um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

3. Cause and fix
================

The cause inside pdngen was not traced. The same core grid without the SRAM
grid passed (with the SRAMs alone left open), and so did the platform's own
grid, whose macro grid adds vias only. The SRAM grid now holds only the M4 to
M5 connection, and the core
M5 straps (5.4 um pitch) run on over the SRAMs, which are 8.36 um wide, so at
least one strap pair crosses each of them.

The following table compares the two grids on the scratch partition.

================================ ============= ===============
Check                            SRAM straps   core straps
================================ ============= ===============
VDD connectivity                 failed        all connected
VSS connectivity                 failed        all connected
SRAM supply pins reached         no            yes
================================ ============= ===============

The drop itself was not analysed in this run.
