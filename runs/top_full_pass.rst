.. ---------------------------------------------------------------------------
.. top_full_pass.rst : the top on the frozen RTL, from floorplan to sign-off
.. ---------------------------------------------------------------------------

=========================================
The top on the frozen RTL, full pass
=========================================

1. Global routing of run T7 again
=================================

Run T7 stopped in global routing (``top_second_pass.rst``). Its clock tree
database was routed again globally in a separate session, with the tree's
non-default rules taken off first and the same layers (M2 to M7, clocks on
M4 and M5, adjustment 0.25), at 4 threads. It finished in 2 minutes 46
seconds without overflow::

  Total         16407380       2863989           17.46%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1849628 um

So the double-spacing rules on the clock root nets caused the overflow and
the heap underflow. The top's clock tree script now takes them off as its
last step, and the shared global routing script is again the one that
routed the partition in run J.

2. Header slices beside their pins
==================================

Run T8's worst functional paths ran from port 0's header slice to its pins
(-26.6 ps): the placer had left the slice halfway between the header unit
in the west column and the pins on the east edge, a quarter of which stood
beside partition 3. Two changes followed (commit ``c3463dd``):

* The east pins stand north of the partitions only: the scheduler lanes in
  the south part, the header outputs at the north end, three M4 tracks
  apart, port 0 northmost.
* A top step after global placement (``flow/tm_top/global_place.tcl``)
  moves each port's slice into the free rows north of the east column's
  SRAMs, so that the hop from the header unit, register to register, takes
  the long wire and the paths to and from the pins stay short.

Run U placed the top with the first version of that step. It removed the
repeater chains behind the header outputs with ``remove_buffers`` and a
list of 1,223 instances, in the session of global placement; OpenROAD
removed every buffer of the block instead::

  [INFO RSZ-0026] Removed 22878 buffers.
  header slice: 1223 buffers removed from the paths to the pins

Detailed placement's repair then started from -3,111 ps on 17,440
endpoints (run T8: -369 ps on 2,929) and stopped at -616 ps. Its worst
functional paths ran from ``hdr0_ready`` to port 0's slice registers
(-515 ps): the step had moved only the gate in front of each register's
data pin, and the slice's first multiplexer level, ten repeaters away,
stayed in the middle of the die. Run U was stopped after placement.

The step now keeps the chains and moves them with the slice, and it moves
the slice's whole logic: every gate that lies both behind the ready input
or a slice register's output and in front of a slice register's data pin
(commit ``261df41``, run U3). Run U4 places the same netlist with the new
pins and without the step, as the comparison.

Runs U3 and U4 share the global placement up to the step. Detailed
placement's repair reached these functional figures (placement parasitics,
ideal clocks; ``scan_en`` paths, timed at 1 GHz in the flow constraints and
held constant in both sign-off modes, left out):

======================================= ============= =============
Worst functional paths (ps)             U3, moved     U4, not moved
======================================= ============= =============
Worst                                   -409.7        -29.9
Header valid of port 0 to its pin       -409.7        met
Core reset to port 0's skid registers   -118.7        met
Count bank 3 to the allocator           --            -29.9
Header slice of port 1 to its pins      --            -22.4
======================================= ============= =============

In run U3 the gate that joins the slice's valid with its reset copy drives
the pin and no data pin, so the step left it in the middle of the die
(-409.7 ps); and the header unit's valid, gated by the core reset, now
crossed the die before it fanned out to the 170 skid registers of each port
(-118.7 ps). Both come from the arrangement, not from the step's reach: the
slice's control inputs come from the west and its outputs leave to the
east. Run U3 was stopped in its clock tree stage, the step was taken out
(commit after ``261df41``), and run U4 goes on. Its east pins stand north
of the partitions as above.

3. Clock tree of run U4
=======================

The designed tree (``flow/tm_top/clock_tree.tcl``) read the partition's
insertion delay from the routed partition's slow view (148.7 ps), held the
26 SRAM clock pins off the tree, moved 43 early sink clusters to leaf depth
and balanced the groups to a target of 528.2 ps at SS with placement
parasitics. Its own group means after balancing, before repair::

  partitions   clk_core   537.6 ps   (148.7 ps of it inside the partition)
  core         clk_core   525.0 ps
  half         clk_half   546.0 ps
  qtr          clk_qtr    535.0 ps
  merge gates  clk_half   522.6 to 542.8 ps
  SRAMs        clk_core   527.7 to 554.4 ps

It then took the non-default rule off 94 clock nets. Repair after the tree,
with SS and FF loaded together, propagated clocks and the budgets counted
from the mean arrival, brought setup to -203.9 ps (``scan_en``; 5,692
endpoints) and inserted 10,846 hold buffers for 5,925 endpoints, most of
them scan inputs (``SI``) at FF. The stage's report after legalisation:
setup -206.3 ps, functional -83.7 ps, hold -22.5 ps.

Two causes of the hold buffers are known and not separated: chains
stitched by location cross between the ``clk_core`` and ``clk_half``
branches, and with both corners in one session a divided clock takes the
slow corner's latency up to its clock gate at the fast corner too, so that
the flow repairs hold misses that a single-corner analysis (as in
sign-off) does not see. The sign-off run of the top is the judge.

4. Global routing of run U4
===========================

