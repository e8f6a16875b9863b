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
