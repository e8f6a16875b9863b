.. ---------------------------------------------------------------------------
.. present_top.rst : the tile of the present RTL from an empty build folder
.. ---------------------------------------------------------------------------

======================================================
The tile of the present RTL from an empty build folder
======================================================

1. Runs L5 and Z6
=================

Runs L5 (the partition) and Z6 (the top) are ``make`` from an empty build
folder on this machine, on the RTL of commit ``caa8368`` (24-entry payload
FIFO, six scan chains a partition, 50 in the tile), at the Makefile's
thread counts. Every stage up to the top's detailed routing ran on the
content of commit ``f917de6``, which commit ``c763458`` keeps for them;
the top's ECO rounds read the scripts of commit ``c763458``, whose stamps
make takes when it reaches them.

Run L5 took about 65 minutes from synthesis to its views, beside the top's
synthesis. Its sign-off
(``--record``, commit ``6c702d2``, 4 jobs, about 30 minutes) gave
``SIGNOFF PASS``, 27 checks, and wrote the same 32 figures to
``runs/signoff.csv`` as run L4's sign-off, to the last digit: setup
+0.19 ps (output ``ing_ready``), hold +3.17 ps, 24,696 timed endpoints,
mutants 29 of 30 and 18 of 20. The partition's flow therefore repeats
itself from synthesis to sign-off. The project's scan shift check on its
sign-off netlist passed: six chains of 954 to 959 flip-flops hold all
5,749 scan flip-flops, and each shifts (5,877 shift cycles).

2. The sign-off view of an ECO round
====================================

Run Z4's sign-off failed on setup (-30.4 ps) and hold (to -15.9 ps) at
endpoints that every repair session had read as met, because the
sessions time the top with its flow constraints and the closing round
named run Z2's endpoints (``mended_rtl.rst``, section 11). Commit
``6c702d2`` adds a session that times a round's database as sign-off
does (``flow/scripts/eco_plan.tcl``): each mode's sign-off constraints at
SS, TT and FF in a session of its own, the clock gates' enables set to
don't care as the project's flat checks set them, the extracted wires over
placement estimates, and the constraints read again once the wires are in.
The round's setup, hold pin and (in the settling round) clock gate
sessions then work on the endpoints it finds (Makefile, the repair and
settling rounds).

A trial on run L5's routed partition, outside the chain, with targets of
20 ps for setup and 8 ps for hold so that the round would act (the
chain's are 5 ps):

=================== ===================================================================
Step                Outcome
=================== ===================================================================
plan on the input   setup +0.2 ps at ``ing_ready`` and +13.9 ps inside, 15 endpoints under
                    20 ps; hold at FF +3.2 ps, 137 endpoints under 8 ps, both modes; the
                    sign-off figures of runs L4 and L5; 2.1 minutes for six sessions,
                    three at a time at 2 threads
setup session       the 15 endpoints derated by 5.0 to 15.0 ps (the flow constraints read
                    the ingress paths 10 ps tighter than sign-off); 60 cells added, 6
                    resized, 104 nets to route
plan again          setup +23.2 ps, 0 under 20 ps; hold at FF 141 under 8 ps
hold pin session    stopped on a name clash in the script, mended
=================== ===================================================================

The plan's twelve figures on the input (setup and hold, both modes, SS, TT
and FF) are run L5's sign-off figures to the tenth of a picosecond: setup
+0.2, +48.9 and +75.7 ps in func at SS, TT and FF, hold +14.7, +10.0 and
+3.2 ps in both modes.

A second trial took the plan on the input and the hold pin session alone:
135 BUFx2 ahead of 137 pins (one each; each added 13.7 to 15.5 ps of hold
slack in the session at FF, and two pins at 8.0 ps needed none), 270 nets
routed in 23.6 minutes at 6 threads with 0 violations. The plan on its
routed result read hold +7.8 ps at FF, +12.6 ps at TT and +14.6 ps at SS
(from +3.2, +10.0 and +14.7 ps), and setup unchanged at +0.2 ps. A third
trial with both targets at -100 ps found no endpoint, changed nothing and
left its output equal to its input byte for byte, without routing.

3. Run Z6 up to detailed routing
================================

Run Z6's stages on this machine, at 8 threads up to global routing and 14
for detailed routing, started when run L5's views were written:

=============== ====================================================================
Stage           Outcome
=============== ====================================================================
synthesis       beside run L5, done before it
floorplan to    6 minutes to the macros, 16 to scan stitching; die 589.2 x 294.6 um
scan stitching
global place    42 minutes
clock tree      30 minutes; FF hold session on 6,844 endpoints from -68.2 to +4.3 ps
                with 10,910 buffers (run Z4: 8,692), SS session +3.6 to +5.0 ps
global route    no overflow; setup repair (functional paths) from -136.5 ps on 1,023
                endpoints to -37.5 ps on 167 (run Y: -13.8 ps), worst into
                ``hdr0_data[63]``'s register; FF hold session on 1,909 endpoints from
                -54.9 to -2.2 ps with 1,634 buffers (run Z4: -21.3 to +4.7 ps with
                899), SS session +12.3 ps
=============== ====================================================================

The larger die (the partition is 11 um wider and 5.6 um taller) gives
longer wires between the partitions and the top's units, which the
setup figures after global routing show; the ECO rounds repair setup on
the routed top.

Run Z6 was lost with its machine during detailed routing, with its
build folder; none of its later stages ran.

4. Runs L6 and Z7
=================

