.. ---------------------------------------------------------------------------
.. mended_rtl.rst : layouts of the mended flush path and merge
.. ---------------------------------------------------------------------------

=============================================
Layouts of the mended flush path and merge
=============================================

1. RTL
======

Three faults were found in simulation at the tile's ports, and each has a
bench case that failed before its mend (run ``flush`` and the workload's
ingress windows, Tubingen-TM verification plan, sections 3 and 4).

* A flush token entered the payload FIFO between the beats of a packet of
  its own queue that arrived with idle cycles. It read the queue table,
  which takes a packet only at its end, so the drain wrote a chunk twice
  and left bytes of the next chunk unwritten. The writer now sends such a
  token with no open bytes, since the close of the chunk carries them, and
  a token waits one cycle after a packet end of its queue.
* A flush token entered only when the payload FIFO was empty in front of
  an idle writer, and a flush job started only on an empty FIFO. Under
  full-rate ingress both never happened, and a held header waited without
  end. A token now takes any FIFO write cycle that no beat uses, a job
  starts after at most 1,024 cycles of waiting, and tokens take turns among
  the queues of a port. Picked in fixed order, the bench held port 3's
  queue 15 for over 60,000 cycles.
* The write merge granted one pending port per ``clk_half`` edge and held
  ``cl_ready`` low for the others, which lost lane beats
  (``merge_waiting_lines.rst``). Each port now has a waiting line.

The bench figures on commit ``07435e8`` compare as follows with the RTL of
the freeze. The ingress figure is the lowest of four windows of 12,000
cycles on every port.

==================================== ============ ==============
Figure                               Freeze       Commit 07435e8
==================================== ============ ==============
ingress, 80-byte packets             1,000        1,000
ingress, 2,048-byte packets          998          1,000
ingress, mixed                       996          1,000
ingress, uniform 65 to 2,048 bytes   996          1,000
held header at full ingress (cycles) never        2,996 at most
bench items, top                     14 of 15     15 of 15
top synthesis cells                  90,965       97,460
partition synthesis cells            28,600       29,191
==================================== ============ ==============

Coverage on that commit reads 99.0% of lines and 97.0% of branches at the
top, 98.3% and 97.8% in the partition. The top's mutants passed (27 of 30,
19 of 20), and so did the partition's at its sign-off (27 of 30, 17 of
20). The four-state run passed.

2. Partition run L
==================

``make tm_port-gds tm_port-views`` built the partition from synthesis on
commit ``1901a73`` (partition RTL as in ``07435e8``) in an empty build
folder, at 8 threads, in 33 minutes to the last view while other jobs
shared the machine. Its outline grew with its cells to 125.8 x 66.2 um
(run K: 124.6 um wide). Global routing read setup +3.3 ps and hold
+2.4 ps, and detailed routing ended with 0 violations after 10,814 in the
first pass, in 22.8 minutes, with no antenna fault. The final stage read
setup +10.4 ps and hold +2.3 ps.

The sign-off run with ``--record`` on commit ``07435e8`` gave::

  SIGNOFF PASS tm_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first run without ``--record`` had failed only its ``record`` check,
whose figures were run K's. The figures of run L beside run K's:

=============================== ============ ============
Figure                          Run K        Run L
=============================== ============ ============
setup, func SS (ps)             +16.4        +10.4
hold, func FF (ps)              +1.7         +2.7
worst slew, SS (ps)             290.8        275.1
clock latency, SS (ps)          203.7        204.3
clock skew (ps)                 13.6         14.6
IR drop                         0.34%        0.40%
cell area (um2)                 3,907.6      3,975.5
synthesised cells               28,600       29,191
power (mW)                      26.5         27.4
=============================== ============ ============

The LEF and the three Liberty views were written by the rule that now
serves both levels (``make tm_port-views``).

3. Top run Y
============

``make tm_top-drt`` took the top of commit ``acb8d17`` (RTL ``07435e8``)
from synthesis against run L's views, in the same build folder, at the
Makefile's thread counts. Synthesis counted 97,460 cells, and the scan
stitch put 931 to 939 flip-flops on each of the top's 25 ``clk_core``
chains (79 on the ``clk_reg`` chain). Global placement filled 23.2% of the
free area (run M1: 23.5%).

The one-corner hold sessions now give ``clk_core_tree`` its latency from
the port, as the ECO stage does (``flow/scripts/core_latency.tcl``). The
tree's FF session read that latency as 55.2 to 64.1 ps and its SS session
as 103.8 to 121.9 ps. The stage figures after the tree beside run M1's,
which had no such latency in its sessions::

  Figure                              Run M1      Run Y
  balancing target of the tree        --          599.4 ps
  clk_half latest sink                651.8 ps    644.9 ps
  functional setup after the tree     -164.8 ps   -175.7 ps
  FF hold endpoints at its session    14,165      14,423
  FF hold at its session              -162.5 to   -82.4 to
                                      -143.6 ps   -63.0 ps
  hold buffers of the FF session      --          4,419
  SS hold at its session              --          -71.6 to +4.6 ps

