.. ---------------------------------------------------------------------------
.. top_eco_stage.rst : the top's ECO stage, tried on the partition
.. ---------------------------------------------------------------------------

=========================================
ECO stage for the routed top, first tries
=========================================

1. Stage
========

``make tm_top-eco`` reads the routed top (``5_2_route.odb``) and writes
``5_3_eco.odb`` in sessions of one corner each: clock slew at TT, setup,
slew and capacitance repair at SS, then hold repair at FF and at SS, each
after an extraction like the final stage's, and a routing session last.
Unchanged cells are locked while new and resized cells are legalised. The
top's final stage reads ``5_3_eco.odb`` since run X2E (section 4).

Two behaviours of the tools set the stage's shape. Extraction in a session
that later routes rewrote the router's patches, and a later
``detailed_route`` stopped with DRT-0206 on nets that no repair had
touched, so extraction runs in a session of its own that writes only the
SPEF. The resizer destroyed the wires of every net on which it tried a
change, also where it took the change back (133 of 441 nets in a small
test, for 4 buffers), so wires are taken off before repair and put back on
the nets whose pins and cells did not change. The router can stop with
DRT-1231 on a pin of an untouched net. The stage then takes that net's
wires off too and routes again, up to five attempts.

2. Tries on the routed partition
================================

Both tries ran at 4 threads on scratch copies of the rebuilt partition's
routed database, with the top's ECO settings. The partition meets timing,
so violations were made first. Timing comes from an extraction like the
final stage's, one corner at a time. The following table gives the
figures.

=============================== ================================ ==================================
Figure                          B: 12 cells LVT to RVT on the    A: 8 buffers shrunk to BUFx2,
                                8 worst paths, hold margin 5 ps  hold margin 15 ps
=============================== ================================ ==================================
Setup at SS (ps)                -96.2 (19 endpoints) to +9.8     +9.8 to +9.4
Hold at FF (ps)                 +2.6 to +5.1                     +2.6 to +14.7
Cells                           5 swapped back, 19 buffers       1,233 buffers
Nets routed                     44                               2,480
DRT-1231 stops                  1                                2
Router result                   0 violations, 0 antennas         0 violations, 0 antennas
Time (min)                      32 (routing 30)                  60 (routing 57)
Peak memory (GB)                10.8                             10.3
=============================== ================================ ==================================

Try A ran an earlier version of the wire clean-up, and its stage script
stopped with an error after the routing session had written the database,
since the script was edited while it ran. Try B ran the committed scripts
to the end.

3. Open points of the tries
===========================

These were the open points after the tries on the partition; section 4
gives what the top's run showed of each.

* The stage had not run on the top or through ``make``.
* The routing session redoes pin access and its passes over the whole
  block, so at the top each attempt may take an hour or more, and its
  memory there was not known.
* The setup session had no switch like ``GRT_SETUP_REPAIR=0``, and at the
  top setup repair on global routes ran 25 minutes on ``scan_en`` paths
  without finishing (run W).
* Setup repair judges changed nets on estimates and the others on
  extracted parasitics; in a small smoke test it made setup slightly worse
  (-525.3 to -525.7 ps after routing).
* Both tries stopped with DRT-1231 on the same scan-enable pin, whatever
  the size of the change. The cause was not found.
* The hold counts in the summary line count endpoints below 0 ps, not
  below the margin.

4. Run X2E: the ECO on the routed top
=====================================

Run X2E is the ECO stage of commit cd14655 on run X2's routed top
(``make tm_top-eco``, 14 threads).

4.1 What the flow had not seen
------------------------------

Run X2's sign-off missed hold by 45.9 ps at SS on a scan input: the path
from ``u_merge/accepted_position[78]`` (``clk_half``) into
``u_refcnt/g_bank[3].u_bank/read_set`` (``clk_core``), a direct wire from
QN to SI. The flow had read the same path, on sign-off's parasitics, at
+48.7 ps. The flow constraints time the registers behind the
always-enabled core gate by ``clk_core_tree``, created on the gate's
output, and that clock's latency starts there: the capture edge came at
467.7 ps in the flow and at 569.7 ps at sign-off, which times the gate as
a buffer. The missing latency is the trunk from the port and the gate
itself, 102.1 ps late and 85.8 ps early at SS (53.6 and 45.6 at FF).
Sign-off's Liberty copies drop the gate's ``when`` conditions, which is
how it passes the edge.

The ECO's sessions therefore give ``clk_core_tree`` that source latency,
measured in each session (``flow/scripts/core_latency.tcl``). With it the
flow read the path at -53.3 ps at SS and -38.8 ps at FF, within 7.4 ps of
sign-off's -45.9 and -39.0 (sign-off takes back the common port buffer as
reconvergence pessimism, the flow does not across two clocks).

Run X2E's setup session gave both edges the late value, because OpenSTA
took the early-to-late difference back as reconvergence pessimism on port
paths, which read 16.3 ps better than sign-off's for it, and relied on its
setup margin of 10 ps for a reference register 8.2 ps apart from
sign-off's. That was wrong: the late value moved the capture edge late by
as much, and sign-off read those paths 24.5 ps worse than the flow
(section 5).

The flow's own stages after the tree still time ``clk_core_tree`` without
that latency; a rebuild of the top from its clock tree would need the same
call in the hold sessions and the setup repair after global routing.

4.2 Clock slew
--------------

At TT the flow read the clock pins as sign-off did (67.1 ps at
``u_release/ready_half``). Upsizing the drivers of the six nets to BUFx24
in a trial session took the worst register pin only to 63.5 ps, since the
wire sets the slew there. The stage instead puts a BUFx8 at the centroid
of each net's pins over 56 ps: 34 pins on 6 nets, 58.7 ps after on
estimated new wires.

4.3 Repair sessions
-------------------

The sessions' summary lines, in ps; the setup figures include the scan
enable's paths, which setup repair leaves out::

  clock_slew TT  setup -276.0 -> -276.0  hold -45.6 -> -45.6  6 cells added
  setup SS       setup -482.0 -> -467.3  hold -51.0 -> -51.0  slew 17 -> 0,
                 97 added, 193 resized, 1 removed
  hold FF        hold -43.9 -> +5.0 (962 -> 0 endpoints), 2,174 added
  hold SS        hold +2.0 -> +5.0, 4 added

