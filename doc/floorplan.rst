.. ---------------------------------------------------------------------------
.. floorplan.rst : floorplan, pins and power grid of both levels
.. ---------------------------------------------------------------------------

=====================================
Tubingen-TM floorplan and power grid
=====================================

1. Partition outline
====================

The port partition ``tm_port`` is sized from its own synthesis. Cells and
macros fill 54% of the core, and the core keeps the planned ratio of 112 to
58 between width and height, rounded to whole rows (0.27 um) and sites
(0.054 um). Every flip-flop is counted at the size of its scan twin, which is
five sites (0.0729 um2) wider. The floorplan stage computes the outline on
every run, so it follows the RTL.

The outline at the first synthesis of the complete RTL is derived in the
following table.

=================================== ==================
Figure                              Value
=================================== ==================
Standard cell area, scan counted    3,816 um2
Macro area, two 8.36 x 33.6 um      562 um2
Core area at 54%                    8,108 um2
Core                                125.118 x 64.800 um
Die, with two empty rows N and S    125.118 x 65.880 um
=================================== ==================

The core fills the die from west to east. Two empty rows (0.54 um) north and
south of the core keep the M5 supply straps, which end at the core edge, clear
of the M5 signal pins on the die edge.

2. Partition macros and keep-outs
=================================

The packing buffer's two SRAMs stand at the west and east core edges, centred
on the row grid. Their pins all lie on one edge (M4), so they are mirrored to
face that edge towards the logic between them. The SRAM whose read data reach
chunk byte 0 holds bytes 0 to 7 of each row and goes west.

The following table lists the two macros.

=========================== ============ =========== ======================
Instance                    Orientation  Pin edge    Position (um)
=========================== ============ =========== ======================
``u_pack/u_low/u_macro``    MY           east        0.000, 16.200
``u_pack/u_high/u_macro``   R0           west        116.758, 16.200
=========================== ============ =========== ======================

Rows are cut back 10 um from every macro side and two rows (0.54 um) above
and below it, and a hard placement blockage covers the strip in front of each
pin edge, so that global placement stays out of it too. Both SRAMs are flush
with the core edge, so the cut removes rows on the pin edge only. The 10 um
strip leaves room for the pin escape of about 200 pins per SRAM and for the
hold buffers that the SRAM inputs need (50 ps each). No row shorter than
14 um is left beside a macro, so every row gets its taps (every 25 um).

3. Partition pins
=================

The ingress pins lie on the south edge and all other signal pins on the north
edge, on M5 tracks (0.048 um pitch). Pins of one group are spread evenly over
its range in bit order.

The following table gives the pin groups from west to east. Positions are
fractions of the die width.

========== ============= ====================================================
Edge       Range         Pins
========== ============= ====================================================
North      1 um to 0.26  chunk data read from the west SRAM
North      0.26 to 0.74  chunk control, header lane, ``clk_core``, reset,
                         test and scan, descriptor lane, supplies, flushes
North      0.74 to 1 um  chunk data read from the east SRAM
South      0.09 to 0.91  ``ing_data[63:0]``, ingress control, ``ing_data[127:64]``
========== ============= ====================================================

Chunk data bits are assigned to a side by tracing each SRAM's read data
forward through up to three flip-flops to the ``cl_data`` ports. Bits that
neither SRAM reaches stand with the chunk control.

4. Partition power grid
=======================

The partition grid has M1 and M2 rails on every row boundary and M5 straps,
which are also the partition's supply pins. The top lands its M6 straps on
them. The SRAM supply bars (M4) are reached from the same M5 straps, which run
on over the macros.

The following table gives the grid.

====== ============= ============== ============ ==============================
Layer  Width (um)    Pitch (um)     Direction    Connects to
====== ============= ============== ============ ==============================
M1     0.018         0.54           horizontal   cell rails, M2
M2     0.018         0.54           horizontal   M1, M5
M5     0.120         5.40, pair     vertical     M2, SRAM M4 bars, top M6
====== ============= ============== ============ ==============================

A strap pair is VDD and VSS 0.192 um apart. Each SRAM is 8.36 um wide, so at
least one pair crosses it. Signals route on M2 to M5.

5. Top outline and partitions
=============================

The four partitions stand side by side at the south core edge, placed R0 and
numbered west to east, with 10 um channels between them. The core width is
four partition widths and three channels. The die adds margins of 6.048 um
(east and west) and 6.210 um (north and south) and is twice as wide as it is
tall.

The following table derives the top's outline.