The whole stage, tree and both sessions, took 24 minutes.

The balancing target is the latest mean of the partitions, the top's
``clk_core`` flip-flops and the divided clocks' groups (run X: 546.2 ps).
The groups came to 601.8 ps (partitions), 600.2 ps (core), 614.2 ps
(``clk_half``) and 597.2 ps (``clk_qtr``). With about 4,800 more
``clk_half`` sinks in the merge than in run X, the divided tree is the
likely one that sets the target, and every ``clk_core`` group is then
delayed to it, against the specification's insertion limit of 590 ps for
``clk_core``. The flat clock report of the routed layout will tell; a tree
that balances ``clk_core`` to its own groups and keeps ``clk_half`` within
the 100 ps crossing limit of it was not tried.

Global routing found no overflow (20.2% of the resources used). Its
repair read functional setup at SS -13.8 ps (run M1: -11.3 ps). The FF
hold session started on 9,358 endpoints at -70.9 ps (run M1: 8,885 at
-95.1 ps), inserted 7,072 buffers (run M1: 11,067) and left -0.6 ps, in
20 minutes (run M1: 85). The SS session inserted 9 and left +5.2 ps. The
antenna check found no violation.

Detailed routing (14 threads) went from 27,356 violations after the first
pass (run M1: 31,082) to 0 after the fifth, in 39.6 minutes with a peak of
34.8 GB, and found no antenna violation. The final stage, the GDS and the
tile's views were then run by the command lines that ``make -n
tm_top-gds tm_top-views`` prints. The final stage, with SS and FF loaded
and extracted wires, read functional setup +2.7 ps at SS; its hold figure
(-129.2 ps) mixes the corners of the divided clocks and is not sign-off's.
The views are the tile's LEF (545.16 x 272.7 um) and its Liberty views of
2,771 pins at SS, TT and FF, one corner a session, written in 5 minutes.

4. Clock report on run Y's tree
===============================

The clock report that compares every register pair of a crossing ran on
the tree's databases of run L and run Y (``make checks-clocks
CHECKS_SOURCE=4_cts``: the netlists written from ``4_cts.odb``, wires
estimated from placement, no derates), in 4.3 minutes with the views of
both levels written first.
It failed::

  SS     clock        sinks      min      max     skew    limit  result
         clk_core     31371    538.2    634.4     96.3      590  fail
         clk_half     10765    543.6    644.4    100.8      700  fail
         clk_qtr        101    513.7    625.8    112.1      700  fail
  FF     clk_core     31371    321.2    375.6     54.4      590  pass
         clk_half     10765    326.6    409.7     83.1      700  pass
         clk_qtr        101    303.4    384.7     81.3      700  pass

  SS     launch    capture   endpoints   pairs    over  worst pair
         clk_core  clk_half       5228    5390      48       362.8
         clk_core  clk_qtr         119     126       0        87.4
         clk_half  clk_core       2103   11136       0        72.8
         clk_qtr   clk_core         55      54       0       -75.7
  FF     clk_core  clk_half       5228    5390      48       223.3

The latest ``clk_core`` sink (a header-out entry of port 2) lies 44.4 ps
over the limit, as the balancing target of section 3 foretold. All 48
pairs over 100 ps end at the enable of a merge clock gate (``g_beat`` and
``u_gate_waiting`` of each port), whose clock pin sits at the root of its
gated subtree (233.6 ps at SS) while the chunk-lane registers of the
partitions that drive the enable see the clock at about 596 ps. The
earlier method compared only flip-flop and macro clock pins and passed
over these gates without a note. Seven paths from ``scan_in`` ports into
``clk_half`` scan inputs of the merge could not be compared, because an
input port has no clock pin of its own, and the check counts each as a
failure.

These three findings, the ``clk_core`` insertion, the merge's clock gates
and the scan ports, are the tree work that the layout of the present RTL
still needs. None of them was repaired in run Y.

5. Sign-off of run Y
====================

``signoff run signoff/tm_top.toml -j 8`` on run Y's files with run L's
partition (commit ``b62c147``, 51 minutes) gave::

  SIGNOFF FAIL tm_top (not signed off): 25 passed; failed: slack, clocks, electrical, record; open: size; not applicable: frozen, antenna, rebuilt, faults

Design, bench (15 of 15 items), goals (ingress 1,000), coverage, mutants,
equivalence, gate simulation, crossings, DRC, LVS, routing, IR drop
(0.62%) and the rest passed. The misses are those of a routed top that has
had no ECO round:

=========== ======================================================================
Check       Miss
=========== ======================================================================
slack       hold -33.1 ps func SS, -35.2 ps func FF (1,277 of 50,190 endpoints at
            FF), worst from ``sch_deq1_queue`` into ``u_schedif1/deq_queue_qtr``;
            output setup -0.5 ps at ``hdr0_segment[7]``