Setup repair on the functional paths went from -34.6 to -1.7 ps against
its 10 ps margin (181 endpoints to 42). The first setup session stopped in
``repair_design`` with RSZ-0074 (a global route that reached one of a
net's two pins), on estimates from the routed top's global routes; the
sessions now estimate from placement under the extracted wires.

4.4 Routing
-----------

Routing only the 4,166 changed nets stopped with DRT-1231 on pins of
untouched flip-flops beside new cells: on a scan enable 6 minutes in,
and, after that net was routed again, on a scan input in the router's
second repair pass, 27 minutes in. The stage now takes every signal wire
off and keeps the global routes (``ECO_ROUTE=all``), so that the router
computes access to every pin, as in the routing stage.

With every net routed again at 14 threads, the routing session took 49.1
minutes (peak 33.9 GB) and ended with no violation and no antenna fault;
the router's counts after each pass::

  iteration 0   25,310
  iteration 1    3,794
  iteration 2    2,284
  iteration 3      195, then 39, 29, 23, 22, 22, 0

The final stage on ``5_3_eco.odb`` placed 286,686 fillers and extracted
123,679 nets; with both corners loaded and without the core latency, its
report gives functional setup -7.3 ps at SS. Sign-off's figures follow in
section 5.

5. Sign-off run on run X2E
==========================

The full sign-off run on run X2E (commit 591a134, 8 jobs, 46 minutes,
``--record``) gave::

  SIGNOFF FAIL tm_top (not signed off): 24 passed; failed: clocks,
  electrical; open: size, slack, goals; not applicable: frozen, antenna,
  rebuilt, faults, record

``clocks`` and ``electrical`` failed only on their pending rows, which
were removed: the clock slew at TT is 54.4 ps at most (limit 60 ps; run
X2: 67.1 ps on 21 pins), and no pin is over the slew limit (run X2: 17 at
SS). DRC, LVS, routing, equivalence, gate simulation, crossings, IR drop
(0.70%), power, levels, mutants, coverage and the bench pass. Timing, in
ps, against run X2::

  item                     run X2                   run X2E
  setup, func SS           -15.9 (47 endpoints)     -31.9 (182, TNS -2.738 ns)
  output setup, func SS    -14.6                    met
  setup TT, FF, shift      met                      met (func TT +59.7, FF +108.8)
  hold func SS / TT / FF   -45.9 / -40.3 / -39.0    +9.5 / -0.1 / -10.1
  hold shift SS / TT / FF  -45.9 / -40.3 / -39.0    -2.2 / -8.3 / -15.7

The setup miss runs from ``hdr0_ready`` at the east edge (x = 542 um) to
the header-out registers near x = 148 um, through ``wire47116``, a
BUFx16f that the setup session's ``repair_design`` put on the long wire:
131 ps there after routing. The flow, with sign-off's parasitics, reads
that path at -7.4 ps; the remaining 24.5 ps are the flow's looser reading
of input paths (section 4.1: 16.3 ps of reconvergence pessimism taken
back, and a reference register 8.2 ps earlier). The hold misses left are
the merge unit's beat registers' scan inputs (func FF, 15 endpoints) and
``sch_deq2_queue[3]`` into ``u_schedif2`` in shift (22 endpoints at FF).

The project's checks on the same files: scan shift passes on all 40
chains; the SLVT share is 0.5% at the top (551 of 119,276 cells); the
levels' IR drops add up to 1.04%. The flat clock report fails on skew at
SS, which the ECO made worse::

  SS  clk_core  31283   451.3   565.5   114.2   590  fail (skew)
      clk_half   5993   479.2   589.9   110.7   700  fail (skew)
      clk_qtr     101   471.2   539.2    68.0   700  pass
      worst related-clock difference 86.7 ps, pass
  FF  every figure within its limit (skew 70.6, 85.1, 42.5 ps;
      worst related-clock difference 69.1 ps)

The latest ``clk_core`` sink is now in ``u_port0``, 19.8 ps after run
X2's latest, once the routing session had routed every net again, clocks
included; the cause inside that path was not traced. The latest
``clk_half`` sink sits behind one of the new clock-slew buffers. Flat
timing reads, in ps::

  mode   corner  setup    hold
  func   SS      -55.5    +9.5
  func   FF      +94.1   -10.1
  shift  SS     +361.9    +8.6
  shift  FF     +630.4   -10.1

The flat setup misses are the ports' budgets: ``ing3_sop`` into
``u_port3``'s ingress and ``hdr0_ready`` as above.

6. Changes after run X2E
========================

Commit 45992d5 changes the stage where run X2E showed it wrong, each
change tried in a session on run X2's routed top but not yet through
routing and sign-off:

* the setup session reads the constraints again with maximum input delays
  17 ps larger (``eco_timing.tcl``); with a margin of 25 ps the flow read
  hdr0_data[123] at -24.7 ps against sign-off's -15.9 ps on run X2, since
  the read moved the budgets' reference register 8.3 ps later;
* slow clock pins move to a copy of their net's driver at their centroid
  instead of a buffer behind it (worst 55.3 ps at TT in the trial, on
  estimated wires that leave out the branch to the copy);
* the routing session keeps the clock nets' wires.

7. Run X2F: the changed stage, routed but not written
=====================================================

Run X2F ran the stage of commit 45992d5 on run X2's routed top
(``make tm_top-gds``, 14 threads). Its sessions' summary lines, in ps::

  clock_slew TT  34 pins on 6 nets moved to copies of their drivers,
                 worst 67.1 -> 55.3 on estimated wires; hold -45.6 -> -74.9
  setup SS       functional setup -60.3 -> -33.6 against the 10 ps margin,
                 with input budgets 17 ps tighter (184 endpoints, all
                 hdr0_ready's); slew 17 -> 0; 108 added, 275 resized
  hold FF        hold -51.8 -> +5.0 (990 -> 0 endpoints), 2,250 added
  hold SS        hold +1.6 -> +5.0, 4 added

Setup repair, with the input paths read as sign-off reads them, stopped
about 24 ps short on ``hdr0_ready``'s paths, whose registers sit about
400 um from their port; repair on the routed top does not reach them.

The routing session routed every signal net but the clocks in 79 minutes
(peak 36.9 GB, 26,662 -> 0 violations after eleven passes, no antenna
fault), and then stopped with ``invalid command name "rite_db"``: a
comment in ``eco_route.tcl`` had been edited while the session ran, and
OpenROAD reads a script as it goes, so the database was not written and
``make`` deleted ``5_3_eco.odb``. No final stage or sign-off run read run
X2F. The same fault had stopped try A on the partition (section 2). A
stage's scripts are not to be edited while it runs.

8. Run X2F2: the stage of commit 45992d5, routed and partly signed off
======================================================================

Run X2F2 ran the stage of commit 45992d5 again on run X2's routed top. Its
repair sessions gave, in ps: clock slew at TT, 6 cells added; setup at SS,
108 cells added and 275 resized; hold at FF, -51.8 -> +5.0 with 2,250
cells added; hold at SS, 4 added. The routing session routed every signal
net but the clocks in 97.0 minutes and ended with no violation; the final
stage and the GDS were written.

Its sign-off run (8 jobs, ``--record``) was still in DRC when the machine
was shut down, so it gave no verdict and recorded nothing. The items that
had ended gave:

* size open (as on run X2E);
* electrical failed: 23 pins over the slew limit at SS, 25 at TT and 43
  at FF, the worst the scan enable of the merge unit's beat registers,
  ``u_merge/g_port[1].g_beat[1].data[249]/SE``, 329.2 ps at SS and
  347.5 ps at FF (limit 320 ps); run X2E had none;
* slack open: setup func SS -38.6 ps (183 endpoints, TNS -2.606 ns), from
  ``hdr0_ready`` to ``hdr0_offset[6]``'s register; hold func TT -0.002 ps
  (1 endpoint) and FF -8.2 ps (12); hold shift SS -2.6 ps (3), TT -10.0 ps
  (6) and FF -18.2 ps (13), all from ``sch_deq2_queue[3]`` into
  ``u_schedif2``'s ``deq_queue_qtr``; the merge unit's scan-input hold
  misses of run X2E were gone;
* crossings, parasitics, corners, power, gate simulation and LVS passed.

Run X2F2 is therefore no better than run X2E: setup is worse by 6.7 ps on
the same paths, and the slew limit is missed. The tighter input budgets
did not reach ``hdr0_ready``'s paths, whose registers stay 400 um from
their port.

The shift-mode hold miss is not seen by the flow: sign-off times the scan
flip-flops' D pins in the shift mode, where ``sch_deq2_queue`` is counted
from ``clk_core``'s mean arrival, while the flow's shift constraints leave
the capture unclocked there. In the functional mode at FF the flow read
the same input at +8.0 ps (its reference register, a ``clk_qtr`` one, at
301.3 ps, and 6.7 ps of reconvergence pessimism credited), sign-off -8.0
ps, and in shift sign-off counts from a ``clk_core`` register at 284.4 ps
against a capture at 333.2 ps: -15.7 to -18.2 ps. Commit 2438b9e lowers the
divided clocks' minimum input delays by 30 ps in the hold sessions.

9. Relocating the header slices
===============================

Run X2F2's setup misses are all paths from ``hdr0_ready`` and
``hdr1_ready``, whose slice registers stand 400 um west of their pins.
Commit 2438b9e adds a relocation session before the repairs
(``eco_relocate.tcl``) that moves those registers into 80 x 16 um boxes in
the north-east corner, which holds 0 to 15% cells, above the east header
SRAM's halo, with new leaf clock buffers per 20 registers.

Trials in a session on run X2's routed top, with placement estimates:

* a 36 x 30 um box at the edge overlapped the halo of ``u_hdrstore3``'s
  second bank (x 505.8 to 522.5 um), and the incremental global routing
  had not ended after 30 minutes;
* 80 x 16 um boxes, input cones only: global routing 11 minutes;
* 80 x 16 um boxes with the output cells too (5,815 cells moved, about 800
  repeaters a port, 379 of them BUFx16f, stacked at the mean of their
  drivers): global routing not ended after 24 and 34 minutes;
* in the last, after detailed placement: setup at ``hdr0_ready`` -86.3 ->
  +126.5 ps, ``hdr1_ready`` +8.5 -> +94.4 ps, ``hdr0_valid`` +193 ps; the
  new misses were the now unbuffered 400 um wires from the header-out unit
  to the slice (-709 ps at ``u_hdrout0/entry_valid``), left to the setup
  session; the moved registers' clock arrived about 33 ps later than the
  mean (652 against 619 ps).

Run X2G (commit fd2b0c9) ran the stage with the output cells moved; its
relocation session's incremental global routing had run 34 minutes when
the machine was shut down, and the run was lost.

The session now removes the plain buffers of both cones instead of moving
them (their input net takes their loads), and the setup session buffers
the new wires along their length. ``repair_design`` in the relocation
session itself stopped with EST-0104 (inconsistent parasitics state) after
the odb edits, so it stays in the setup session.

A trial of the relocation and setup sessions of this stage (2 threads) on
a copy of the rebuilt run X2's global-route database (``5_1_grt.odb``; no
detailed wires, so placement estimates for every net, and no SPEF) gave::

  relocate  port 0: 368 registers, 1,705 input-cone cells, 187 output
            cells, 714 buffers removed; port 1: 368, 1,704, 187, 582;
            39 leaf clock buffers added, 18 emptied ones removed;
            3.4 minutes with its global routing (5,423 nets)
  setup     repair_design (slew margin 30%): 1,044 slew violations,
            3,154 buffers on 1,021 nets, 875 resized; repair_timing:
            512 endpoints, 12 buffers, 108 resized; 2.8 minutes

Read after both (placement estimates, maximum input delays 17 ps larger,
``scan_en`` and ``test_mode`` false): functional setup +5.4 ps with no
violating endpoint, the worst a reset fan-out into slice 0's skid
register; from ``hdr0_ready`` +28.3 ps and from ``hdr1_ready`` +22.3 ps;
into the header ports' outputs +199.9 ps. The hold sessions and routing
were not part of the trial.

10. Run X2H: the header slices relocated
========================================

The machine's build folder was lost before this run, so ``make`` built
both levels again from synthesis on commit 384a91b. The partition came out
as run J (its sign-off run, 6 jobs, gave ``SIGNOFF PASS tm_port`` with
setup +9.8 ps and hold +2.7 ps again), and the top's detailed routing as
run X2 (the same counts of violations in every pass: 24,394 in the first,
0 after the ninth). Run X2H is the ECO stage of commit 384a91b on that
routed top (``make tm_top-gds``, 14 threads). Its sessions' summary lines,
in ps (setup over all paths, ``scan_en``'s included)::

  relocate SS    port 0: 368 registers, 1,705 input-cone cells and 187
                 output cells moved, 714 buffers removed; port 1: 368,
                 1,704, 187 and 582; 39 leaf clock buffers added, 18
                 removed; 5,423 nets to route; 3.8 min
  clock_slew TT  34 pins on 6 nets moved to copies of their drivers,
                 worst 66.6 -> 55.3 on estimated wires; 1.6 min
  setup SS       repair_design: 1,107 slew violations, 3,177 buffers on
                 1,087 nets; repair_timing: 319 endpoints, functional
                 worst +10.3 at the end against the 10 ps margin;
                 3,180 added, 904 resized; 2.8 min
  hold FF        hold -51.7 -> +5.0 (1,044 -> 0 endpoints), 2,352 added;
                 2.3 min
  hold SS        hold 0.0 -> +5.7, 3 added; 2.0 min

The repair sessions took 17 minutes with their extractions, against more
than 34 minutes for run X2G's relocation session alone.

The routing session (every signal net but the clocks, 14 threads) did not
converge: 65,437 violations after the first pass, 17,250 after the second,
then 12,093, 9,452, 9,214, 8,976, 8,629 and 8,467, the later passes 35 to
50 minutes each. The run was stopped after about five and a half hours of
routing; no database, final stage or sign-off run came of it. Of the
8,467 violations in the router's last report (end-of-line keep-out 3,300,
shorts 3,117, end-of-line spacing 783, metal spacing 760; M2 3,267, M3
2,209, M4 1,851), 7,609 lie in one 40 x 30 um window at x 440 to 480 um
and y 240 to 270 um, the west half of the two relocation boxes, where the
squeeze put the 4,519 moved cells and the setup session's buffers of
their new wires. The boxes are too dense to route. The trial of section
9 judged the sessions' run time and timing, but not the congestion of
their global routes, which would have shown it.

Next: spread the moved cells over the whole free corner (x 440 to 536 um,
y 232 to 265 um) at a density the router can take, judge the relocation's
global-route congestion map in a trial before routing, and route only
then.

11. Run X3 and the spread relocation
====================================

The machine's build folder was lost again, and ``make -j2 tm_top-drt`` on
commit 469181d built both levels from synthesis. The partition came out as
run J once more (its sign-off run, 6 jobs, gave ``SIGNOFF PASS tm_port``
with setup +9.8 ps and hold +2.7 ps). The top did not come out as run X2:
its global-routing stage's FF hold session read -59.4 -> -0.9 ps (run X2:
-53.9 -> -13.9 ps), and detailed routing counted 32,194 violations after
the first pass and 0 after the eighth (run X2: 24,394 and 0 after the
ninth). This routed top is run X3. The flow's inputs to those stages were
unchanged since run X2, so the flow does not rebuild the top byte for byte
on every machine; the cause was not found.