Global routing finished in 1 minute 16 seconds without overflow (M2 24.2%,
M3 25.6%, M4 21.6%, M5 9.3%, M6 11.3%, M7 5.8%; 1.81 m of wire). Repair on
global-route parasitics then found 10,315 setup endpoints (-533 ps, nearly
all ``scan_en``; functional paths are a small share) and 2,520 hold
endpoints (-37.8 ps).

5. Flat clock report before routing
===================================

The project's clock report (``checks/clock_report.tcl``) was run flat at SS
on the top's clock tree database of run U4 (netlist and placement-estimated
parasitics, clock wires on M5 as in the flow) with the routed partition's
sign-off netlist and extracted SS parasitics in all four copies. The
figures are estimates for the top and carry the 5% late derate::

  clock        sinks      min      max     skew    limit  result
  clk_core     31283    545.3    691.0    145.7      590  fail
  clk_half      5993    459.4    569.4    110.0      700  fail
  clk_qtr        101    481.0    525.5     44.6      700  pass
  clk_reg         81     86.0     95.5      9.4        -  pass
  clk_core  clk_half     5018       202.4      100  fail
  clk_core  clk_qtr       120       112.7      100  fail
  clk_half  clk_core     3587      -173.2      100  fail
  clk_qtr   clk_core       51      -119.3      100  fail

The latest ``clk_core`` sinks are the partitions' flip-flops. One path::

  clk_core (in)                                  47.8
  u_clkgen/u_gate_core/u_icg/GCLK               103.2
  clk_partition_root, nine clk_delay BUFx8      369.6
  clk_partition_west_repeater, _west            471.9   partition clock pin
  u_port1/clkbuf_regs_0_clk_core                544.3   72 ps from the pin
  u_port1/... leaf, flip-flop clock pin         713.9

Inside the partition the clock takes 242 ps from its pin to the
flip-flops, where the partition's slow Liberty view, which the tree script
balances to, gives 148.7 ps (its own sign-off, with a driving cell on the
clock port, gives 204 ps). The balancing therefore put nine delay buffers
ahead of the partitions that the flat analysis does not want, and the
partitions' flip-flops come about 145 ps after the top's. The partition's own
routed netlist and SS parasitics, timed alone in OpenSTA without derates,
give 163.6 to 203.7 ps from its clock port with an ideal input edge and
176.2 to 217.6 ps with a 48 ps one (the slew that the top's trunk gives at
the pin), so the view's figure falls short by 15 to 70 ps before the top's
wire to the partition's first buffer is counted. The cure is in
the tree script: balance the partitions to their latency in place (pin to
flip-flop, about 240 ps here) rather than to the view's clock-tree-path
figure, which removes about six of the nine delay buffers. It was found
after run U4's tree was built and is not in run U4.

The checks' estimate now puts clock wires on M5 (``checks/level_views.tcl``),
as the flow does; with the platform's 51 ohm/um it read the top's own
sinks up to 724 ps. The checks also read the parasitics under the names
that sign-off writes (``SS.spef``, ``FF.spef``), where they looked for
``slow.spef`` and ``fast.spef`` and would have stopped on a missing file.

After its repair (1,387 more hold buffers, over an hour on one thread),
incremental global routing and antenna repair (0 violations), the global
routing stage's report read setup -286.8 ps (``scan_en``), functional
-78.3 ps and hold -30.7 ps, with both corners loaded. By the flow's own
rule, detailed routing should wait for timing nearly met; with the clock
tree to be rebalanced first (section 5), run U4's detailed routing was
started only to learn its run time at the top and was not finished.

6. Scan shift on run U4's tree netlist
======================================

The project's scan shift simulation (``checks/scan_shift.py``) was started
on the top's netlist after its clock tree (run U4) with the routed
partition's netlist in the four copies. Verilator refused the top's
netlist before simulating::

  %Error: build/checks/4_cts/tm_top.v:131659:20: Unsupported in C: Instance has the same name as variable: 'clk_delay27515'

``insert_buffer`` appends one number to both the buffer's and the net's
name, and the tree script gave several kinds of buffer the name of their
net (``clk_delay``, ``clk_leaf_delay``, ``clk_tap``, ``clk_sram``,
``clk_level``, the partition trunk). The script's buffer names now end in
``_buf``; the next tree will show whether the simulation then runs. No
chain of the top has been flushed yet.

7. Detailed routing of run U4, stopped
======================================

Run U4's detailed routing (8 threads) was started from its global routing
database to learn the router's time and memory at the top. Its first
iteration reached 90% after 67 minutes with 20,312 violations and 28.8 GB
of memory::

  Completing 90% with 20312 violations.
  elapsed time = 01:07:18, memory = 28767.96 (MB).

It was stopped there, because run W (section 8) needed the memory for its
own stages; the machine has 47 GB. Two detailed routings of the top do not
fit side by side.

8. Run W: partitions at their measured latency, hold by corner
==============================================================

Run W started from run U4's detailed placement with two changes (commit
9b48e95):

- The tree script counted 199.6 ps inside each partition, the routed
  partition (run J) timed alone in OpenSTA at SS on its extracted
  parasitics with a 48 ps edge at its clock port (192.7 to 207.2 ps over
  its 4,654 flip-flops), in place of the view's 148.7 ps.
- The top's stages after the tree repair hold in a session of one corner
  each, FF and then SS (``flow/scripts/hold_repair.tcl``). On run U4's tree
  the scan path from ``u_merge/g_port[0].g_beat[2].data[7]`` to
  ``u_merge/g_port[1].g_beat[2].data[7]`` (both ``clk_half``) had its
  capture edge at 359.1 ps at FF with SS and FF loaded and at 313.2 ps with
  FF alone: with both corners loaded the path to the divider's clock gate
  took the slow corner's delays (port 47.8 ps, gate 48.8 ps, against 28.2
  and 22.6 ps).