electrical  10 pins over the 320 ps slew limit at SS, worst 368.8 ps at the D pins
            of the merge's port 0 beat and waiting-line registers
clocks      clock slew 65.2 ps at TT on 9 of 23,580 clock pins of the merge's port
            3 beat registers (limit 60 ps)
record      figures of the RTL of the freeze (run X3G) recorded, not run Y's
size        89,489 cells without buffers and ties, 97,439 synthesised
=========== ======================================================================

Functional setup is met elsewhere: +105.4 ps at TT and +170.6 ps at FF, and
shift setup +372.2 ps at SS. Run X3G needed seven ECO rounds to close the
same checks on the RTL of the freeze.

6. Project checks on run Y
==========================

``make checks`` on the sign-off files of run Y and run L: the four-state
run passed, and the scan shift passed for all 46 chains of the tile
(42,242 scan flip-flops, 79 to 939 a chain) and for the partition's five.
The clock report failed::

  SS     clock        sinks      min      max     skew    limit  result
         clk_core     31371    492.5    585.8     93.3      590  pass
         clk_half     10765    523.9    659.9    136.0      700  fail
         clk_qtr        101    492.1    610.9    118.9      700  fail
  FF     clk_core     31371    293.1    357.8     64.7      590  pass
         clk_half     10765    316.6    432.5    115.9      700  fail
         clk_qtr        101    292.5    378.1     85.7      700  pass

  SS     launch    capture   endpoints   pairs    over  worst pair
         clk_core  clk_half       5228    5390      58       356.9
         clk_half  clk_core       2103   11136      16       111.9
  FF     clk_core  clk_half       5228    5390      49       220.1
         clk_half  clk_core       2103   11136       1       100.8

``clk_core`` meets its limit on the routed layout, 48.6 ps below the
estimate of section 4. The pairs over 100 ps from ``clk_core`` end at the
merge's clock gates as before, and the seven ``scan_in`` paths could not be
compared. The flat timing, SLVT and IR checks ran after the top's sign-off
had written its report (``make checks-flat-timing checks-slvt
checks-ir``). Flat timing failed on the top's own hold misses::

  mode   corner  setup_ps   setup_tns   hold_ps    hold_tns
  func   SS       -2.3        -6.8     -33.1      -269.9
  func   FF      152.3         0.0     -35.2     -5282.5
  shift  SS      372.2         0.0     -35.8      -301.4
  shift  FF      660.8         0.0     -34.7     -5236.0

The SLVT share is 0.1% in the partition and 0.4% in the top (limit 25%),
and the IR drop of both levels together 1.02% (limit 2.0%), both passing.

7. Top run Z2: the merge unit's clock gates at the leaves
=========================================================

Run Z2 is run Y's placement (``3_2_place.odb``, the same file) taken
through a new tree, global and detailed routing and the repair round, by
the command lines that ``make -n`` prints for each stage, at the
Makefile's thread counts. Its tree is that of commit ``3ddc63f``
(``flow/tm_top/clock_tree.tcl``), which answers the three findings of
sections 4 and 6:

* each of the merge unit's 18 clock gates is copied to the leaves: its
  flip-flops are split into groups of at most 16 within 30 um, and each
  group is clocked by an ICGx4 at its centre with the gate's enable and
  test enable (1,338 copies). The copies hang on one ``clk_half`` tree,
  balanced as one group through the gates;
* early leaves are lifted with delay buffers on ``clk_half``, ``clk_qtr``
  and the top's ``clk_core`` flip-flops, a leaf of the gates' tree being
  measured at the flip-flops behind its copies and delayed ahead of them;
* the clock report compares an input port at the reference pin of its
  delay (commit ``759d514``).

A first form of the tree (commit ``144cd36``) put the delay of an early
gated group between its copy and the flip-flops. The copy's clock pin,
where the enable from ``clk_core`` is captured, then stayed early, and
the clock report at the tree found 51 pairs into the copies' enables over
100 ps (worst 115.3 ps at SS, placement estimates). That run was stopped in
global routing, and the tree was built again with the lifting ahead of the
copies.

An earlier form of the same idea, run Z, was routed and repaired on this
placement from a tree script that is not in the repository; it is named
here only where its outcome set a choice for run Z2. Its repair round's
routing of the changed nets stopped three times with DRT-1231 (no access
point) on pins of flip-flops, after 40.9, 39.8 and 36.9 minutes, before the
fourth attempt routed it; the repair round now routes every signal net
from its global route in one attempt (``ECO_ROUTE=all``).

