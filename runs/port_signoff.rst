.. ---------------------------------------------------------------------------
.. port_signoff.rst : sign-off runs of the routed partition
.. ---------------------------------------------------------------------------

=======================================
Sign-off runs of the routed partition
=======================================

1. Runs
=======

``signoff run signoff/tm_port.toml`` was run twice on the layout of flow run
I (RTL of the partition unchanged since commit ``2e61f96``). The first run
(commit ``3b3c260``) failed five checks. The second (commit ``37e2d9c``, with
``--record``, whose figures stand in ``runs/signoff.csv``) followed the
constant-output listing of the descriptor's link field and the testbench's
new flush and close-list stimulus.

2. Verdicts
===========

The following table gives each check that did not pass in the first run.

=========== ================================ ================================
Check       First run                        Second run
=========== ================================ ================================
structure   fail, link field not listed      pass
mutants     fail, 24 of 30 over all logic    pass, 29 of 30 and 18 of 20
electrical  fail, 30 scan-enable pins slew   open (listed), unchanged
slack       fail, -2.3 ps                    open (listed), unchanged
record      error, no recorded run           written, 23 figures
=========== ================================ ================================

The verdict lines of the second run::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 24 s
  PASS  grid         7 of 7 items passed, 28 s
  PASS  size         2 of 2 items passed, 53 s
  PASS  structure    7 of 7 items passed, 55 s
  PASS  design       14 of 14 items passed, 86 s
  PASS  crossings    2 of 2 items passed, 131 s
  PASS  lvs          7 of 7 items passed, 155 s
  PASS  equiv        6 of 6 items passed, 255 s
  PASS  parasitics   3 of 3 items passed, 276 s
  OPEN  electrical   7 of 13 items passed, 277 s
  OPEN  slack        35 of 36 items passed, 278 s
  PASS  corners      11 of 11 items passed, 278 s
  PASS  routing      5 of 5 items passed, 446 s
  PASS  macros       7 of 7 items passed, 446 s
  PASS  bench        4 of 4 items passed, 756 s
  PASS  gatesim      2 of 2 items passed, 843 s
  PASS  power        3 of 3 items passed, 987 s
  PASS  ir           2 of 2 items passed, 1071 s
  PASS  coverage     3 of 3 items passed, 1071 s
  PASS  exceptions   3 of 3 items passed, 1093 s
  PASS  constrained  19 of 19 items passed, 1094 s
  PASS  clocks       10 of 10 items passed, 1096 s
  PASS  sdc          20 of 20 items passed, 1098 s
  PASS  rtl          6 of 6 items passed, 1193 s
  PASS  drc          3 of 3 items passed, 1472 s
  PASS  mutants      2 of 2 items passed, 1534 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       23 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN tm_port (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, a

3. Open items
=============

The slew misses come from wire resistance on two scan-enable nets of 87
and 60 loads on M2 (``port_eco.rst``), and the flow's constraints now limit
fanout to 24 for the next run. The setup miss of 2.3 ps is the path from
``rst_n`` to ``ing_ready``, which the partition's 300 ps budget for
``rst_n`` leaves tight. Neither has been run again yet.

4. Own checks on the routed partition
=====================================

On sign-off's netlist of the routed partition (``layout/final.v`` of the
second run), the project's scan shift simulation passed: five chains of 931,
931, 931, 931 and 928 flip-flops shift a pattern through all 4,652 scan
flip-flops in 4,780 cycles (four chains invert, as ``SDFHx1`` has only
``QN``). The SLVT share is 30 of 28,802 cells (0.1%). The flat timing and
clock reports need the top's routed netlist and were not run.

5. Run J
========

Flow run J built the partition again from commit ``7e8d16d``, with a fanout
limit of 24 in the flow constraints and the clocks propagated after the
tree. Its sign-off run (commit ``19f9599`` with the two partition rows taken
off the pending list, ``--record``) passed every check that applies::

  SIGNOFF PASS tm_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup slack +9.8 ps and hold slack +2.7 ps over both modes and
all corners, worst slew 287 ps, clock latency 204 ps, clock skew 14 ps,
clock slew 27 ps, IR drop 0.34%, power 26.5 mW at typical, mutants 28 of 30
and 18 of 20, 25,748 logic cells, cell area 3,898 um2. They stand in
``runs/signoff.csv``.

6. Run J rebuilt
================