Commit cb452ef changes the relocation session in two ways.

* The moved cells are spread over the whole box (``relocate_spread``):
  each of the box's rows takes an equal share of their width in their
  order by y, and within a row they stand in their order by x with equal
  gaps. The boxes now fill the free corner: 96 x 16 um at (440, 249) for
  port 0 and 96 x 17 um at (440, 232) for port 1.
* The leaf clock buffers of each 48 um section of a box hang on a branch
  buffer of their own, a copy of the nearest branch buffer of the same
  root, placed at the section's centre and fed from that buffer's input
  net.

Trials on a copy of run X3's global-route database (2 threads, placement
estimates, no SPEF; ``eco_repair.tcl`` without ``read_spef``), read with
placement estimates at SS::

  relocate      port 0: 319 um2 of moved cells, 21% of the box; port 1:
                316 um2, 21%; 4,519 cells moved, 1,288 buffers removed
  setup         functional +10.2 ps at the end (3,100 buffers on 1,026
                nets for slew, then 693 endpoints repaired)
  density       20 to 33% in each 5 um bin of both boxes after the setup
                session (17 to 40% in the logic south of them)
  global route  a full global routing of the result: no overflow, 23.1%
                of the resources, 2.12 m of wire (run X3: 20.1%, 1.85 m)

