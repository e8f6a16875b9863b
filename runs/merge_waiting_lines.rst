.. ---------------------------------------------------------------------------
.. merge_waiting_lines.rst : ingress rate and the write merge's waiting lines
.. ---------------------------------------------------------------------------

================================================
Ingress rate and the write merge's waiting lines
================================================

1. Cause
========

The bench's ``workload`` run reads ``ingress_beats_per_kcycle`` 999 against
the goal of at least 1,000, on the RTL of the freeze and in every sign-off
run since. A probe of ``ing_ready`` in the bench (a display of every cycle in
which a port's offered beat was not taken, not committed) counted 11 such
cycles in the 2,048-byte phase, 9 on port 1 and 2 on port 0.

In that phase each chunk lane carries about 97% of its beats. A port whose
beats 0 to 2 are stored is pending, and in the merge of the freeze it gets
``cl_ready`` for its beat 3 only when it is granted. When two or more ports
are pending at one edge, all but one lose a lane beat for every edge that
they wait. The lane cannot make the beat up faster than its 3% of idle
beats, so the loss reaches the packing buffer's read port and then the
payload FIFO. Payload FIFO depths of 17 to 32 gave 997 to 999, so the depth
does not remove it.

2. Change
=========

Each port gets a waiting line, a register of a whole line without the port
bits (1,192 flip-flops). At the edge that takes beat 3, the three stored
beats and beat 3 move into it, and the beat registers are free for the next
chunk. The round-robin grant picks among waiting lines, one edge ahead as
before, and a pending port gets ``cl_ready`` for its beat 3 when its waiting
line is empty after the present edge or is granted for the next. While
``mw_ready`` stays high, a waiting line is granted within four edges and a
port completes at most one line in four edges, so no lane waits for the
merge. The line reaches the output register one ``clk_half`` cycle later
than before.

A cheaper form was tried first: a 328-bit register per port for beat 3
alone, which left the line in the beat registers until it was granted.
Granted only after beat 3 had arrived, it lost more beats (27 stalled
cycles, 998). Granted on the pending state as before, with beat 3 held
when the grant missed it, it also reached 1,000 on the bench's workload,
but a port that waits more than one edge still loses beats when three or
four ports collide, so it was not taken.

3. Bench results
================

The following table compares the bench figures that the change moves, from
``signoff run signoff/tm_top.toml --only design,bench`` on the RTL of the
freeze and on commit ``bc6a7a5``. Both runs passed the 14 bench items.

=================================== ========== ==============
Figure                              Freeze     Waiting lines
=================================== ========== ==============
ingress_beats_per_kcycle            999        1,000
stalled ingress cycles (probe)      11         0
partial_writes_per_kcycle           91         95
writes_per_kcycle                   418        419
header_latency_mean_80              184        177
header_latency_mean_2048            1,138      1,073
header_latency_mean_mixed           650        593
enq_latency_cycles                  12         12
held_header_latency_cycles          286        288
close_burst_193_stall_cycles        34         28
=================================== ========== ==============

Coverage (``signoff run --only coverage``), the mutants at the top
(``--only mutants``, 2 of 2 items), the four-state run and ``signoff run
--early`` on the new synthesis netlist passed.

4. Cost
=======

The synthesis of the top (``make tm_top-synth``) counts the following.

=========================== ============ ===============
Figure                      Freeze       Waiting lines
=========================== ============ ===============
tm_merge cells              17,219       23,734
tm_merge flip-flops         5,960        10,732
tm_top cells, partitions    90,965       97,411
and memories aside
tm_top flip-flops           18,808       23,580
=========================== ============ ===============

The top's 19 ``clk_core`` scan chains held 984 flip-flops each in run X3G,
so 4,768 more flip-flops need more chains. The change gives the top 25
``clk_core`` chains and the tile 46 (``scan_in[45:0]``), and the stitch of
the trial layout below put 931 to 939 flip-flops on each.

The size bar, already missed, moves further away (section 5 of the README's
open items).

5. Trial layout
===============

Run M1 takes the change through the top's flow (``make tm_top-grt`` on
commit ``bc6a7a5``, outside the main line), with the partition rebuilt from
the same flow as run K. The stage figures next to run X3's, read from the
stage reports at SS unless marked::

  Figure                              Run X3      Run M1
  cells fill the free area at gpl     20.8%       23.5%
  clk_half mean at the tree           563.4 ps    602.3 ps
  clk_half latest leaf                615.5 ps    651.8 ps
  clk_core_tree latest sink           498.8 ps    518.4 ps
  functional setup after the tree     -133.5 ps   -164.8 ps
  FF hold endpoints after the tree    8,234       14,165
  FF hold at the tree's session       -119.0 to   -162.5 to
                                      -82.9 ps    -143.6 ps
  functional setup at global routing  -7.0 ps     -11.3 ps
  global routing overflow             0           0 (20.4% used)