Runs L6 (the partition) and Z7 (the top) are ``make`` from an empty build
folder on a new machine of the same kind, on commit ``5e2109f``: the
content of commit ``c763458`` with the top's global placement, detailed
placement, clock tree and global routing at 14 threads in place of 8,
since they run alone once the partition's views are written. Run Z6 had
taken 2 hours 40 minutes from the top's floorplan to the start of its
detailed routing at 8 threads, and its repair round after detailed
routing was expected to take over two hours, so that the chain from an
empty build folder to both sign-offs does not fit in one working day of
this machine. The partition runs at the Makefile's 8 threads, as run L5.

Run L6 took 80 minutes from synthesis to its views, beside the top's
synthesis (3 minutes). Its detailed routing took 55 minutes at 8
threads: 12,698 violations after the first pass, 10 after the seventh
(M5 spacing between ten north-edge pins and the ends of the VSS straps
that stop 0.133 um short of them, each pin 0.024 um beside a strap), the
same 10 through four more passes, and 0 after the last (the eleventh
iteration, a stubborn-tiles pass). Its final stage read setup +0.2 ps and
hold +2.4 ps, as run L5's. Its sign-off (``--record``, commit
``7cda53a``, 6 jobs, 27 minutes, beside the top's floorplan and global
placement) gave ``SIGNOFF PASS``, 27 checks, and its 32 figures left
``runs/signoff.csv`` unchanged: they equal run L5's to the last digit
(setup +0.19 ps, hold +3.17 ps, wire length 189,717 um, cell area
4,780.5 um2).

The ten pins beside the straps are a weakness of the partition's pin
placement (``flow/tm_port/macros.tcl`` spreads the pins over the 0.048 um
grid without regard to the M5 straps): 66 of its 750 M5 pins lie within
0.072 um of a strap pair. The router cleared them here only in its last
pass.

Run Z7's stages on this machine, started when run L6's views were
written (21:48):

=============== ====================================================================
Stage           Outcome
=============== ====================================================================
synthesis       3 minutes, beside run L6
floorplan to    16 minutes; die 589.2 x 294.6 um, 50 chains stitched (chain 49 of
scan stitching  931 flip-flops)
global place    60 minutes at 14 threads (run Z6: 42 at 8, on another machine)
detailed place  15 minutes
clock tree      37 minutes; FF hold session on 6,844 endpoints from -68.2 to +4.3 ps
                with 10,910 buffers, SS session +3.6 to +5.0 ps with 4: run Z6's
                figures
global route    50 minutes; no overflow, usage 17.9%; setup repair (functional
                paths) from -134.2 ps on 1,001 endpoints to -37.1 ps on 166, worst
                into ``hdr0_next_segment[6]``'s register; FF hold session on 1,526
                endpoints from -51.5 to -3.7 ps with 1,298 buffers, SS session +9.7
                ps; its report reads functional setup -35.7 ps at SS
detailed route  started at 00:46 at 14 threads; 14,143 violations at 80% of the
                first pass at 01:29, peak memory 31 GB
=============== ====================================================================

Run Z7 repeats run Z6 up to the clock tree in every figure that both
records give, although its global placement, detailed placement and
clock tree ran at 14 threads and run Z6's at 8. Its global routing does
not: 1,001 setup endpoints against 1,023, and 1,526 FF hold endpoints
with 1,298 buffers against 1,909 with 1,634; the setup repair ended at
-37.1 ps against -37.5 ps. This machine ran slower than run Z6's (global placement 60
minutes at 14 threads against 42 at 8, the partition's detailed routing
55 minutes), so the chain from an empty build folder to both sign-offs
still does not fit in one working day. The ECO rounds, the final stage,
the views and the top's sign-off had not run when this was written.

The project's scan shift check (``make checks-scan-shift
CHECKS_SOURCE=3_2_place``, netlists written from both levels' placed
databases, since no sign-off netlist of the top exists yet) passed: the
partition's six chains of 954 to 959 flip-flops hold all 5,749 scan
flip-flops in 5,877 shift cycles, and the tile's 50 chains of 79 to 959
flip-flops hold all 46,542 in 46,670 shift cycles, each chain shifting.
The ECO rounds add buffers but move no scan flip-flop between chains;
the check has not run on a routed netlist of the present RTL's top.

Run Z7's detailed routing ended with 0 violations after its seventh pass
(25,406 after the first, 2,527, 834, 8, 4, 4, 0), in 97 minutes at 14
threads, peak memory 35.3 GB. The repair round then started. Its first
plan on the routed top (``eco_plan.tcl``, each mode's sign-off
constraints, extracted wires, 8.2 minutes) is the first time that the
sign-off view of the ECO rounds has timed a top:

====== ====== ===================================== =====================================
Mode   Corner Setup: worst, endpoints under 5 ps    Hold: worst, endpoints under 5 ps
====== ====== ===================================== =====================================
func   SS     -48.0 ps, 190                         -18.3 ps, 9
func   TT     +52.2 ps, 0                           -18.4 ps, 46
func   FF     +100.4 ps, 0                          -21.0 ps, 624
shift  SS     +300.6 ps, 0                          -68.9 ps, 20
shift  TT     +516.2 ps, 0                          -56.8 ps, 75
shift  FF     +625.1 ps, 0                          -52.3 ps, 641
====== ====== ===================================== =====================================

The round's clock slew session at TT then added 5 cells (15 nets to
route). Its later sessions had not ended when this was written, and the
round ends when this working day's session stops.