The moved registers' clock arrival (``clk_core_tree``, placement
estimates, SS) against the tree's other 11,897 clock pins at 473.7 to
565.3 ps (mean 505.7 ps):

* before the move: 482.5 to 524.2 ps;
* leaf buffers on the input net of the nearest leaf driver (run X2H's
  session): 491.5 to 607.8 ps, mean 535.8 ps, since those nets' drivers
  stood 15 to 115 um from the new buffers;
* one branch buffer a box: 507.7 to 547.2 ps, mean 532.1 ps;
* one branch buffer a 48 um section (the stage): 474.3 to 536.8 ps, mean
  511.9 ps.

Sign-off holds registers on port paths to within 50 ps of the mean
(``signoff help timing``, clocks), which the first trial would have missed.

Run X3A is the ECO stage of commit cb452ef on run X3 (``make tm_top-gds``,
14 threads). Its sessions' summary lines, in ps (setup over all paths,
``scan_en``'s included)::

  relocate SS    port 0: 368 registers, 1,705 input-cone cells and 187
                 output cells moved, 714 buffers removed, 21% of its box;
                 port 1: 368, 1,704, 187 and 574, 21%; 4 branch and 42
                 leaf clock buffers added, 18 removed; 5,469 nets to
                 route; 2.0 min
  clock_slew TT  worst 65.9, 25 pins on 5 nets moved to copies of their
                 drivers; 2.0 min
  setup SS       repair_design: 3,142 buffers on 1,115 nets, 874 resized;
                 repair_timing: functional -422.3 -> +11.5 against the
                 10 ps margin; 7.0 min
  hold FF        -69.0 -> +5.0 (650 -> 0 endpoints), 1,847 cells; 2.2 min
  hold SS        +2.4 -> +9.4, 2 cells; 2.3 min