The tree stage took 24 minutes. The balancing target was 572.9 ps, and the
groups came to 578.3 ps (partitions), 573.0 ps (core), 566.4 ps
(``clk_half``), 573.3 ps (``clk_qtr``) and 581.8 ps (the gated groups,
which set no target: set by them, the partitions would come close to
``clk_core``'s 590 ps limit). The lifting delayed 23 and then 4 leaves of
``clk_half``, 2 and 5 of ``clk_qtr`` and 45 of ``clk_core``. The FF hold
session went from -63.2 to +4.7 ps with 8,651 buffers, the SS session from
+0.5 to +5.3 ps with 7.

The clock report at the tree (``make checks-clocks CHECKS_SOURCE=4_cts``,
placement estimates, no derates) passed every crossing::

  SS     clock        sinks      min      max     skew    limit  result
         clk_core     31371    516.2    608.0     91.9      590  fail
         clk_half     10765    499.4    598.0     98.7      700  pass
         clk_qtr        101    535.6    606.9     71.3      700  pass
  FF     clk_core     31371    307.5    360.5     53.0      590  pass
         clk_half     10765    290.4    366.2     75.8      700  pass
         clk_qtr        101    319.3    374.1     54.8      700  pass

  SS     launch    capture   endpoints   pairs    over  worst pair
         clk_core  clk_half       6304    8625       0        82.5
         clk_core  clk_qtr         119     126       0       -56.0
         clk_half  clk_core       2103   11136       0        55.2
         clk_qtr   clk_core         55      54       0        59.3
  FF     clk_core  clk_half       6304    8625       0        59.3

The ``clk_core`` insertion figure is an estimate from placement, which
read run Y's tree 48.6 ps later than its routed layout did (sections 4
and 6).

Global routing found no overflow (20.23% of the resources used); its
repair read functional setup -10.6 ps at SS (run Y: -13.8 ps). The FF hold
session went from -21.3 to +4.7 ps with 899 buffers (run Y: 7,072), and
the SS session left +5.1 ps. The stage took 23 minutes.

Detailed routing (14 threads) went from 25,395 violations after the first
pass (run Y: 27,356) to 0 after the sixth, in 44.1 minutes with a peak of
33.9 GB, and found no antenna violation.

The routed database's clock arrivals were read before the repair round:
its wires extracted as the ECO sessions extract them
(``flow/scripts/eco_extract.tcl``, one SS model), its netlist written from
it, and run L's sign-off netlist and SS parasitics for the partitions, with
``checks/clock_report.tcl`` at SS (not a ``make`` target)::

  SS     clock        sinks      min      max     skew    limit  result
         clk_core     31371    458.6    551.6     93.0      590  pass
         clk_half     10765    464.3    566.9    102.7      700  fail
         clk_qtr        101    502.9    580.4     77.5      700  pass

  SS     launch    capture   endpoints   pairs    over  worst pair
         clk_core  clk_half       6304    8625       0        84.7
         clk_core  clk_qtr         119     126       0       -84.3
         clk_half  clk_core       2103   11136       0        74.8
         clk_qtr   clk_core         55      54       0        78.3

Every crossing and ``clk_core``'s skew meet the limits; run Z's repaired
layout, without ``clk_core``'s leaves lifted, read ``clk_core`` from 461.3
to 564.0 ps (102.7 ps) by the same report on its sign-off files.
``clk_half``'s earliest sinks are gated groups behind copies whose leaves
the tree's placement estimates had not found early (the group of
``g_port[2].g_beat[2]``'s copy 37 at 464.3 ps behind a slow-net buffer of
the gates' tree); the latest are the strobe registers behind port 2's
second beat gate, 566.9 ps. 348 sinks behind 107 drivers lie more than 90
ps before the latest. The repair round therefore starts with the ECO's
skew step on ``clk_half`` (``CLOCK_SKEW="clk_half 90 25"``), which now
delays a copied gate as a whole, ahead of its clock pin.

The repair round (``tm_top-repair``, commit ``335511b``, 10 threads) took
105 minutes. Its sessions, each on the database's extracted wires:

=============== ====================================================================
Session         Outcome
=============== ====================================================================
clock slew, TT  5 clock pins on 2 nets moved to copies of their drivers, worst pin
                58.8 ps before (limit 60 ps)
clock skew, SS  ``clk_half`` sinks 464.3 to 566.9 ps; 348 sinks on 107 nets before
                476.9 ps, each net's copied gate behind a BUFx8 (107 buffers)
setup, SS       206 cells added, 280 resized, 1 removed; slew violations 6 to 0
guard, SS       2,335 nets under 50 ps of setup slack, 9 of them from input ports
hold, FF        -33.4 to +6.0 ps (974 endpoints), 5,207 cells added
hold, SS        -2.4 to -0.8 ps (1 endpoint), 3 cells added
routing         every signal net from its global route (124,664 nets) in one
                attempt of 65.2 minutes, 0 violations, no antenna violation
=============== ====================================================================

The final stage, with SS and FF loaded and extracted wires, read
functional setup -18.1 ps at SS; the GDS followed, by the command lines of
``make -n tm_top-gds``. A run of sign-off's timing checks alone (``signoff
run --only parasitics,slack,clocks,electrical``, its own ``--out``) read,
before it was stopped to make way for the full run:

* setup -0.8 ps func SS, one endpoint (the core reset's synchroniser to
  ``g_hdr_slice[3].skid_free``), and output setup -12.9 ps at
  ``hdr0_data[20]``;
* hold -8.3 ps func SS (``hdr0_segment[6]`` to the scan input of
  ``u_merge/mw_addr[1]``), -9.9 ps func FF (``scan_in[15]`` to
  ``u_port3/scan_in[0]``), -11.6 ps shift FF (``sch_deq1_valid`` to
  ``u_schedif1/deq_valid_qtr``), 4 to 8 endpoints in each view;
* slew, capacitance and the other electrical items passing.

These are the paths that the flow's view reads differently from
sign-off's: the flow's hold sessions met hold at them (FF +6.0 ps with a
10 ps margin), and input ports under 50 ps of the flow's setup slack are
guarded from hold buffers, while sign-off read setup +306.9 ps on the
``scan_in`` path of the same kind in run Z.

8. Sign-off and project checks of run Z2
========================================

``signoff run signoff/tm_top.toml -j 10`` on run Z2's files with run L's
partition (commit ``335511b``, 51 minutes) gave::

  SIGNOFF FAIL tm_top (not signed off): 25 passed; failed: electrical; open: size, slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

Every electrical item passed; the group failed because its pending row,
written for run Y, had nothing left to cover, and the row is taken out.
Slack is open on the misses of section 7 (setup -0.8 ps and output setup
-12.9 ps at SS, hold down to -11.6 ps at 4 to 8 endpoints a view), clocks
on clock slew 60.4 ps at TT on 3 pins of the merge's
``accepted_position`` registers (limit 60 ps), size on 89,489 cells, and
the record on run X3G's figures. IR drop read 0.61%.

The project's checks on the sign-off files of run Z2 and run L: the
four-state run passed, and the scan shift passed for all 46 chains of the
tile (42,242 scan flip-flops). The clock report failed at SS and passed
at FF::

  SS     clock        sinks      min      max     skew    limit  result
         clk_core     31371    460.8    565.7    104.9      590  fail
         clk_half     10765    466.4    570.0    103.6      700  fail
         clk_qtr        101    506.0    584.5     78.6      700  pass
  FF     clk_core     31371    267.8    344.1     76.3      590  pass
         clk_half     10765    271.8    353.1     81.3      700  pass
         clk_qtr        101    305.1    362.8     57.7      700  pass

  SS     launch    capture   endpoints   pairs    over  worst pair
         clk_core  clk_half       6304    8625      12       107.8
         clk_core  clk_qtr         119     126       0       -88.4
         clk_half  clk_core       2103   11136       0        79.6
         clk_qtr   clk_core         55      54       0        76.4
  FF     clk_core  clk_half       6304    8625       0        75.1