The figures at global routing are the main session's, before its hold
sessions. The FF hold session at global routing started on 8,885 endpoints
(run X3: 3,848), the worst at -95.1 ps on the scan input of a beat
register, and ran for 85 minutes on one thread. It inserted 11,067 hold
buffers (run X3: 4,376) and left hold at -9.4 ps (run X3: -0.9 ps); the SS
session took hold from -3.7 to +6.3 ps (run X3: -18.4 to +5.4 ps), with
functional setup unchanged at -11.3 ps.

Detailed routing (``make tm_top-drt``, 14 threads) then routed run M1 with
31,082 violations after the first pass and 0 after the seventh, in 47.1
minutes with a peak of 35.4 GB, and the antenna check found no violation.
The ECO rounds, the final stage and sign-off were not run on it.

Most of the hold misses lie on scan paths from the top's ``clk_core``
registers into the merge's beat registers, which the location-ordered
chains now pass through more often. A probe with propagated clocks at FF on
the tree's database (``report_checks -path_delay min``) read +99.5 ps on
one such path into ``g_port[1].g_beat[0].data[25]``, after the ten hold
buffers (113 ps) that the tree's session had put on it. The flow's own
stages time ``clk_core_tree`` from the gate, without its latency from the
port (a weakness already listed in the README), and this view and the
flow's disagree on these paths; the cause was not followed further.

The tree itself is about 40 ps later than run X3's. At run X3G the flat
clk_core insertion delay reached 555.4 ps against its limit of 590 ps, so
the limit may become the binding one for this layout.

6. Random packet lengths
========================

The change was made again in commit ``9b0eae5``, with the same bench
figures as in section 3 and 10,732 flip-flops in the merge at synthesis
(23,743 cells). It was then measured with packet lengths drawn uniformly
from 65 to 2,048 bytes, all four ports offering one beat per cycle, the
scheduler dequeuing every report at once, releases 4 to 20 cycles after
their headers and ``mw_`` and header outputs always ready. The stimulus was
a local copy of the bench that counted the beats taken per port in 12,000
cycles after a start of 3,000 cycles, and was not committed. Every stalled
cycle before the change was a full payload FIFO (``credit_used`` over 16 in
``port_ingress``), never the descriptor supply.

The following table gives the lowest and highest count over the four ports
for each seed.

====== ========== ================== =============== ==================
Seed   Queues     Freeze             Waiting lines   2,048 bytes,
       per port                                      freeze
====== ========== ================== =============== ==================
1      16         11,937 to 11,985   12,000          11,993 to 11,999
2      16         11,915 to 11,974   12,000          12,000
3      16         11,936 to 11,990   12,000          11,997 to 12,000
4      16         11,967 to 11,995   12,000          11,979 to 12,000
1      1          11,916 to 11,968   12,000          12,000
2      1          11,945 to 11,980   12,000          12,000
3      1          11,910 to 11,973   12,000          12,000
4      1          11,951 to 11,986   12,000          12,000
====== ========== ================== =============== ==================

With the waiting lines, 2,048-byte packets also gave 12,000 on every port,
and seeds 5 to 8 gave 12,000 with random lengths, with no stalled cycle in
any run.

7. Status
=========

The change is in the RTL since commit ``9b0eae5``, with 46 scan chains.
Runs X3G and K were made before it. A closed top layout of the new RTL
needs what run M1 shows beyond the stock flow: a clock tree that keeps
``clk_core`` within its limit with about 4,800 more ``clk_half`` sinks,
hold repair that does not treat the scan paths into the merge as misses
where a propagated view meets them, and the ECO rounds of run X3G's chain
on a new layout. The size bar moves further out, by 6,495 cells at
synthesis.