The routing session routed all 123,857 signal nets but the clocks in 63.2
minutes (peak 35.0 GB) and ended with no violation and no antenna fault.
The violation counts per pass::

  48,311, 5,208, 2,655, 242, 95, 11, 11, 0

against run X2H's 65,437, 17,250, 12,093, 9,452 and on. The final stage
and the GDS were written.

12. Sign-off of run X3A and a second round
==========================================

The full sign-off run on run X3A (build of commit cb452ef, 8 jobs,
``--record``, 45 minutes) gave::

  SIGNOFF OPEN tm_top (not signed off): 26 passed; open: size, slack,
  goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check that failed stands on its row in ``signoff/pending``: the
electrical and clocks checks pass (no pin over the slew limit; clock slew
54.7 ps at TT; port registers within 29.2 ps of the mean at SS for
``clk_core``, limit 50 ps), and so do DRC, LVS, IR drop (0.69%), the
levels, equivalence, gate simulation and crossings. Run X2E's sign-off
had failed. Slack, in ps::

  setup func  SS -89.6 (122 endpoints, TNS -2.41 ns)  TT +90.3  FF +156.4
  hold  func  SS  +2.4   TT -4.5 (2)   FF -7.3 (9)
  setup shift SS +362.5  TT +549.7  FF +642.5
  hold  shift SS  +4.9   TT +0.8   FF -4.6 (5)

The paths from ``hdr0_ready`` and ``hdr1_ready`` now meet setup (run X2E:
-31.9 ps). The new worst path runs from a select register of
``u_hdrout1`` (``_4343_``) to the relocated slice of port 1: its net
reaches about 200 multiplexers spread over the box through a chain of
three long-wire buffers and seven ``load_slew`` buffers, all BUFx16f from
the setup session's ``repair_design``, 650 ps from the register's output
to the last one. That session had read functional setup +11.5 ps with
the new nets estimated from placement. The spread put the loads of one
select net over the whole 96 um box, where the squeezed boxes had kept
them together; the hold misses are on scan inputs, as in run X2E but
fewer and smaller.

The project's checks on the same files (``make checks``): the four-state
simulation, the scan shift of all 40 chains, the SLVT share (top 0.4%,
427 of 120,871 cells) and the IR drop of both levels together (1.03%)
pass. The flat clock report at SS gives ``clk_core`` 464.1 to 565.1 ps
(skew 101.0 ps) and ``clk_half`` 468.8 to 596.0 ps (skew 127.2 ps, the
latest sink a beat register of the merge unit), against 100 ps; the worst
related-clock difference is 76.9 ps, and every figure at FF passes. Flat
timing reads functional setup -89.6 ps at SS, hold -4.6 ps at FF in both
modes, and +4.9 ps at SS.

A second round of the stage on run X3A's routed database, with every net's
wires extracted, is the fix in reach. Its setup session stopped in
``repair_timing`` with::

  [ERROR GRT-0703] No segment was found in the routing that connects to
  the pin position.

on the global routes stored with the database, after reading -89.643 ps,
sign-off's figure. In a trial on a copy (4 threads) with the whole design
routed globally again before the incremental routing starts
(``ECO_FRESH_ROUTES=1``), the session ran: repair_design put 347 buffers
on 324 nets, functional setup went from -39.7 ps (the slice's path
repaired) to -17.2 ps on six endpoints of ``u_qmgr2`` and ``u_qmgr3``, and
hold went to -33.8 ps, which the hold sessions repair. The Makefile now
has this round as ``tm_top-eco2``; the final stage still reads the first
round.

13. Run X3B: the second round
=============================