=================================== ==================
Figure                              Value
=================================== ==================
Partition width                     125.118 um
Core width, 4 x 125.118 + 3 x 10    530.472 um
Die                                 542.568 x 271.350 um
Core                                530.472 x 258.930 um
Partition height                    65.880 um
Region north of the partitions      193.050 um
=================================== ==================

The partitions are placed at x = 6.048, 141.156, 276.264 and 411.372 um and
y = 6.210 um. Their ingress pins meet the tile's ingress pins 6.2 um below
them. The channels hold no rows and carry the clock, supplies and routing.

6. Top SRAMs and keep-outs
==========================

Each partition has its own column of the top directly north of it. A 20 um
band above the partition holds its chunk capture and header write staging.
Next come its descriptor SRAM (west) and count bank (east), and then its two
header SRAMs. Every SRAM stands 14 um in from its column's edge, so the outer
ones clear the core edge by the distance that keeps their rows tapped. Every
pin edge faces the middle of its column. The free-segment bitmap stands in
the middle of the die, level with the count banks, between columns 1 and 2.

The following table gives the SRAM positions for column ``p`` (``x_p`` is the
partition's west edge).

=============================== ========= ============= ====================
Macro                           Orient.   x (um)        y (um)
=============================== ========= ============= ====================
Descriptors, ``u_qmgr<p>``      MY        x_p + 14      92.340
Counts, bank ``p``              R0        x_p + 102.8   92.340
Header, ``g_bank[0]``           MY        x_p + 14      137.970
Header, ``g_bank[1]``           R0        x_p + 94.4    137.970
Bitmap, ``u_segalloc``          R0        267.089       95.040
=============================== ========= ============= ====================

The header SRAMs end 43 um below the north core edge, which leaves a band
along the north edge for the memory write merge. Rows are cut back 10 um
from every macro side and 1.08 um above and below, which empties the
partition channels. Each SRAM pin edge also gets a 10 um hard placement
blockage. The gaps between neighbouring columns' SRAMs (38 um less
the cut rows) carry soft placement blockages, so that the placer does not fill
them and routing does not overflow at their mouths.

The clock generator is not fenced. Its three clock gates were placed within
60 um of the clock pin, directly north of the partitions. The header output
pipelines, scheduler lanes and register block are placed freely too (a fence
along the east edge made global placement diverge).

The header slices (``g_hdr_slice``) are placed freely as well. A step that
moved them next to their pins after global placement (runs U and U3,
``runs/top_full_pass.rst``) made the paths through them worse: the
slice's valid gate and its take enable, which comes from the header unit in
the west column and fans out to every skid register, then crossed the die.

7. Top pins
===========

Each ingress pin of the tile stands directly under the partition pin that it
feeds. The other pins are spread evenly over their ranges in bit order, on M5
on the north and south edges and on M4 on the east and west edges. No pin
stands beside a partition on the east edge, so that no route to it runs down
the partition's side.

The scan ports of each partition's six chains stand close to the
partition, because its chains start and end in the middle of its north edge
and the functional mode gives these ports 0.5 ns outside. From the west edge
the wires to the eastern partitions took the rest of the cycle (run W:
-134 ps at ``scan_out[15]``). The first partition's ports stand on the west
edge and the last one's on the east edge, in the 10 um just north of the
partitions, and those of the middle two on the south edge at the west side
of the channel east of each partition, reached down the channel.

The following table gives the tile's pin groups.

========== ================================== =================================
Edge       Range                              Pins
========== ================================== =================================
South      under each partition               ``ing<p>_*``
South      middle of channel 1 to 2           ``clk_core``
North      middle 200 um                      ``mw_*``
North      102 to 122 um east of the middle   ``rel_*``
East       north of the partitions, south     ``sch_*``
           part
East       north end, three M4 tracks apart,  ``hdr<p>_*``
           port 0 northmost
South      west side of channels 1 to 2 and   ``scan_*[9:5]``, ``scan_*[14:10]``
           2 to 3
East       1 to 7 um north of the partitions  ``scan_*[19:15]``
West       1 to 7 um north of the partitions  ``scan_*[4:0]``
West       north of those to the core's top   ``reg_*``, ``clk_reg``, resets,
                                              ``test_mode``, ``scan_en``,
                                              ``scan_*[45:20]``
========== ================================== =================================

8. Top power grid
=================

The top grid has M1 and M2 rails, M5 and M6 straps, and M7 straps, which are
the tile's supply pins. A macro grid lays M6 straps across each partition
and drops onto the partition's M5 pins. Another lays M5 straps across each
SRAM's M4 supply bars and joins them to the core M6 straps.

The following table gives the grid.

