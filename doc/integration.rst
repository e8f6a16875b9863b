.. ---------------------------------------------------------------------------
.. integration.rst : notes for chip integration
.. ---------------------------------------------------------------------------

=====================================
Tubingen-TM integration notes
=====================================

1. Clocks
=========

The tile takes ``clk_core`` (1.0 GHz) on its south edge and ``clk_reg``
(100 MHz) on its west edge, and divides ``clk_half`` and ``clk_qtr`` from
``clk_core`` itself. The neighbours that work on the divided clocks are
built to the same chip latency as the tile: the insertion delay from the
tile's clock port to its registers is at most 590 ps for ``clk_core`` and
700 ps for the divided clocks, and the port budgets of the interface
specification count from the mean clock arrival at the port registers.

A neighbour that runs on ``clk_core`` learns the divided-clock phase from the
phase outputs. ``mw_phase`` and ``rel_phase`` toggle at every ``clk_half``
edge and ``sch_phase`` at every ``clk_qtr`` edge. Each toggle reaches the
tile's pin, plus 450 ps of chip wiring, within one ``clk_core`` period of the
launching edge, so the neighbour sees it exactly one ``clk_core`` edge later.

2. Resets
=========

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low, and
synchronised inside the tile. The scheduler and the memory read engine must
be reset together with ``rst_core_n``. The tile cannot tell a stale release
from a valid one, and after a core reset every segment is free again, so a
release or a dequeue that refers to traffic from before the reset would
corrupt the new traffic if it were counted as valid. Such requests that
still arrive are dropped and counted only when the counts they meet are
zero, and a stale release of a segment handed out since the reset frees it
while it is in use.

After the core reset is released, an initialisation of 136 cycles runs and
``STATUS`` bit 0 then reads one. Ingress ``ready`` first rises about 540
cycles after the release, once the segment supplies of the partitions are
filled.

3. Read engine
==============

The memory read engine reads each payload from the pointer that comes with
its header (``segment``, ``offset``, ``length``, and ``next_segment`` when
the payload crosses) and then sends one release for every segment that the
payload occupies. A header without payload (a 64-byte packet or a runt) needs
no release. Releases may be sent in any order and on either lane.

4. Scan
=======

The tile has 50 scan chains on ``scan_in[49:0]`` and ``scan_out[49:0]``,
shifted at 100 MHz with ``test_mode`` and ``scan_en`` high. The scan outputs
are held low while ``test_mode`` is low.

Chains 0 to 23 run through the partitions, six each from the west
partition on, and their ports stand beside those partitions: chains 0 to 5
on the west edge and 18 to 23 on the east edge just north of the
partitions, chains 6 to 17 on the south edge in the channels east of the
second and third partitions. The top's own chains 24 to 49, and
``scan_en`` and ``test_mode``, are on the west edge.

5. Hand-off views
=================

``make signoff`` writes the tile's views from its final database. The LEF
and the Liberty views are written like the partition's, one corner in a
session of its own, from the top's flow constraints without a driving cell,
with parasitics extracted from the routed wires. The views are listed below.

=============== ============================================ ===================
View            File under ``build/tm_top/``                 Target
=============== ============================================ ===================
GDS             ``final/6_final.gds``                        ``make tm_top-gds``
netlist         ``final/6_final.v``                          ``make tm_top-gds``
SPEF            ``final/6_final.spef``                       ``make tm_top-gds``
LEF             ``views/tm_top.lef``                         ``make tm_top-views``
Liberty         ``views/tm_top_SS.lib``, ``_TT``, ``_FF``    ``make tm_top-views``
SDC             ``constraints/tm_top_func.sdc`` (repository) none
=============== ============================================ ===================

The Liberty views time the tile's ports against its clock ports with the
clock tree as built, so a chip-level timer reads the tile's own insertion
delay from them.