Run X3B is the second round (``tm_top-eco2``, ``ECO_FRESH_ROUTES=1``) on
run X3A's routed top, made with the stage's own command line outside
``make`` (the first round's stamp had changed with ``eco_repair.tcl``),
then the final stage and the GDS the same way; this commit makes the
final stage read it. Its sessions::

  setup SS   repair_design 114 buffers; repair_timing functional -39.7 ->
             -17.2 ps (6 endpoints left); 4.5 min
  hold FF    -8.3 -> +5.0 ps, 1,444 cells; hold SS +5.5 -> +5.2, 14 cells

Routing every signal net again took 27 minutes: 30,901, 2,952, 1,279, 19,
0 violations. Its full sign-off run (12 jobs, ``--record``) gave
``SIGNOFF OPEN tm_top``: 26 passed, open size, slack and goals. Slack:
setup func SS -53.1 ps (146 endpoints, TNS -3.10 ns, the core reset's
fan-out into port 1's slice), met at TT (+63.8) and FF and in shift; hold
func SS +4.7, TT +0.6, FF -3.4 ps (10); shift SS +4.7, TT +4.6, FF -2.7 ps
(7). No pin over the slew limit, clock slew 58.7 ps at TT, IR drop 0.69%.
The project's checks: flat clock skew at SS ``clk_core`` 88.1 ps (pass),
``clk_half`` 123.0 ps (fail), worst related-clock difference 91.8 ps; flat
timing func setup -56.5 ps at SS, hold -2.7 ps at FF; four-state, scan
shift, SLVT (0.4%) and IR sum (1.03%) pass.

After this run a ``make`` of the layout picture found the first round's
stamp changed and ran that round again over run X3A's database, which was
stopped and lost; run X3B's database and final files were kept.

14. Why the repair sessions missed, and run X3C: the third round
================================================================

Run X3B's setup miss (-53.1 ps) runs from the core reset's register,
through three buffers at its output, ``hold53013``, ``rebuffer50305`` and
``hold53014``, 80 ps at SS, and the reset's buffer tree to ``u_hdrout1``,
where an OA211 drives a chain of twelve ``load_slew`` buffers across the
relocated slice of port 1. The two ``hold`` buffers came from the second
round's hold session at FF, which sees the fast corner's setup slack only,
after its setup session had closed the path.

A session on run X3B's routed database with its extracted wires
(``eco_extract.tcl``) and the repair sessions' constraints read -53.05 ps
there, sign-off's figure; with placement estimates it read -79.7 ps. A
second session, reading the worst slack at each step of ``eco_repair.tcl``,
found where the sessions had lost the extracted wires::

  after read_spef                    -53.05 ps
  after the wires are taken off      -53.05 ps
  after global_route                 -86.51 ps
  after read_spef again              -53.05 ps
  after repair_design                -53.05 ps

Global routing puts estimates from its routes in place of every net's
extracted parasitics, so every repair session of runs X2E to X3B repaired
on estimates, the likely cause of the gaps between the sessions' last
figures and sign-off's (section 12: +11.5 against -89.6 ps). In the trial
below, the hold session at FF read the removal check of ``u_merge``'s
``clk_half`` reset synchroniser at -16.5 ps on these estimates, where a
session on the same database's extracted wires read +49.2 ps; a miss of
that kind is the likely reason for the hold buffers at the reset's
register output.

The stage now (commit ``7686d5b``):

* reads the SPEF again after global routing in every session;
* with ``UNBUFFER_HOLD=1``, removes in the setup session the hold buffers
  whose output lies on a path that misses setup at SS (slack read on the
  extracted wires before the session takes them off);
* with ``SETUP_GUARD``, runs a session after the setup session that writes
  the nets whose driver has less than that many ps of setup slack at SS;
  the hold sessions keep them ``dont_touch``;
* with ``CLOCK_SKEW`` (clock, skew, stage in ps), moves the sinks of a
  clock that arrive more than the skew before its latest sink, a leaf net
  at a time, behind a buffer placed at their centre, and behind a second
  where they need more than the stage's delay. Arrivals are read as the
  flat clock report reads them, without derates, on the extracted wires.

A trial of the setup, guard and hold sessions on a copy of run X3B (12
threads, before the SPEF was read again) took the slice path from
-53.1 to +17.4 ps on the extracted result; it also showed the guard
written inside the setup session missing the reset's nets, which is why
the guard has a session of its own.

Run X3C is the third round (``tm_top-eco3``) on run X3B, made with the
stage's command line outside ``make`` (the first two rounds' stamps had
changed with ``eco_repair.tcl``), then the final stage and the GDS the
same way. Its sessions at 14 threads::

  clock_skew SS  clk_half sinks 468.7 to 591.8 ps, 1,277 sinks on 91 nets
                 before 506.8 ps: 97 BUFx4 (4.4 min)
  setup SS       3 hold buffers removed; repair_design 74 buffers on 73
                 nets; repair_timing -27.2 -> +15.5 ps (43 endpoints)
  guard SS       1,477 nets under 50 ps
  hold FF        -28.1 -> +8.3 ps (411 endpoints), 1,921 cells
  hold SS        none found on its estimates, where the same session's
                 first reading, before global routing, was -13.7 ps on 16
                 endpoints

Routing every signal net again took 47.2 minutes: 31,194, 3,037, 1,350,
60, 5, 2, 2, 0 violations. Its full sign-off run (12 jobs, ``--record``,
30 minutes) gave::

  SIGNOFF FAIL tm_top (not signed off): 25 passed; failed: clocks;
  open: size, slack, goals

The clocks check failed on clock slew: 67.9 ps at TT on 79 of 18,808
pins (limit 60 ps), all behind the new BUFx4 delay buffers, which drive
up to 20 registers. Slack, in ps::

  setup func  SS -48.5 (30 endpoints, TNS -0.25 ns)  TT +65.8  FF +126.0
  hold  func  SS -18.9 (15)   TT -9.6 (27)   FF -10.0 (74)
  setup shift SS +346.5  TT +544.4  FF +636.6
  hold  shift the same as in func

The reset's path now meets setup, and the setup TNS fell from -3.10 to
-0.25 ns. The new worst path runs from ``g_hdr_slice[0].skid_free`` in the
relocated slice of port 0 back to ``u_hdrout0`` through eight BUFx16f on
long wires, two of them put in by this round's ``repair_design`` with their
nets estimated (the session had read +15.5 ps). The hold misses are scan
and data inputs of the merge unit's beat and line registers whose clock,
behind the new delay buffers, came later than estimated.

A copy of ``checks/clock_report.tcl`` that also lists every sink's
arrival, run on the final stage's netlist and SPEF of run X3C and the
partition's sign-off files, read at SS ``clk_core`` 86.2 ps, ``clk_half``
114.1 ps (477.4 to 591.5 ps; the earliest now the beat registers of port
1, the latest include sinks behind two BUFx4), ``clk_qtr`` 75.7 ps and a
worst related-clock difference of 79.5 ps (run X3B: 123.0 and 91.8 ps).

15. Run X3D: the fourth round
=============================

Run X3D is the fourth round (``tm_top-eco4``, commit ``a0d5a16``) on run
X3C, made with the stage's command line outside ``make`` like run X3C, then
the final stage and the GDS the same way. Its sessions at 14 threads::

  clock_skew SS  run X3C's 97 BUFx4 delay buffers now BUFx8; clk_half
                 sinks 477.6 to 590.4 ps, 250 sinks on 33 nets before
                 505.4 ps: 33 BUFx8 (4.8 min)
  setup SS       2 hold buffers removed; repair_design 44 buffers on 45
                 nets; repair_timing -40.1 -> +25.2 ps (83 endpoints,
                 margin 25 ps)
  guard SS       1,266 nets under 50 ps
  hold FF        -11.2 -> +10.0 ps (22 endpoints), 446 cells
  hold SS        none found

Routing every signal net again took 40.9 minutes: 31,126, 3,043, 1,253,
31, 1, 1, 0 violations. Its full sign-off run (12 jobs, ``--record``,
35 minutes) gave::

  SIGNOFF FAIL tm_top (not signed off): 25 passed; failed: electrical;
  open: size, slack, goals

The clocks check passes again (clock slew 55.9 ps at TT, port registers
within 38.4 ps of their mean at SS, limit 50 ps), and so do DRC, LVS,
routing and IR drop (0.69%). The electrical check fails on one pin,
``place18991/Y`` (a BUFx2 of the placement repair), at 323.5 ps against
320 ps at SS; run X3C had none over. Slack, in ps::

  setup func  SS -43.3 (11 endpoints, TNS -0.11 ns)  TT +44.4  FF +105.3
  hold  func  SS +3.2   TT -5.9 (2)   FF -11.2 (19)
  setup shift SS +353.4  TT +555.5  FF +649.6
  hold  shift the same as in func

Every path of run X3C's setup miss now meets. The new worst setup path
runs from ``scan_in[34]`` to the scan input of ``hdr2_sop`` over three
BUFx16f on long wires (122, 77 and 127 ps at SS), which are older than the
ECO and were routed again with every signal net; run X3C's sign-off did
not list them. The hold misses are scan inputs of the merge unit's beat
strobe registers (``g_port[1].g_beat[0].strobe[1]`` and its neighbours),
where the hold session at FF had read at least +10 ps on its estimates of
the new nets.

A copy of ``checks/clock_report.tcl`` that also lists every sink's arrival,
on the final stage's netlist and SPEF of run X3D and the partition's
sign-off files, read at SS ``clk_core`` 89.1 ps, ``clk_half`` 96.3 ps
(496.9 to 593.2 ps), ``clk_qtr`` 69.5 ps and a worst related-clock
difference of 87.0 ps: all within their limits. ``make checks`` on run
X3D's sign-off files (with the partition's of run J) gave the same clock
figures at SS and, at FF, ``clk_core`` 60.6 ps, ``clk_half`` 78.6 ps and a
worst related-clock difference of 64.7 ps: the clocks check passes for the
first time on a routed top. The four-state check, the scan shift of all 40
chains, the SLVT share (top 0.4%, 560 of 125,301 cells) and the IR sum
(1.03%) pass. Flat timing fails: func setup -58.8 ps at SS (TNS -9.43 ns)
on the tile's input ports into the partitions (``ing3_sop`` into port 3's
ingress, the input budget counted from a clock arrival of 553.5 ps), and
hold -11.2 ps at FF in both modes, the top's own misses.