====== ============= ============== ============ ==============================
Layer  Width (um)    Pitch (um)     Direction    Connects to
====== ============= ============== ============ ==============================
M1     0.018         0.54           horizontal   cell rails, M2
M2     0.018         0.54           horizontal   M1, M5
M5     0.120         5.40, pair     vertical     M2, M6
M5     0.120         1.35, pair     vertical     SRAM M4 bars, M6
M6     0.288         5.40, pair     horizontal   M5, M7
M6     0.288         1.35, pair     horizontal   partition M5 pins, M7
M7     0.544         5.40, pair     vertical     M6, supply pins
====== ============= ============== ============ ==============================

The second M5 row is the macro grid over the SRAMs and the second M6 row the
one over the partitions. The core straps stop at each SRAM's halo. pdngen's default
via arrays between M6 and M7 stand 34 nm apart, and the design rules want
45 nm, so those connections use a cut pitch of 78 nm. Signals route on M2 to
M7.

9. Static IR drop budget
========================

The specification's 2% drop is shared, 1.0% in the partition and 1.0% in the
top (7 mV at the typical 0.70 V), because the drops of the two levels add.
The wire resistances below are the platform's extraction values (M1 70, M2 46,
M5 19.3, M6 11.9, M7 12.5 ohm/um at minimum width, one via cut 8 to 17 ohm).
The partition is taken at 15 mW, of which its two SRAMs take 4 mW, so the
standard cells draw 15.7 mA over the 8,108 um2 core (1.9 uA/um2).

The following table estimates the partition's share.

=================================== ============== ===============
Path                                Estimate       Basis
=================================== ============== ===============
M1 and M2 rail between straps       0.1 mV         1.0 uA/um, 28 ohm/um, 5.4 um
Via stack M2 to M5                  0.3 mV         5 uA a stack, 46 ohm
M5 strap between M6 crossings       0.15 mV        10 uA/um, 3.9 ohm/um, 5.4 um
SRAM bars to M5                     0.8 mV         2.9 mA, about 40 cuts
Partition total                     about 1.4 mV   0.2% of 0.70 V
=================================== ============== ===============

The top carries the current of all four partitions and 17 SRAMs. The
estimate made for the first grid (about 4 mV, 0.55%) did not hold. The drop
solver feeds each macro's current in along the row through its centre, so
the drop is set by the few cuts next to that row. On run W's layout, at the
workload's power (a descriptor SRAM 7.5 mW, a partition 26.5 mW), one M5
strap pair crossed each descriptor SRAM and carried its 11 mA up through
three M6 crossings, and sign-off read 16.7 mV (2.38%) on VDD. With the grid
in the table, the same solver on the placed macros of run W read the
following drops (macro currents alone, the cells' current left out, all M7
straps as sources as at sign-off).

========================================= ============ ============
Grid                                      Worst macro  Drop (mV)
========================================= ============ ============
Run W's grid                              descriptor   17.1
Core M5 2.70, M6 5.40, partition M6 2.70  partition    7.1
Same, M7 5.40                             partition    5.8
Same, partition M6 1.35                   SRAM         5.5
Table above (SRAM M5 straps 1.35)         bitmap SRAM  3.8
========================================= ============ ============

The last row is about 0.54% of 0.70 V. The signed-off drop comes from the
extracted layout and the workload's power of each run.

10. Placement density
=====================

Global placement spreads the cells to the fill of the free rows plus ten
points, which leaves room for the repair buffers without packing the middle
of a level. The free area is the core less the macros and the placement
blockages.

The following table gives the target of each level at its latest placement.

========== ================ ===============
Level      Free area fill   Target density
========== ================ ===============
tm_port    55.9%            0.66
tm_top     16.7%            0.27
========== ================ ===============

11. Layout pictures
===================

The layout pictures of the two placed levels colour each standard cell by its
unit. Macros are grey outlines, signal pins white, and cells of no unit (port
and repair buffers, taps) dark grey. The top picture shows the placed
partition in each of its four copies.

The following table gives the colours.

============ ========================== ===========================
Colour       Partition                  Top
============ ========================== ===========================
Red          ``port_ingress``           ``tm_merge``
Orange       ``port_realign``           ``tm_hdrstore``
Yellow       ``port_pack``              ``tm_refcnt``
Green        ``port_drain``             ``tm_qmgr``
Blue         ``port_desc``              ``tm_hdrout``
Purple                                  ``tm_schedif``
Pink                                    ``tm_segalloc``
Cyan                                    ``tm_release``
Khaki                                   ``tm_regs``
White                                   ``tm_clkgen``, ``tm_rstgen``
============ ========================== ===========================
