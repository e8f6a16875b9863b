.. ---------------------------------------------------------------------------
.. port_sram_tracks.rst : packing SRAM pins between the M4 tracks
.. ---------------------------------------------------------------------------

=======================================
Packing SRAM pins between the M4 tracks
=======================================

1. Run
======

The partition of run G (scan ports at zero budget in the flow SDC) was taken
through the clock tree and global routing without trouble (overflow 0) and
then into detailed routing with eight threads.

2. Result
=========

Detailed routing did not converge. After the first pass the count fell from
14,184 to 1,856 by the third pass and then by about 20 a pass::

  [INFO DRT-0199]   Number of violations = 14184.
  [INFO DRT-0199]   Number of violations = 4193.
  [INFO DRT-0199]   Number of violations = 3135.
  [INFO DRT-0199]   Number of violations = 1856.
  ...
  [INFO DRT-0199]   Number of violations = 1682.

Every violation of the report after pass 10 lay within 5 um of the pin edge
of one of the two packing SRAMs, on M4, V4 and M5, between the SRAMs'
read-data and address nets (end-of-line keep-out 811, metal spacing 237,
short 204, rectangle only 160)::

  violation type: Metal Spacing
        srcs: net:read_data\[104\] net:VDD
        bbox = (116.8060, 22.0560) - (116.8070, 22.0800) on Layer M4

3. Cause and fix
================

The SRAM pins are 24 nm squares on M4 at a pitch of 0.144 um, one in every
third M4 track. The macro stage stood the SRAMs on the row grid (y = 16.200
um), which puts every pin centre exactly half an M4 pitch off the tracks
(tracks at 0.012 um plus multiples of 0.048 um). No pin could then be
reached on a track in M4, and the router dropped onto each pin from M5 beside
its neighbours. The macro stage now moves every macro by less than one pitch
(``snap_to_tracks``) so that its M4 pins lie on M4 tracks and its M5 pins on
M5 tracks. Both SRAMs of the partition moved down by 24 nm. The same rule
places the top's SRAMs and the four partition copies.

The following table compares the two placements.

=============================== ============== ==============
Figure                          row grid       on the tracks
=============================== ============== ==============
SRAM origin y (um)              16.200         16.176
Pin centre off the M4 track     24 nm          0
Violations after 2 passes       3,135          2,283 (run H)
=============================== ============== ==============

The run was stopped after pass 11, so it gave no routed database. Run H
cleared every violation at the SRAMs, and its remaining ones are those of the
next record (the width of the partition's pins).