The tree balanced the partitions to 540.7 ps (seven delay buffers ahead of
them, two fewer than in run U4); the other groups' means were those of run
U4. Repair with both corners loaded brought setup to -244.6 ps
(``scan_en``); functional paths stood at -83.7 ps. The FF session then
found 6,176 hold endpoints (worst -71.7 ps) and inserted 10,324 buffers,
the SS session one more. So most of the top's hold buffers after the tree
answer real misses at FF, not the two-corner effect. Stage figures (flow
derates, placement parasitics)::

  corner  setup (ps)  functional (ps)  hold (ps)
  SS      -251.9      -83.7            +5.6
  FF      +76.5       +128.9           +0.8

The top's scan shift simulation (``checks/scan_shift.py``) ran on this
tree's netlist with the routed partition's netlist in the four copies (the
tree's buffers now carry names of their own)::

  scan_shift: tm_top, 37382 scan flip-flops, 40 chains, 37510 shift cycles
  scan_shift: PASS, every chain shifts and together they hold all 37382 scan flip-flops

The 40 chains are the partitions' five each (928 to 931 flip-flops), the
top's ``clk_reg`` chain (79) and its 19 ``clk_core`` chains (983 and 984).

The flat clock report on run W's tree (top: placement estimates with
clock wires on M5; partition: run J's sign-off netlist and extracted
parasitics in each copy) read, at SS without derates::

  clock        sinks      min      max     skew    limit  result
  clk_core     31283    550.6    647.8     97.2      590  fail
  clk_half      5993    459.6    569.4    109.8      700  fail
  clk_qtr        101    483.4    528.3     44.9      700  pass
  clk_reg         81     86.0     95.5      9.4        -  pass
  clk_core  clk_half     5018       159.1      100  fail
  clk_core  clk_qtr       120       110.7      100  fail
  clk_half  clk_core     3587      -128.6      100  fail
  clk_qtr   clk_core       51      -117.1      100  fail

Over the related-clock paths, the top's own ``clk_core`` flip-flops came at
577 to 628 ps (594 ps on average), the partitions' at 633 to 648 ps and
``clk_half``'s at 486 to 569 ps (511 ps on average). Two causes were read
off the paths:

- The partitions' flip-flops came 226.3 to 241.6 ps (233.6 ps on average)
  after the output of the trunk buffer that drives their pins, the same in
  all four copies; 17.8 ps of that is the top's wire to the pins. Timed
  alone with a 48 ps edge the partition gives 199.6 ps, so the slew and
  load at the pin in place add about 16 ps and the estimate fell short.
- The flow constraints start ``clk_core_tree`` at the always-enabled core
  gate without the latency from the port through the gate. The tree
  script's arrivals for the ``clk_core`` groups therefore lacked the
  91.4 ps that the flat report counts from the port to that gate (40.8 ps
  to the gate's input and 50.6 ps through it on a falling edge), while the
  divided clocks count theirs. The ``clk_core`` trees were balanced about
  90 ps early against ``clk_half`` and ``clk_qtr``.

Run U4's flat figures (section 5) carry a fault of the estimate as well:
its top netlist named 7,174 parasitic nodes of the tree's delay and level
nets like instances (``clk_delay``, ``clk_leaf_delay``, ``clk_level``),
and OpenSTA dropped them (``Warning 1652 ... not found``). Run W's netlist
has no such names and its report no such warning. The partitions' latency
from their driving buffer read the same in both (233.6 ps).

The tree script now adds the half gate's output arrival (the half gate
stands beside the core gate on the same trunk wire) to every ``clk_core``
group, and counts 226.6 ps inside each partition: 233.6 ps less the 17.8 ps
wire, with the flow's 5% late derate that the tree script's arrivals
carry. Run X builds that tree. Balancing all groups to the latest one
will not by itself bring ``clk_core`` under its 590 ps limit: the top's
own ``clk_core`` flip-flops already reach 628 ps with the present trunk.

9. Run W's global routing
=========================

Run W's global routing (commit 8e23a54: no setup repair at this stage,
hold by corner) finished without overflow, as run U4's did::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2808727        673577           23.98%             0 /  0 /  0
  M3             3514762        898445           25.56%             0 /  0 /  0
  M4             2685330        578827           21.56%             0 /  0 /  0
  M5             2722714        252566            9.28%             0 /  0 /  0
  M6             2230239        251262           11.27%             0 /  0 /  0
  M7             2439745        140733            5.77%             0 /  0 /  0
  Total         16401517       2795410           17.04%             0 /  0 /  0

1.81 m of wire. The FF session found 1,934 hold endpoints on global-route
parasitics (worst -34.7 ps) and inserted 2,370 buffers; the SS session
one. Antenna repair found no violation. Stage figures::

  corner  setup (ps)  functional (ps)  hold (ps)
  SS      -638.5      -78.3            +8.9
  FF      -273.6      +140.2           -0.0

All of the negative setup at both corners is ``scan_en``'s. A first
attempt at this stage with setup repair was stopped after 25 minutes in
that repair, which was working through 9,745 endpoints from -615.6 ps.

10. Run X: the corrected tree
=============================