Each round moves the worst miss to paths whose nets it changed or routed
again, since the sessions estimate those nets. Routing only the changed
nets, rather than every signal net, would leave the others as extracted;
the stage routes every net because routing only the changed ones stopped
on pins without access on run X2's top (``flow/scripts/eco_route.tcl``). That was not tried
again.

16. Run X3E: the fifth round
============================

Run X3D's sign-off (section 15) left five setup misses at SS, all from
input ports, hold misses at FF on merge-unit scan inputs and one pin over
the slew limit; the project's flat timing read -58.8 ps into the
partitions' ingress units. Each was traced on run X3D's routed database
with its wires extracted, in a session that reads the design as the repair
sessions do (the flow constraints, the core clock's source latency, input
budgets 17 ps larger):

* ``scan_in[34]`` to ``hdr2_sop`` (-43.3 ps) and ``scan_in[21]`` to
  ``dl_release_segment[40]`` (-30.3 ps): the ports stand on the west edge
  and the chains' first registers 490 and 460 um east of them. The
  session read +456.1 ps on the first path: the flow constraints gave the
  scan ports no outside delay at the core rate, while sign-off's func mode
  gives them 500 ps (``constraints/tm_top_func.sdc``). No repair had ever
  looked at these wires.
* ``hdr1_ready`` into ``hdr1_data`` (-7.1 ps): the session read -7.8 ps,
  so the setup session would see it.
* hold at FF: the session read -11.2 ps on
  ``u_merge/g_port[1].g_beat[0].strobe[1]``'s scan input, as sign-off
  did; its capture clock runs through a delay buffer of the fourth round,
  whose wires the fourth round's hold session had estimated.
* ``place18991/Y``: 323.5 ps in the session too.
* Flat timing, 427 endpoints below zero at SS in func: 395 in the four
  ingress units (port 3 down to -58.8 ps, port 0 -40.4, port 1 -35.8,
  port 2 -18.9), 29 from ``hdr1_ready`` (down to -22.2 ps) and three from
  scan inputs. On the worst path the top's input buffer, a BUFx2, drives
  18.7 fF to the partition's pin in 71.0 ps with a 125.5 ps edge, and the
  partition's own input buffer then takes 45.3 ps. The partition's Liberty
  view gives ``ing_sop`` one setup figure (148.5 ps), taken with a sharp
  edge at its pin, and sign-off at the top read +69.9 ps at that pin.

Changes (commit ``c901125``): the flow constraints give the scan ports the
func mode's 500 ps; the setup session makes the input buffers that drive a
partition's pin from the 48 ingress control ports (``sop``, ``eop``,
``valid``, ``error``, ``empty``, ``queue``) BUFx6f
(``PARTITION_INPUTS``); no clock step; and only the nets that the sessions
changed are routed again (no ``ECO_ROUTE=all``), so that every other net
keeps the wires that the sessions read. Sessions at 14 threads::

  setup SS   1 hold buffer removed; 48 input buffers BUFx6f;
             repair_design 51 buffers on 54 nets; repair_timing on 71
             endpoints, -61.4 -> -33.6 ps with its 25 ps margin
             (151 cells resized, 98 of them to another Vt, 5 buffers
             added, 3 removed)
  guard SS   1,106 nets under 50 ps
  hold FF    -11.0 -> +8.8 ps (20 endpoints), 497 cells
  hold SS    none found

Routing the 1,383 changed nets took 28.9 minutes, with 4,223, 194, 96,
10, 4 and 0 violations, and no pin without access (DRT-1231). On the
routed database the session read +93.9 ps on ``scan_in[34]``'s path
(the input buffer now a BUFx4f and the three long-wire buffers SLVT) and
+98.1 ps on ``scan_in[21]``'s. Its full sign-off run (12 jobs,
``--record``, 40 minutes) gave::

  SIGNOFF FAIL tm_top (not signed off): 25 passed; failed: slack,
  electrical; open: size, goals