Commit ``c3463dd`` gave the global placement script a hook for a level's
own step (the top moves its header slices there) and gave the global
routing script back the text that routed run J, which changed the content
stamps of the partition's stages from global placement on. The partition
was rebuilt from its scan database in a fresh clone at 8 threads. Every
database from global placement to detailed routing, the final DEF and
netlist, the LEF and the three Liberty views came out byte for byte equal
to run J's; the SPEF and the GDS differ only in their date stamps. The
sign-off run on that commit (6 jobs) gave::

  SIGNOFF PASS tm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with the same figures as run J (setup +9.8 ps, hold +2.7 ps).

7. Run J rebuilt from its placement
===================================

The clock tree and global routing scripts gained the top's hold sessions
(commit 9b48e95; the partition does not set ``HOLD_CORNERS`` and runs the
same commands as before), which changed the content stamps of the
partition's stages from its clock tree on. The partition was rebuilt from
its detailed placement in a fresh clone at 8 threads. The database after
the tree, the final DEF and netlist, the LEF and the three Liberty views
came out byte for byte equal to run J's. The databases after global
routing, detailed routing and the final stage differ in their bytes; the
files that the top and sign-off read from them (DEF, netlist, views) do
not. No sign-off run was made on this rebuild.

8. Run J rebuilt from synthesis
===============================

The machine's build folder was lost, and the partition was built again
from synthesis with ``make tm_port-gds tm_port-views`` on commit df9d1d6 at
8 threads, in 43 minutes from the start of synthesis to the last view. The
sign-off run on the rebuilt files (6 jobs, 12 minutes) gave::

  SIGNOFF PASS tm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its ``record`` check held all 25 figures within 2% of ``runs/signoff.csv``,
and setup (+9.8 ps) and hold (+2.7 ps) are run J's.

The global routing script then gained the top's functional setup repair
(commit c14576f; the partition takes the same branch as before), and the
partition was rebuilt from global routing to its views. The top's stage
stamps, which hash the views' content, came out unchanged, so the LEF and
the three Liberty views are byte for byte those of the run above.

9. Run K: the ingress inputs at 550 ps
======================================

Flat timing of the routed tile (run X3E with run J) missed setup in func
at SS by 18.4 ps on 61 endpoints of port 3's ingress unit from
``ing3_sop``. The top's input buffer and route took about 88 ps to the
partition's pin, and port 3's ingress registers see the clock up to 68 ps
before the tile's mean arrival, from which the tile's budgets count
(``top_eco_stage.rst``, section 16). On the worst path the partition's
own cells were weak ones left by a 450 ps budget with 59 ps to spare:
an ``AND2x2`` with a 91 ps edge into 13 fF, a ``NOR2x1`` of 66 ps and a
``BUFx2`` and a ``BUFx3`` of 50 to 56 ps each.

Commit ``027d9bb`` gives the ingress inputs 550 ps in the partition's
sign-off constraints and ``signoff/tm_port.toml``, and 560 ps with a
minimum of -10 ps in its flow constraints (Tubingen-TM constraints,
section 4); ``ing_ready`` keeps 450 ps. Flow run K built the partition
from synthesis with ``make tm_port-gds tm_port-views``, in a separate
checkout whose partition files are those of that commit, at 8 threads in
22.8 minutes to the last view. Its final stage read setup +8.8 ps and
hold +1.3 ps (run J: +9.8 and +2.9), and the router ended with 0
violations and no antenna fault. The LEF came out byte for byte run J's,
so the top's routed layout stands as it is. Its sign-off run (4 jobs,
12 minutes, without ``--record``) gave::

  SIGNOFF PASS tm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +16.4 ps (from ``rst_n``) and hold +1.7 ps at FF (a scan path
inside the ingress unit), clock latency 203.7 ps, skew 13.6 ps, clock
slew 26.4 ps, IR drop 0.34% and cell area 3,907.6 um2 (run J: 3,898).
Its ``record`` check held its figures within the limits of
``runs/signoff.csv``, which keeps run J's figures.

The project's flat timing on run X3E's sign-off files with run K's
(``make checks-flat-timing CHECKS_MODES=func``) read::

  func  SS  setup -15.7 ps (TNS -0.15 ns)  hold +14.8 ps
  func  FF  setup +165.2 ps                hold +1.7 ps

The ingress endpoints no longer miss (run J: 63 endpoints, down to
-18.4 ps). All 19 endpoints below zero start at ``hdr1_ready``, a path of
the top alone, which the seventh ECO round takes on
(``top_eco_stage.rst``, section 18).