Run X built the tree of commit 9486b29 from the same detailed placement.
The tree script read 96.3 ps from the port to the half gate's output and
added it to every ``clk_core`` group; the balancing target rose from
528.2 to 546.2 ps (the top's own ``clk_core`` group), and the partitions
came to 544.4 ps. Flat clock report (placement estimates for the top, the
routed partition in each copy, no derates)::

  SS     clock        sinks      min      max     skew    limit  result
         clk_core     31283    479.5    560.6     81.1      590  pass
         clk_half      5993    477.7    595.0    117.4      700  fail
         clk_qtr        101    506.2    551.4     45.2      700  pass
         clk_reg         81     86.0     95.5      9.4        -  pass
         worst related-clock difference 82.7 ps (clk_half to clk_core), pass

  FF     clk_core     31283    285.6    341.2     55.6      590  pass
         clk_half      5993    277.7    368.7     91.1      700  pass
         clk_qtr        101    300.9    336.6     35.7      700  pass
         worst related-clock difference 64.0 ps, pass

The late end of ``clk_half`` is the merge unit's spare lines. Their clock
reaches the leaf through a ``BUFx16f`` named ``wire27437`` (36.4 ps), a
long-wire buffer, and then a leaf of 20 flip-flops at 74.1 ps::

  u_merge/u_gate_spare/u_icg/GCLK                  238.1
  u_merge/u_gate_spare/clk_delay_buf27516/Y        296.0
  clkbuf_3_3__f_u_merge/spare_clock/Y              483.9
  wire27437/Y (BUFx16f_ASAP7_75t_SL)               520.2
  clkbuf_leaf_0_u_merge/spare_clock/Y              594.3
  u_merge/spare_line[1051]$_DFF_P_/CLK             594.8

That skew shows in hold: the FF session found 8,007 endpoints (worst
-126.3 ps), inserted 5,401 buffers and stopped at -89.6 ps on the scan
input of ``u_merge/spare_line[1051]`` (``RSZ-0064``); the SS session
then repaired 349 endpoints. After the tree: SS setup -239.5 ps
(``scan_en``), functional -83.7 ps, hold +5.0 ps; FF hold -89.6 ps.

Per gate, the flat ``clk_half`` arrivals of run X are balanced: the
group means lie between 517.1 and 536.0 ps. The skew sits inside the two
largest groups, the spare lines (1,194 flip-flops, 518.3 to 595.0 ps) and
the output lines (1,193, 516.2 to 581.5 ps), where eight leaves of the
spare tree (about 160 flip-flops) hang behind the long-wire buffer
``wire27437`` at 585 to 595 ps. Its number lies among those of the tree
builder's own buffers, before the tree script's delay buffers, so the tree
builder put it there while buffering the clock nets; the tree script's
early-leaf step only delays leaves that are early against the clock's
mean and leaves late branches as they are. The next tree should cluster
those two groups' sinks more tightly or lift their early leaves against
the late end.

Run X's global routing (commit 8e23a54's stage scripts) ran beside run W's
detailed routing: 0 overflow (M2 24.6%, M3 26.1%, M4 21.7%), 1.84 m of
wire. The FF session found 2,415 hold endpoints (worst -43.9 ps) and left
-3.3 ps after 2,653 buffers; the SS session repaired 24 (18 buffers).
Stage figures::

  corner  setup (ps)  functional (ps)  hold (ps)
  SS      -608.9      -76.8            +5.1
  FF      -240.9      +145.2           -3.3

So the FF miss of -89.6 ps after the tree was mended at this stage. Run X
is not routed in detail: the machine holds one detailed routing of the top
at a time, and run W's was under way.

11. Run W routed, to GDS
========================

Run W's detailed routing (8 threads) took 2 hours 41 minutes and peaked at
30.6 GB. The router's violation counts per pass::

  iteration 0   32,489   (M2: 11,766 end-of-line keep-out, 4,260 recheck, 3,951 shorts)
  iteration 1    4,253
  iteration 2    2,267
  iteration 3       70, then 3, 2, 2, 0

Antenna check after routing: 0 net and 0 pin violations, so no repair
round ran. The final stage placed 285,558 filler and decap cells,
extracted the top with OpenROAD's extractor and timed it with SS and FF
loaded together: setup over all paths -538.7 ps (``scan_en``), functional
-42.7 ps, hold -47.4 ps. The two-corner session gives divided clocks the
slow corner's latency at FF (section 8), so its hold figure is not
sign-off's; sign-off times one corner at a time. The GDS was written
(``make tm_top-gds``) and the routed layout picture
``doc/tm_top_routed.png`` made from it. Detailed routing of the top is
the longest stage by far, and almost all of its first-pass violations sit
on M2; the global-route adjustment is 0.25 on every layer.

12. First sign-off run of the top (run W)
=========================================

