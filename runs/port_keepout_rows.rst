.. ---------------------------------------------------------------------------
.. port_keepout_rows.rst : SRAM keep-outs as cut rows
.. ---------------------------------------------------------------------------

============================
SRAM keep-outs as cut rows
============================

1. Run
======

The scratch partition was taken through detailed placement with the 10 um
keep-out on each SRAM pin edge drawn as a hard placement blockage.

2. Result
=========

The placement check failed on the end caps that the tap stage had put into
the blocked strips::

  [WARNING DPL-0004] Placed in rows check failed (250).
   PHY_EDGE_ROW_100_2_Left_62
  [ERROR DPL-0033] detailed placement checks failed.

3. Cause and fix
================

A placement blockage leaves the rows in place, so ``tapcell`` put end caps
and taps under it, and the legaliser then counts them as placed outside a
row. The keep-out is now made by cutting the rows 10 um back from each macro
side (``cut_rows``). The SRAMs stand flush with the west and east core edges,
so the cut removes rows on their pin edges only, and no row shorter than
14 um is left beside them.

The following table gives the placement check before and after the change.

================================ ============= ===============
Check                            blockage      cut rows
================================ ============= ===============
Fixed cells outside rows         250           0
``check_placement``              failed        passed
================================ ============= ===============