No input port was left uncompared. Against section 7's reading of the
routed database before the repair round (the sessions' extraction),
sign-off's parasitics put the partitions' latest register 15 ps later
(565.7 against 550.3 ps) and the earliest gated group of ``clk_half``
(``g_port[2].g_beat[0]``'s copy 30) before the skew step's 476.9 ps
threshold, which that step had not seen there. The skew step and the
repair round's hold sessions read the sessions' extraction; a next round
needs their limits set about 10 ps tighter than sign-off's, or sign-off's
parasitics read in.

The flat timing, SLVT and IR checks ran once the top's sign-off had
written its report (``make checks-flat-timing``, then ``make checks-slvt
checks-ir``). Flat timing failed::

  mode   corner  setup_ps   setup_tns   hold_ps    hold_tns
  func   SS      -36.6     -1762.3     -11.5       -33.0
  func   FF      126.7         0.0     -14.7       -58.1
  shift  SS      357.7         0.0     -14.0       -43.0
  shift  FF      651.5         0.0     -18.2       -81.8

The setup misses run from the partitions' ``cl_beat`` registers into the
enables of the copies of the merge's waiting-line gates (worst ``u_port0``
into ``g_port[0].u_gate_waiting``'s copy 137). Each gate's enable now
reaches all of its copies, up to about 140 across the die, behind the
buffer tree that repair gave it; the top's sign-off times the partition
by its Liberty view and read these checks as met. The hold misses are the
top's own, 3 to 7 ps deeper flat, as the sign-off notes lead one to
expect. The SLVT share is 0.1% in the partition and 0.6% in the top (768
of 122,872 cells), and the IR drop of both levels together 1.01%, both
passing.

9. The closing round: run Z3
============================

Run Z3 is run Z2's repaired database (``5_3_repair.odb``) taken through the
closing round ``tm_top-close`` (commit ``3c44486``, 10 threads) and the
final stage, each by the command line that ``make -n`` prints. The round's
settings come from what run Z2's sign-off and the project's flat checks
read (section 8), and from two sessions that read run Z2's routed database
with its sign-off parasitics at SS (not ``make`` targets):

* the flat clock report's ``clk_core`` skew of 104.9 ps lies between two
  partitions' registers: the tree brings ``u_port1``'s clock pin at 297.7
  ps and the other partitions' pins at 337.7 to 348.3 ps, so that
  ``u_port1``'s registers arrive from 460.8 ps and ``u_port3``'s up to
  565.7 ps; the top's own earliest ``clk_core`` register came at 462.0 ps;
* the ``clk_core`` to ``clk_half`` pairs over 100 ps all end at clock pins
  of the merge unit's gate copies; the partitions' latest launching
  registers came at 560.4 ps, and 57 copies' clock pins before 463 ps.

The round's sessions, each on the database's extracted wires:

=============== ====================================================================
Session         Outcome
=============== ====================================================================
clock slew, TT  9 clock pins on 4 nets moved to copies of their drivers, worst pin
                62.3 ps before (target 54 ps)
clock skew, SS  ``clk_half`` sinks 466.4 to 570.0 ps, 299 sinks on 53 nets before
                475.0 ps; ``clk_core`` (``clk_core_tree`` in the session) sinks
                457.3 to 554.9 ps, 508 sinks on 30 nets before 463.0 ps; 65 gate
                copies before 463.0 ps; 119 BUFx8 ahead of them, and ``u_port1``'s
                clock pin behind a BUFx12
setup, SS       ``hdr0_data[20]`` read at -30.6 ps and derated to -50.6 ps, the
                skid register at +0.1 and derated to -9.9 ps; 102 cells added,
                106 resized, 3 removed
guard, SS       1,745 nets under 50 ps of setup slack, 7 of them from input ports
hold, FF        -9.0 to +0.2 ps (112 endpoints), 878 cells added
hold, SS        no change
hold pins, SS   21 BUFx2 (RVT) ahead of 11 pins; the session's estimate of the
                changed nets read hold -15.3 ps at 2 endpoints after them
routing         2,317 changed nets routed in one attempt of 46.0 minutes, 0
                violations, no antenna violation
=============== ====================================================================

The setup session's line for each derated endpoint gives as data delay the
path's delay from the clock's source, because the path's pins include the
clock network's; the derate is therefore first too small, and its loop
scales it until the slack has fallen by the margin (by 20.0 and 10.0 ps).
The final stage, with SS and FF loaded and extracted wires, read functional
setup +11.5 ps at SS (run Z2: -18.1 ps); the GDS followed.

A full sign-off run on run Z3's files with run L's partition (``signoff
run signoff/tm_top.toml -j 10``, on commit ``3c44486`` with the records of
this section not yet committed, 47 minutes) gave::

  SIGNOFF FAIL tm_top (not signed off): 26 passed; failed: slack, clocks; open: size, record; not applicable: frozen, antenna, rebuilt, faults

Slack and clocks failed only because their pending rows, written for run
Z2, had nothing left to cover: setup +9.4 ps (func SS), hold +3.4 ps (func
FF), every mode and corner met; clock slew 49.6 ps at TT; slew at most
251.3 ps; DRC, LVS, routing, IR drop (0.61%) and every other check passed.
The rows for slack, clocks and record were taken out for a run with
``--record`` (commit ``8c87564``, its own ``--out``).

The project's checks on that run's sign-off files and run L's: the scan
shift passed for all 46 chains (42,242 scan flip-flops), the SLVT share is
0.1% in the partition and 0.7% in the top (867 of 123,994 cells), and the
IR drop of both levels together 1.01%, all passing. The clock report
passed at FF and failed at SS::

  SS     clock        sinks      min      max     skew    limit  result
         clk_core     31371    459.1    572.9    113.8      590  fail
         clk_half     10765    472.4    566.2     93.9      700  pass
         clk_qtr        101    506.0    584.8     78.9      700  pass
  FF     clk_core     31371    273.4    352.6     79.2      590  pass
         clk_half     10765    277.2    351.5     74.3      700  pass
         clk_qtr        101    305.1    363.0     57.9      700  pass

  SS     launch    capture   endpoints   pairs    over  worst pair
         clk_core  clk_half       6304    8625      72       107.4
         clk_core  clk_qtr         119     126       0       -88.6
         clk_half  clk_core       2103   11136       0        73.1
         clk_qtr   clk_core         55      54       0        76.6
  FF     clk_core  clk_half       6304    8625       0        78.6

``clk_half`` now meets its limit. ``clk_core``'s latest register is
``u_port2``'s, 10 ps later than on run Z2 (562.7 ps there): the round's
clock slew session, reading the partitions' clock pins as register clock
pins, moved ``u_port2``'s and ``u_port3``'s onto a copy of their driver
(``clk_slew_clone_net_3``). Its earliest is a top register at 459.1 ps
(``u_hdrstore0``), which the skew step, reading about 5 ps earlier than
the flat report, did not reach. The pairs over 100 ps all run from
``u_port2``'s ``cl_beat`` registers (566.5 ps) into gate copies' clock
pins before 466.5 ps. Flat timing failed::

  mode   corner  setup_ps   setup_tns   hold_ps    hold_tns
  func   SS      -40.3      -806.1      15.8         0.0
  func   FF      131.3         0.0     -11.3      -220.3
  shift  SS      357.8         0.0      15.8         0.0
  shift  FF      651.6         0.0     -11.3      -232.0

The setup misses run from ``u_port3``'s ``cl_beat`` registers into the
enables of the waiting-line gate copies of port 3 (35 endpoints), the hold
misses from port 2's queue manager into ``u_port2``'s descriptor
registers: all 20 paths that each fast view's report lists, none of them
at the tile's scan inputs, where run Z2's flat misses had been. The top's sign-off read both groups as met.
The tile's LEF and Liberty views were written from run Z3's final
database (``tm_top-views``).

The run with ``--record`` (commit ``8c87564``, ``--out
build/signoff_record``, 60 minutes, alongside the sessions of the second
closing round below) gave::

  SIGNOFF OPEN tm_top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

and wrote the top's figures to ``runs/signoff.csv`` (setup +9.4 ps, hold
+3.4 ps, 97,439 synthesised cells, 277.3 mW).

10. A second closing round on run Z3
====================================

``tm_top-close2`` (commit ``873d2a5``, 8 threads) takes run Z3's database
for the flat clock report alone, without a clock slew session, so that no
partition's clock pin moves again. Its sessions:

=============== ====================================================================
Session         Outcome
=============== ====================================================================
clock skew, SS  ``clk_half`` sinks 472.4 to 566.2 ps, none before 471.2 ps;
                ``clk_core_tree`` sinks 454.5 to 555.0 ps, 2,215 sinks on 130 nets
                before 471.0 ps; 209 gate copies before 469.0 ps; 339 BUFx8
setup, SS       1 cell added, 42 resized
guard, SS       1,792 nets under 50 ps of setup slack, 7 of them from input ports
hold, FF        -5.5 to +7.1 ps (106 endpoints), 695 cells added
hold, SS        +3.8 to +14.9 ps, 1 cell added
=============== ====================================================================

Its routing session was held while the record run's DRC ran, for memory,
and then routed 1,984 changed nets with 0 violations (78.0 minutes). The
final stage's command line, given the round's database in place of run
Z3's (not a ``make`` target), read functional setup +21.4 ps at SS, and a
run of sign-off's timing checks on it (``--only
parasitics,slack,clocks,electrical``, its own ``--out``) passed
parasitics, slack and electrical. The flat clock report on those files
with run L's read, at SS::

  SS     clock        sinks      min      max     skew    limit  result
         clk_core     31371    466.7    572.9    106.1      590  fail
         clk_half     10765    471.5    566.2     94.7      700  pass
         clk_qtr        101    506.0    584.9     78.9      700  pass

  SS     launch    capture   endpoints   pairs    over  worst pair
         clk_core  clk_half       6304    8625       4       103.1