with slack and electrical failing only because their pending rows had
nothing left to hold: ``nothing fails under the pending row tm_top:slack:
remove the row``, and the same for ``tm_top:electrical``. Slack, in ps::

  setup func  SS +1.0   TT +123.2  FF +179.3
  hold  func  SS +14.8  TT +8.0    FF +3.6
  setup shift SS +353.2 TT +555.3  FF +649.6
  hold  shift SS +14.8  TT +12.6   FF +6.0

The worst setup and the worst hold path both start at ``hdr1_ready``
(into ``hdr1_data[96]`` and ``hdr1_data[11]``). The worst slew is 247.0 ps
against 320 ps. Clock slew is 55.9 ps at TT, port registers lie within
38.3 ps of their mean, and IR drop is 0.69%; DRC, LVS and routing pass.

With the two rows removed (commit ``b36507b``), a second full sign-off
run on the same files (10 jobs, ``--record``, 45 minutes) gave the same
figures and::

  SIGNOFF OPEN tm_top (not signed off): 27 passed; open: size, goals

``make checks`` on run X3E's sign-off files (with the partition's of run
J) passes the four-state check, the scan shift of all 40 chains, the flat
clock report at SS (``clk_core`` 465.8 to 555.6 ps, skew 89.8 ps;
``clk_half`` 496.3 to 592.6 ps, 96.3 ps; ``clk_qtr`` 69.2 ps; worst
related-clock difference 86.7 ps) and at FF (60.8, 78.2 and 44.1 ps;
64.5 ps), the SLVT share (top 0.5%, 639 of 125,850 cells) and the IR sum
(1.03%). Flat timing passes at FF and in the shift mode and fails in
func at SS::

  func   SS  setup -18.4 ps (TNS -0.78 ns)  hold +14.8 ps
  func   FF  setup +165.3 ps                hold +0.6 ps
  shift  SS  setup +353.2 ps                hold +14.8 ps
  shift  FF  setup +649.6 ps                hold +2.6 ps

On run X3E the repair view read +0.3 ps on ``hdr1_ready``'s paths. The
fifth round's setup session had removed the hold buffer at that port
(``hold56516``, on a path that missed setup), and its hold session at FF
put another (``hold56983``, 36 ps at SS) in the same place: the setup
guard read only the nets driven by cells, not those driven by input ports.

A copy of ``checks/flat_timing.tcl`` that lists every endpoint below zero,
on run X3E's sign-off files and the partition's of run J, read 82 such
endpoints in func at SS (427 on run X3D): 61 in port 3's ingress unit
from ``ing3_sop`` (down to -18.4 ps, from -58.8), two in port 1's
(-0.2 ps) and 19 from ``hdr1_ready`` (down to -15.6 ps). On the worst
path the BUFx6f drives the partition's pin in 37.5 ps with a 49.2 ps edge,
and the partition's input buffer takes 37.9 ps. Port 3's ingress
registers see the clock 10 to 18 ps before those of ports 1 and 2 (486.4
ps early, 558.5 ps late at SS), and the flat check counts the budget from
the mean of every register of the tile, 554.3 ps, against the level's
538 ps. Sessions of the same kind at FF read hold +0.6 ps at worst, into
port 2's ingress unit from its input, and +15.9, +4.7, +0.6 and +15.3 ps
from the inputs of ports 0 to 3 into their ingress units. A clock one
BUFx8 later at port 3 (about 18 ps at SS and 10 ps at FF, estimated)
would leave its setup near zero and its hold near +5 ps, so it was not
tried. The rest of the miss lies in
the partition's ingress logic and its budget (450 ps from the partition's
own mean), which the top's ECO does not change. The partition's own
sign-off (run J) read +59.2 ps on ``ing_valid`` into
``u_ingress/hl_data[12]`` at that budget, so in the tile the ingress
inputs reach port 3 about 528 ps after the partition's mean (estimated
from these two figures): a partition built to an ingress budget of about
530 ps would meet the tile's flat timing on these paths.

17. Run X3F: the sixth round, not taken
=======================================

Run X3F is a sixth round (``tm_top-eco6``) on run X3E, with the fifth
round's settings and ``GUARD_PORTS=1``: the setup guard also takes in the
nets of input ports, and the setup session removes every hold buffer on a
path with less than the guard's 50 ps of setup slack
(``flow/scripts/eco_repair.tcl``). A trial session on run X3E's routed
database found two such hold buffers (``hold56983`` at ``hdr1_ready`` and
``u_rstgen/hold53910``) and 12 input ports under 50 ps; without
``GUARD_PORTS`` the same session found none and left the ports out.
Sessions at 14 threads::

  setup SS   2 hold buffers removed, 4 cells resized, 11 nets to route
  guard SS   12 input ports, 1,016 nets under 50 ps
  hold FF    +1.0 -> +10.0 ps, 11 cells
  hold SS    none found

Routing the 33 changed nets took 41.0 minutes (96, 2, 1 and 0
violations; it was held for 9 minutes while run X3E's sign-off ran). The
repair view on the routed database read setup -8.1 ps at SS on the core
reset's paths into ``g_hdr_slice[1].skid``, which had +11.4 ps on run X3E:
the setup session had made ``place19169`` a BUFx10 (+7.4 ps there), and
the wires of ``u_hdrout1/wire47328``'s net came out longer (20.7 to
26.6 fF, +16.0 ps at the next gate). Its sign-off run, stopped once the
slack check had reported, read::

  setup func  SS -8.1 (4 endpoints)  TT +123.2  FF +179.3
  hold  func  SS +11.7  TT +4.0  FF +0.5

Run X3F is therefore not taken: the final stage reads run X3E's database
(``5_7_eco.odb``), and ``tm_top-eco6`` stays outside the chain. Each
change of a session is estimated until it is routed, and on a design met
to within a few ps the routing of even 33 nets moves the worst path by
more than it gains.