``signoff run signoff/tm_top.toml -j 8`` on commit 0c31b20 with run W's
layout. Its lines as printed::

  PASS  lock         2 of 2 items passed
  OPEN  size         1 of 2 items passed
          fail cells: 81827 cells (at most 54000), buffers and ties aside; 36000 planned
  PASS  design       14 of 14 items passed
  PASS  bench        14 of 14 items passed
  PASS  placement    4 of 4 items passed
  FAIL  structure    5 of 6 items passed
          fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
  PASS  crossings    6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  coverage     4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  macros       19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 35 pins over; worst u_merge/_22807_/A2 0.4011 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_core
  OPEN  slack        40 of 48 items passed
          fail setup/func/SS: -0.082952 ns (at least 0), scan_in[19] to u_port3/scan_in[4]; 362 of 40644 endpoints miss
          fail output_setup/func/SS: -0.13444 ns (at least 0), u_port3/scan_out[0] to scan_out[15]; 15 of 2034 endpoints miss
          fail hold/func/SS: -0.059203 ns (at least 0), u_merge/spare_line[53]$_DFF_P_/QN to u_hdrout1/entry_sideband[1][33]$_DFFE_PP_/SI; 241 of 40642 endpoints miss
          fail hold/func/TT: -0.043668 ns; 312 of 40642 endpoints miss
          fail hold/func/FF: -0.042846 ns; 683 of 40642 endpoints miss
  PASS  corners      11 of 11 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  power        4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          7 of 7 items passed

  PASS  routing      5 of 5 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.3839 % (at most 1), 16.7 mV at u_qmgr2/u_descriptors/u_macro (294.444, 109.296)
          fail drop/VSS: 2.4697 % (at most 1), 17.3 mV at u_qmgr2/u_descriptors/u_macro (294.444, 108.912)
  PASS  exceptions   3 of 3 items passed
  FAIL  clocks       20 of 22 items passed
          fail slew/func/TT: 100.25 ps (at most 60), u_merge/output_line[1168]$_DFF_P_/CLK; 62 of 18808 pins over
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  PASS  drc          3 of 3 items passed, 5905 s
  PASS  levels       1 of 1 items passed
  OPEN  goals        2 of 3 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for tm_top: run once with --record, and commit it
  SIGNOFF FAIL tm_top (not signed off): 22 passed; failed: structure, ir, clocks, electrical, record; open: size, slack, goals; not applicable: frozen, antenna, rebuilt, faults

The run took 1 hour 38 minutes at 8 jobs, DRC alone 98 minutes. The
shift mode's hold lines match the functional ones within 12 ps. Figures
of the run: setup func SS -134.4 ps (the scan outputs' budget; 362
register and port endpoints miss by 5.567 ns in all, 15 outputs by
1.047 ns), TT +3.9 ps, FF +84.1 ps; shift SS +373.1 ps, TT +579.8 ps, FF
+673.6 ps; hold func SS -59.2 ps (241 endpoints, -5.329 ns), TT -43.7 ps
(312, -6.318 ns), FF -42.8 ps (683, -8.204 ns), shift SS -59.2 ps
(-5.537 ns), TT -43.7 ps (-6.367 ns), FF -42.8 ps (-8.603 ns); clock
latency of the top's own registers 541.8 ps, skew 127.7 ps; DRC 0
violations; IR drop 2.47%; cell area 15,518.6 um2, core 137,347 um2, die
147,226 um2. No ``--record`` run has been made for the top, so
``runs/signoff.csv`` has no row for it and ``record`` fails.
Diagnosis, from the reports under the run's timing folder:

