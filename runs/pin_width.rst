.. ---------------------------------------------------------------------------
.. pin_width.rst : block pins two wires wide on M4 and M5
.. ---------------------------------------------------------------------------

======================================
Block pins two wires wide on M4 and M5
======================================

1. Run
======

Run H took the partition with its SRAM pins on the tracks through the clock
tree and global routing (overflow 0, functional WNS -0.6 ps, hold +3.2 ps)
into detailed routing with eight threads.

2. Result
=========

The SRAM edges were clean, but 939 violations of the rectangle-only rule on
M5 stayed after the second pass, with 2,283 in all::

  [INFO DRT-0199]   Number of violations = 2283.
  Viol/Layer          M1     M2     M3     V3     M4     V4     M5
  Rect Only            0      0      0      0      0      0    939

3. Cause and fix
================

The pin stage drew every block pin 0.048 um wide, two M5 or M4 wires. The
technology allows only the widths 0.024, 0.120, 0.216 um and up on M4 and M5,
and only rectangles. A 0.024 um wire that ends on a 0.048 um pin makes a
shape that is no rectangle, so each of the partition's 600 north and south
pins gave one or two violations. The pins are now one wire wide (0.024 um by
0.384 um), at both levels, so that a wire joins a pin end to end. The same
width serves the top's own pins and the partition's pins in its abstract.

The run was stopped after pass 2, and the partition was placed again from the
pin stage (run I).