The pairs over 100 ps run from ``u_port2``'s ``cl_beat`` registers (566.5
ps) into the clock pins of copies 24 and 26 of port 2's waiting-line gate
(463.3 ps), which the session had read at or after its 469 ps threshold;
``clk_core``'s earliest register is now at 466.7 ps against ``u_port2``'s
572.9 ps. The round narrows the misses but does not meet the limit, so
the final stage's chain stays on run Z3, whose layout is the one signed
off; the round's database stays in the build, outside the chain. Meeting
the limit needs ``u_port2``'s and ``u_port3``'s clock pins earlier again
(their move onto a copy of their driver, section 9), or the skew step's
thresholds read on sign-off's parasitics.

11. A rebuild from a clean checkout (runs L2 and Z4)
====================================================

A rebuild of commit ``b1dc40f`` from a clean checkout by ``make signoff``
ended with the top's sign-off failing on one pin over the slew limit,
``place20368/A`` at 340.4 ps at SS (func and shift) and 323.7 ps at TT
(limit 320 ps), an item that ``signoff/pending`` does not cover. That
rebuild ran on two machines outside this one; its files are not here.

On this machine ``make`` rebuilt both levels from an empty build folder
(runs L2 and Z4), at the Makefile's thread counts, on the content of commit
``0bccba5`` for every stage that ran (that commit adds only the slew round
and the ``design`` repair to the ECO scripts, which the earlier rounds do
not use). Run L2, the partition, took 42 minutes from synthesis to its
views; its run files were not compared with run L's, which are not on this
machine. Run Z4, the top:

=============== ====================================================================
Stage           Outcome
=============== ====================================================================
global place    about 45 minutes
clock tree      FF hold session -63.2 to +4.7 ps with 8,692 buffers (run Z2:
                8,651), SS session +0.5 to +5.3 ps with 7
global route    no overflow, 20.23% of the resources; FF hold -21.3 to +4.7 ps with
                899 buffers, SS +5.1 ps, as in run Z2
detailed route  25,274 violations after the first pass (run Z2: 25,395), 0 after
                the seventh, 47 minutes at 14 threads
