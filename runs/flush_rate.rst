.. ---------------------------------------------------------------------------
.. flush_rate.rst : ingress beats lost to flush jobs, bench runs
.. ---------------------------------------------------------------------------

=============================================
Ingress beats lost to flush jobs: bench runs
=============================================

1. Fault
========

A port must take one ingress beat per cycle while the scheduler dequeues
every reported packet and both output ports are ready, whatever
FLUSH_DELAY is set to (Tubingen-TM tile interface, section 7). The RTL of
commit ``6d2007b`` loses a beat now and then when flush jobs run under
full-rate ingress: ``ing<p>_ready`` falls for one to three cycles with a
beat offered. The workload's windows run at the default FLUSH_DELAY and
read 1,000 on this RTL.

The bench's ``flush_rate`` run (commit ``b8123ad``) and ``make
flush-sweep`` (commit ``a48571e``) were run on the RTL of ``6d2007b``,
with Verilator 5.046, before any change to the RTL. Both fail on it.

2. Sign-off's bench check
=========================

``signoff run --only design,bench`` failed the bench at both levels on
the flush_rate run alone. Every other run passed, with the same figures as
before the change::

  FAIL  bench        15 of 16 items passed, 73 s
          fail run/test=flush_rate,seed=63: BENCH FAIL 29433.950 ns edge 29434: ing0_ready low
          with a beat offered, cycle 1149 of the window, FLUSH_DELAY 64, lengths 65 to 2,048 bytes

The partition read 7 of 8 with the same line. The run prints
``flush_ingress_beats_per_kcycle 999`` (2,499 of 2,500 beats on port 0)
and takes 1.3 s on its own.

3. Sweep
========

``make flush-sweep`` took 4.7 minutes with the build, at three runs at a
time. Each setting ran alone at seeds 1 to 50, with a 12,000-cycle window
after 3,000 cycles of traffic. The results are listed below.

=========== =============== =============== ========== ================================================
FLUSH_DELAY Lengths         Failing seeds   Lost beats Seeds (port, beats lost)
=========== =============== =============== ========== ================================================
0           2,048 bytes     1 of 50         2          44 (3, 2)
0           65 to 2,048     4 of 50         4          3 (0, 1), 10 (1, 1), 37 (0, 1), 46 (3, 1)
4           2,048 bytes     1 of 50         2          44 (3, 2)
4           65 to 2,048     4 of 50         4          3 (0, 1), 10 (1, 1), 37 (0, 1), 46 (3, 1)
16          2,048 bytes     1 of 50         2          44 (3, 2)
16          65 to 2,048     4 of 50         7          1 (1, 1), 3 (0, 1), 27 (3, 3), 35 (3, 2)
64          2,048 bytes     1 of 50         2          44 (3, 2)
64          65 to 2,048     1 of 50         2          25 (3, 2)
=========== =============== =============== ========== ================================================

The first held beat of seed 44 came at edge 9481, cycle 4191 of its
window, at every FLUSH_DELAY. FLUSH_DELAY 0 and 4 gave the same losses at
the same edges with uniform lengths too.

4. Choices and what is not covered
==================================

Before the open chunks were filled to 112 bytes, every queue held 16 bytes
of an open chunk from the priming packets, and the same sweep lost beats in
none of the 200 windows with 2,048-byte packets and in 2 of the 200 with
uniform lengths. With 112 bytes, the first payload beat of every second
2,048-byte packet of a queue closes a chunk right behind the close of the
packet before, which is the pair of closes that backs the writer up. A
trial of 24 seeds at FLUSH_DELAY 0 found losses only with the fill at 112
bytes, among fills of 0 to 112 bytes in steps of 16. Even so, only one
seed in 50 loses a beat with 2,048-byte packets.

The run's windows are 2,500 cycles after 1,000 cycles of traffic, and of
seeds 1 to 90 only seed 63 lost a beat in them. The same sweep built with
Verilator 5.032 gave other traces: no loss with 2,048-byte packets, and 10
of the 200 uniform windows with a loss. Seed 63 passes the short run there.

Mutants, coverage and the gate-level runs were not run with the new run on
this RTL. FLUSH_DELAY 256 and above are not part of the sweep.

5. With 24 entries
==================

With the payload FIFO at 24 entries, and no other change to the RTL, the
same sweep (``make flush-sweep``, 2 runs at a time, 343 s) lost no beat in
any of its 400 windows. ``signoff run --only design,bench,coverage`` passed
at both levels: the flush_rate run prints
``flush_ingress_beats_per_kcycle 1000``, every other run gives the figures
that it gave before, and the 193-byte burst of the closes run stalls
ingress for 14 cycles. With the six scan chains of commit ``caa8368`` the
same passes again, and the mutants catch 28 of 30 and 19 of 20 at the top
and 29 of 30 and 18 of 20 at the partition, where the flush token written
while another is on its way (``token_queued`` ignored) no longer survives.
The partition's gate-level runs passed in the sign-off of run L4
(``payload_depth.rst``). On commit ``caa8368`` the sweep again lost no
beat in its 400 windows (369 s).

