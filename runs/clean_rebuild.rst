.. ---------------------------------------------------------------------------
.. clean_rebuild.rst : make signoff from a clean checkout
.. ---------------------------------------------------------------------------

================================
Rebuild from a clean checkout
================================

1. Run
======

``make signoff`` was started in a fresh clone of commit ``2a1e2ed`` with an
empty build folder, at the thread counts that the Makefile pins. Its
partition is run K2 and its top run X4. The run was stopped after the top's
detailed routing, because the six ECO rounds that follow take about ten more
hours, longer than the session had left.

2. Partition
============

Run K2 is run K byte for byte: synthesis netlist (apart from the source
paths in its attributes), every stage database from floorplan to the final
one, the final netlist, the LEF and the Liberty views of all three corners.
The GDS differs only in the creation dates of its library and structures,
and the SPEF only in its date line.

3. Top
======

The top's synthesis netlist (apart from source paths) and its databases from
floorplan to scan stitching are run X3's byte for byte. Global placement is
the first stage that times the design, and from there run X4 differs, as
expected, for two reasons. Run X3 was built against run J's views and run X4
against run K's, whose ingress inputs carry 550 ps instead of 450 ps
(``port_signoff.rst``, section 9). The flow constraints have also given the
scan ports their functional budgets of 500 ps since run X3E
(``top_eco_stage.rst``, section 16).

To tell these causes from a flow that does not repeat itself, global
placement was run once more by its own command line, on run X4's scan
database with run J's views and the flow constraints of commit ``469181d``
from which run X3 was built, at 8 threads. Its database is run X3's
``3_1_gpl.odb`` byte for byte. On this machine the top's flow therefore
repeats itself through global placement, and run X4 differs from run X3
through its inputs.

Detailed placement, run on from there with the same inputs, gave run X3's
``3_2_place.odb`` byte for byte. The clock tree stage did not: its own log
matches run X3's line for line, and the first difference lies in the
mirroring step (``optimize_mirroring``) at the end of its FF hold session,
whose hold repair printed the same lines::

  run X3   [INFO DPL-0022] HPWL after           1517759.1 u
  again    [INFO DPL-0022] HPWL after           1517758.8 u

The SS session that follows mirrored 47,831 instances in run X3 and 47,827
here. This is the first stage that does not repeat itself with unchanged
inputs, and it is consistent with the earlier rebuild, which first differed
in a hold session (``top_eco_stage.rst``, section 11). The machine was
loaded by two other runs at the time, and whether the mirroring step
depends on thread timing was not checked. The check was stopped after the
clock tree stage.

The following table compares the stage figures. Setup is read with
placement estimates at global routing, after the stage's repair sessions.

=============================== ============== ==============
Figure                          Run X3         Run X4
=============================== ============== ==============
functional setup, SS (ps)       -8.3           -26.4
all paths, SS (ps)              -544.1         -490.0
hold, SS (ps)                   +5.4           +5.0
functional setup, FF (ps)       +164.3         +119.4
hold, FF (ps)                   -0.9           -1.0
global routing overflow         0              0
violations after routing pass   32,194         29,188
1, 2, 3                         4,036          3,236
                                2,056          1,568
violations at the end           0, pass 8      0, pass 8
detailed routing (min)          38.6           43.4
router peak memory (GB)         34.0           33.4
=============================== ============== ==============

Run X4's routing shared the machine with another run's global routing, so
its time is not comparable. The antenna check after routing found no
violation.

4. Not run
==========

The ECO rounds, the final stage, sign-off and the project checks were not
run on run X4. Whether the six ECO rounds, whose settings were found on run
X3's layout, close a layout built against run K's views is therefore not
known.