=============== ====================================================================

The tree stage therefore does not repeat run Z2's tree byte for byte, as
``clean_rebuild.rst`` found for run X4, and run Z4's routed top is not run
Z2's.

The repair round's sessions on run Z4's routed top:

=============== ====================================================================
Session         Outcome
=============== ====================================================================
clock slew, TT  2 cells added, 6 nets to route
clock skew, SS  100 cells added, 128 nets to route
setup, SS       197 cells added, 344 resized, 4 removed; slew violations 8 before,
                3 after
guard, SS       2,000 nets under 50 ps of setup slack, 9 input ports
hold, FF        -33.5 to +6.6 ps (974 endpoints), 5,416 cells added; slew
                violations 3 before, 4 after
hold, SS        +11.0 ps, 3 cells added; slew violations 4
=============== ====================================================================

The slew violations are the sessions' own count at the limit, with the
changed nets estimated. The round was started a second time (below), and
its sessions repeated the first attempt's figures line for line up to the
guard session. The setup session ran repair_design (``-slew_margin 30``), which reported
159 slew violations at its margin and inserted 186 buffers, and then
repair_timing, which removed 4 buffers. A probe on the session's database
(its extracted wires, placement estimates for the changed nets, SS) read
three pins over the limit, each the far end of a net whose middle buffer
repair_timing had removed:

=============== ========= ============================================ =======================
Pin             Slew (ps) Net now                                      Removed buffer
=============== ========= ============================================ =======================
place21032/A    394.9     place21034 (BUFx6f, x 204.7 um) to x 432.0    place21033, BUFx3, x 319.9
place20374/A    383.6     place20376 (BUFx6f, x 188.0 um) to x 419.2    place20375, BUFx3, x 300.8
place20407/A    340.4     place20409 (BUFx6f, x 191.6 um) to x 409.6    place20408, BUFx3, x 309.4
=============== ========= ============================================ =======================

The first lies on the path from ``hdr0_sop``'s register to its output
port. No later session of a round repairs slew: the hold sessions and the
routing follow. The closing round's setup session works the same way. In
run Z4, ``place20368``, the pin of the clean rebuild, is the far end of a
chain of the same form: ``place20369``, a BUFx3 at x 322.4 um, drives it
from about 105 um away, and the repair round kept that buffer.

The chain now ends with the slew round (``tm_top-slew``): repair_design
alone at SS on the closing round's extracted wires, with ``-slew_margin
10 -cap_margin 10``, and only the changed nets routed again. Its design
session, tried by hand on the database and parasitics of run Z4's repair
round after the setup session (not a ``make`` target, no routing), read
the three pins over the limit (the worst at 627.0 ps on the fresh global
routes' estimates), inserted 4 buffers on 4 nets and left no slew
violation (3 to 0), with 8 nets to route. The same round on the routed
partition of run L2, with a 40% margin so that it would act, routed its
415 changed nets with 0 violations in 22 minutes at 4 threads, and its
session read the partition's worst slew at 275.1 ps, run L's sign-off
figure.

The repair round's first attempt was stopped after its guard session, and
the round was started again from its input. Its routing (every net)
ended with 0 violations.

The closing round's routing stopped once with DRT-1231 on a pin of an
untouched net (``u_merge/g_port[1].line[376]``), 60 minutes in, and its
second attempt routed 13,766 nets with 0 violations in 65.5 minutes. The
slew round's design session then read no pin within 10% of the slew or
capacitance limits and changed nothing (``slew 0 -> 0, 0 cells added``).
Its routing of no changed net still ran the router over the whole top: the
first attempt stopped with DRT-1231 after 24.6 minutes, and the second was
killed by the kernel for lack of memory while another level's detailed
routing ran beside it. Run Z4's final stage therefore took the closing
round's database by ``make tm_top-gds tm_top-views
tm_top_ROUTED=.../5_4_close.odb``. The slew round has still not run to its
end on the top.

Sign-off of run Z4 (commit ``f1791a5``, ``--record``) gave ``SIGNOFF
FAIL``: 27 checks passed, among them electrical, clocks, DRC, LVS and
routing, so the slew fault of the clean rebuild does not recur; size is
open as before, and slack failed:

=============== ========== ============================================================
View            Worst (ps) Endpoints
=============== ========== ============================================================
setup func SS   -30.4      7, ``u_port0/cl_beat[1]`` into the enable of a merge gate copy
hold func SS    -10.0      4, ``scan_in[40]`` into ``u_qmgr1``
hold func TT    -13.7      4, ``scan_in[2]`` into ``u_port0/scan_in[2]``
hold func FF    -15.9      6, as at TT
=============== ========== ============================================================

The closing round names the endpoints of run Z3's sign-off (hold pins and
setup margins), and run Z4's misses lie elsewhere, so the round does not
reach them. A closing round that reads its endpoints from the layout's own
timing is the next step; it was not written in this run.