- The worst setup paths are the scan ports, which the configuration times
  in the functional mode against budgets of 0.5 ns: the top's scan inputs
  run across the die to the partitions' scan inputs, and the partitions'
  scan outputs to the top's ports. The worst register-to-register paths
  read -35.3 ps (the core reset's fan-out into the merge unit) and
  -33.9 ps (port 3 into a merge clock gate).
- The hold misses are scan inputs between flip-flops of different gated
  trees (the spare lines' late leaves among them), the skew that run X's
  tree and the flat clock report show (sections 8 and 10).
- The slew misses are on the merge unit's spare-line inputs.
- ``port_buffers``: the tree script removes the buffers that placement
  puts on the ``clk_core`` port net, so the port meets the core clock gate
  directly.
- ``structure``: the register port ignores bits 1:0 of its byte address,
  as the interface document says (section 3.6); the configuration now
  lists them under ``[[allow]]``, after this run. ``signoff run
  signoff/tm_top.toml --only structure`` on that configuration:
  ``PASS  structure    7 of 7 items passed``.

13. The project's checks on run W's sign-off files
==================================================

Run from the sign-off run's netlists and parasitics (``make checks``'s
parts one by one, while the sign-off run's DRC was still going):

- Scan shift: both levels pass on their routed netlists::

    scan_shift: tm_port, 4652 scan flip-flops, 5 chains, 4780 shift cycles
    scan_shift: PASS, every chain shifts and together they hold all 4652 scan flip-flops
    scan_shift: tm_top, 37382 scan flip-flops, 40 chains, 37510 shift cycles
    scan_shift: PASS, every chain shifts and together they hold all 37382 scan flip-flops

- SLVT share: partition 0.0% (3 of 29,371 cells), top 0.3% (348 of
  110,745); limit 25%, pass.
- Four-state simulation of the RTL: every one of the 31 control outputs is
  known over the last 100 of 400 idle cycles after reset, pass.
- Flat clock report on the routed top (extracted parasitics, no
  derates)::

    SS  clk_core     31283    507.0    656.3    149.3      590  fail
        clk_half      5993    437.7    556.2    118.5      700  fail
        clk_qtr        101    456.5    493.6     37.2      700  pass
        clk_reg         81     70.9     80.2      9.3        -  pass
        clk_core to clk_half 179.8 ps, clk_half to clk_core -153.3 ps (fail)
    FF  clk_core     31283    304.2    398.0     93.8      590  pass
        clk_half      5993    255.0    353.9     99.0      700  pass
        clk_core to clk_half 117.4 ps (fail)

  Run W has the tree before the corrections of section 8, and its
  partitions' flip-flops come last, as the placement estimate said.
- Flat timing stopped at once, since it reads the top's sign-off report,
  which the sign-off run writes only at its end::

    Error: flat_timing.tcl, 47 missing /work/main/build/signoff/tm_top/report.json

14. Flat timing and IR sum on run W
===================================

After the sign-off run had written its report, ``make checks-ir`` and
``make checks-flat-timing`` ran on its files::

  level        drop %
  tm_port        0.34
  tm_top         2.47
  sum            2.81, limit 2.0
  ir_sum: FAIL, the levels drop 2.81% together, over 2.0%

  mode   corner  setup_ps   setup_tns   hold_ps    hold_tns
  func   SS     -594.6   -283525.2    -559.7   -583759.7
  func   FF     -176.0    -33395.9    -354.7   -368016.8
  shift  SS      373.1         0.0    -559.7   -622817.0
  shift  FF      673.6         0.0    -354.7   -392595.9
  level tm_top   setup -134.4, hold -59.2; level tm_port setup +9.8, hold +2.7

The flat worst paths are the top's ports: input ports into the
partitions' ingress registers for hold (``ing0_data[5]`` to
``u_port0/u_ingress/hl_data[5]``, -559.7 ps at SS) and the top's header
registers to their output ports for setup (``hdr1_data[50]``, -594.6 ps).
Their budgets count from the mean clock arrival, and with the partitions'
flip-flops in the flat view that mean and these paths differ from the
level's own timing by several hundred picoseconds; why exactly was not
worked out in this session. Among register-to-register paths the flat
report's worst setup is -116.5 ps, from port 3's drain to a merge clock
gate, across the clock skew that section 13 shows. Both checks fail.

15. Run X2: pins and grid from run W's sign-off
===============================================

Two of run W's sign-off misses came from the floorplan, and run X2 starts
again from the floorplan with both changed (commit ae27f4a).

The functional setup miss of -134.4 ps sat on the scan ports of the
partitions' chains, which stood on the west edge. The path from
``u_port3/scan_out[0]`` to ``scan_out[15]`` took 301 ps inside the
partition and 440 ps over six repeaters across the die, against a budget of
0.5 ns outside. The partitions' scan pins are in the middle of their north
edges, so their ports now stand beside them: chains 0 to 4 on the west edge
and 15 to 19 on the east edge just north of the partitions, chains 5 to 14
on the south edge in the channels east of the second and third partitions.

The drop of 2.47% sat at the descriptor SRAMs. Sign-off's solver feeds each
macro's current in along the row through its centre. With the old grid one
M5 strap pair crossed a descriptor SRAM, and the largest currents in the
solver's output were its three M5-to-M6 crossings there, about 3.0 mA each
out of the SRAM's 11 mA::

  M5  294.4400  116.5920  M6  294.4400  116.5940  3.004e-03
  M5  294.4400  105.7940  M6  294.4400  105.7940  2.999e-03
  M5  294.4400   94.9940  M6  294.4400   94.9940  2.946e-03

The same solver (OpenROAD's analyze_power_grid with the via and layer
resistances that sign-off uses, every M7 strap a source) was run on run W's
macro placement with each grid, with the sign-off run's macro powers and no
cell current::

  grid                                             worst at      drop (mV)
  run W                                            descriptor    17.1
  core M5 2.7 um, M6 5.4 um, partition M6 2.7 um   partition      7.1
  same, M7 5.4 um                                  partition      5.8
  same, partition M6 1.35 um                       bitmap SRAM    5.5
  same, core M5 0.216 um wide                      partition      3.8
  core M5 as run W, SRAM M5 straps 1.35 um         bitmap SRAM    3.8

The last grid keeps the core M5 straps as they were, so the standard cell
area loses no more routing to the grid, and uses only the via arrays that
run W's DRC passed. Sign-off's own figure for it comes with run X2's
layout. Global routing of run X2 also keeps more of M2 and M3 free (0.5 and
0.35 against 0.25 elsewhere), since nearly all of run W's first detailed
routing violations were on M2, and repair on global routes gets a slew
margin of 20%, since run W's merge lines came out up to 81 ps over the slew
limit. The clock tree lifts the leaves of ``clk_half`` that are more than
70 ps ahead of its latest leaf, for run X's late spare-line leaves.

16. Flat timing: the core clock had no port reference
=====================================================

Flat timing on run W's sign-off files (section 14) read -594.6 ps of setup
on the top's ports where the level read -134.4 ps. Term by term, the flat
output path from ``hdr1_data[50]$_DFFE_PP_`` to ``hdr1_data[50]`` had the
same launch clock and data arrival as at the level (1,114.6 ps), but its
required side counted from 0.0 ps where the level took the mean arrival of
580.6 ps, and -594.6 + 580.6 = -14.0 ps is the level's slack. The top's
SDC picks each port's reference register with ``at_mean_arrival`` while it
is read, and the core clock gate's enable is tied high. OpenSTA passes no
rising edge through a gate whose enable is held at 1, so ``clk_core`` had
no register to refer to and its budgets fell back to the ideal edge. The
check cut the tied pins only after reading the SDC.

The check now sets every clock gate's ENA and SE pins to don't care
(``set_logic_dc``) before the SDC is read, which leaves the netlist and its
parasitics as they are. Figures on run W's sign-off files, in ps (setup and
hold)::

  mode, corner   before            after             level
  func SS        -594.6 / -559.7   -162.3 / -59.2    -134.4 / -59.2
  func FF        -176.0 / -354.7    +25.1 / -42.8     +84.1 / -42.8
  shift SS       +373.1 / -559.7   +373.1 / -59.2    +373.1 / -59.2

Hold now matches the level at both corners. The worst flat setup paths are
the functional scan inputs into the partitions (``scan_in[19]`` to a scan
input inside ``u_port3``, -162.3 ps), which the level sees at the
partition's pin (-83.0 ps). About 42 ps of the difference is the reference
itself: ``sta`` alone has no OpenROAD database, so the sign-off package's
list of pins to leave out of the mean is empty, and SRAM clock pins and the
partitions' flip-flops count in it (the chosen reference was an SRAM clock
pin at 623.0 ps against the level's 580.6 ps). That part is a weakness of
the check and stays listed. Func TT and shift FF were not rerun.

17. Run X routed, and its database lost
=======================================

Run X (the tree of commit 9486b29, global routing of section 10) was routed
in detail at 8 threads in 2 hours 30 minutes, with a peak of 30.9 GB. The
router's violation counts per pass::

  iteration 0   36,148
  iteration 1    5,208
  iteration 2    2,902
  iteration 3      169, then 1, 0

The antenna check after routing found no violation. The final stage, with
SS and FF loaded together, read setup -487.7 ps over all paths
(``scan_en``), -58.6 ps functional and hold -47.9 ps (the two-corner
session's hold, which is not sign-off's), and the GDS was written.

Its sign-off run had started when the machine was replaced, and the build
folder, with run X's routed database and GDS and run X2's placement, was
lost with it. Run X was never signed off, and its layout picture was not
committed. The figures above come from the stage logs read before the loss.
Run X2 (section 15) is the next layout of the top, built again from its
commit.

18. Run X2 built again: the tree's slow nets and its balance
=============================================================

With the build folder lost, run X2 was built again from synthesis. The
first tree on it (commit dbeb51e) split the sinks of slow clock nets
(over 70 ps at SS with placement estimates) into groups behind buffers, but
left four nets whole, whose sinks formed one group::

  clock_tree: clknet_4_11_0_clk_half_top27297 103.0 ps over 11 sinks, not split
  clock_tree: clknet_3_2_1_clk_qtr 119.3 ps over 7 sinks, not split
  clock_tree: clknet_3_0_1_clk_qtr 94.2 ps over 16 sinks, not split

Such a net is slow because its driver stands far off or is itself driven
slowly, so its group now gets a buffer at its centre as well (commit
9fd22c6). The next try stopped in the first estimate after the SRAM
section, ``[ERROR EST-0104] inconsistent parasitics state``, and the split
was moved behind that section (commit 772ccc1). It then found 9 slow nets
and put their 125 sinks behind 24 buffers, and a second pass found none.

That tree balanced the groups to a target of 565.3 ps, but left the
partitions at 586.5 ps and ``clk_qtr`` at 584.3 ps, since delay buffers
were counted by rounding and a BUFx8 on the partitions' trunk adds more
than the 23 ps step. Buffers are now counted down, so that no group goes
more than 5 ps past the target, and the trunk gets one trunk buffer a
round (commit b52f076). The tree that was kept reads, in ps::

  clock_tree: partitions    clk_core    554.2
  clock_tree: core          clk_core    565.3
  clock_tree: half          clk_half    575.5
  clock_tree: qtr           clk_qtr     560.4
  clock_tree: clk_half mean 563.4 ps, latest leaf 615.5 ps, 84 early leaves delayed

Flat clock report on the tree, with placement estimates at both levels
(``make checks-clocks CHECKS_SOURCE=4_cts``)::

  SS  clk_core  31283   498.9   593.2   94.3   590  fail
      clk_half   5993   497.8   594.8   97.0   700  pass
      clk_qtr     101   499.5   555.7   56.3   700  pass
      worst related-clock difference 67.8 ps, pass
  FF  clk_core  31283   297.5   352.5   55.0   590  pass
      clk_half   5993   292.1   364.5   72.4   700  pass
      worst related-clock difference 42.2 ps, pass

Against run X the ``clk_half`` skew fell from 117.4 to 97.0 ps and
``clk_core`` stays within the skew limit, but its latest flip-flop
(``u_refcnt/g_port[0].u_queue/threshold[1][3]``) comes 3.2 ps past the
latency limit; the clock port's buffer added 18.5 ps to every clock.

After the tree and its repair the SS session read setup -303.6 ps over all
paths and -133.5 ps functional, from a configuration register in
``u_regs`` to ``u_qmgr3``'s age counters across 74 ps of skew and a
290 ps repeater chain. The FF hold session found 8,234 endpoints (worst
-119.0 ps), inserted 5,377 buffers and stopped at -82.9 ps (RSZ-0064);
the SS session repaired 425 endpoints with 609 buffers.

Global routing gained setup repair on functional paths (commit c14576f):
scan_en and test_mode are held false while ``repair_timing -setup`` runs.
Its first try stopped after the repair on ``reset_path``, which OpenROAD
does not have; ``unset_path_exceptions`` takes its place. In that try the
repair took functional setup from -135.1 ps (569 endpoints) to +0.7 ps
with 103 threshold-voltage swaps, 16 upsized cells and 5 buffers.

19. Flat timing: what the port reference holds
==============================================

Section 16 put about 42 ps of the flat port paths' difference down to the
reference, with the SRAMs' clock pins in the mean. The flat session was
tried in OpenROAD with the LEFs read, so that the sign-off package's SDC
leaves the SRAMs out, on run X2's tree with placement estimates at both
levels (func, SS). A flat link in OpenROAD keeps no partition instance for
``read_spef -path``, and ``-hier`` left the nets through the partitions'
pins without parasitics, so the levels' SPEFs had to be joined into one.
The figures were the same as OpenSTA's to the tenth of a ps (setup
-154.6 ps, hold -245.1 ps). The SRAMs are a few dozen of 31,250
``clk_core`` clock pins and move the mean by well under 1 ps. The offset
is the partitions' 18,616 flip-flops, which the level leaves out, since
the partition is a block there: the top's own registers averaged 533.5 ps
against a flat mean of 510.6 ps. The check therefore stays in OpenSTA, and
the offset is part of what flat timing compares.

The same work found that ``with_output_to_variable`` catches an error in
the SDC and goes on, so a bad line ended the read without a word. The
check now captures the read itself and stops on an error (commit
cbe82cd); a case with an unknown option passed through the old script and
stops the new one.

20. Run X2 routed
=================

Global routing of run X2 found no overflow (20.1% of the resources used,
1.85 m of wire). Its setup repair on functional paths took them from
-135.1 to +0.7 ps, and after the incremental routes the SS session read
-7.2 ps functional (-499.2 ps over all paths, ``scan_en``). The FF hold
session took hold from -53.9 to -13.9 ps, and the SS session from -8.6 to
+5.1 ps.

Detailed routing ran at 14 threads and took 64 minutes from the start of
the stage (58.8 minutes in the router's passes), against 2.5 hours at 8
threads for runs W and X, with a peak of 33.4 GB. The violation counts per
pass::

  iteration 0   24,394
  iteration 1    3,611
  iteration 2    2,122
  iteration 3      171, then 49, 25, 24, 24, 0

The first pass had a quarter fewer violations than run X's (36,148), with
M2 and M3 kept freer in global routing. The antenna check after routing
found no violation, so no repair round ran.

21. Sign-off run on run X2
==========================

The sign-off run on run X2 (commit ad03ff5, 8 jobs, 38 minutes) left out
DRC, which takes most of a top's run, and the bench, coverage and mutants,
which CI runs on the same RTL. Its verdict::

  SIGNOFF FAIL tm_top (not signed off): 18 passed; failed: ir, levels, goals;
  open: size, slack, clocks, electrical; not applicable: frozen, antenna,
  rebuilt, faults; not run: bench, coverage, mutants, drc, record

The ``ir`` check failed only on its pending row: the drop is 0.69% on VDD
and 0.68% on VSS, under the 1.0% limit, against 2.47% on run W, so the
row was removed. ``goals`` failed because the bench did not run.
``levels`` failed because the partition's GDS had been written again
after its own sign-off run, from the same DEF, so that run did not judge
this GDS. The partition's run on the current GDS (6 jobs) gave
``SIGNOFF PASS tm_port: 28 passed`` again, and the top's ``levels`` check
alone then passed. Routing, LVS,
equivalence, gate simulation, crossings, grid, power and the constraint
checks pass. The open items against run W, in ps::

  item                         run W                    run X2
  setup, func SS               -134.4                   -15.9 (hdr0_ready)
  output setup, func SS        --                       -14.6 (hdr0_data[64])
  hold SS / TT / FF            -59.2 / -43.7 / -42.8    -45.9 / -40.3 / -39.0
  slew pins over 320 ps, SS    35 (worst 401)           17 (worst 413.6)
  clock slew at TT             62 pins, 100.3           21 pins, 67.1
  clock port buffer            missing                  pass
  IR drop                      2.47%                    0.69%

The worst hold paths run from the merge unit's ``clk_half`` registers
(``accepted_position``) into scan inputs of ``clk_core`` flip-flops in
the queue managers and count banks, across the two clocks' skew; the FF
hold session after global routing had stopped at -13.9 ps there.

The project's flat clock report on the sign-off netlists and parasitics::

  SS  clk_core  31283   450.6   545.7    95.1   590  pass
      clk_half   5993   478.8   580.4   101.6   700  fail (skew)
      clk_qtr     101   472.1   539.8    67.8   700  pass
      worst related-clock difference 83.9 ps, pass
  FF  clk_core  31283   269.9   332.3    62.4   590  pass
      clk_half   5993   287.4   368.1    80.7   700  pass
      worst related-clock difference 66.7 ps, pass

Routed, ``clk_core`` came 47 ps under the placement estimate of section 18
and inside the latency limit; ``clk_half`` misses the skew limit by
1.6 ps inside the merge unit. The SLVT share is 0.3% at the top (349 of
116,996 cells) and 0.0% in the partition.

The project's other checks on the same files: the scan shift passes on
all 40 chains (37,382 flip-flops), the levels' IR drops add up to 1.04%
against 2.0%, and flat timing reads, in ps::

  mode   corner  setup    hold
  func   SS      -50.0    -45.9
  func   FF     +147.6    -39.0
  shift  SS     +363.1    -45.9
  shift  FF     +634.4    -39.0

The flat setup miss is ``ing3_sop`` into ``u_port3``'s ingress registers,
whose budget counts from a flat mean clock arrival that holds the
partitions' flip-flops (section 19); hold equals the top's own.
