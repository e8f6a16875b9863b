.. ---------------------------------------------------------------------------
.. port_placement.rst : first placements of the partition
.. ---------------------------------------------------------------------------

=================================
First placements of the partition
=================================

1. Runs
=======

The partition was placed five times from the first complete RTL, with the
outline of the first synthesis (125.118 x 64.8 um core) and the flow
constraints ``tm_port_flow.sdc``. Timing is read at SS with the flow's OCV
derates and placement parasitics. The functional figure leaves out paths that
start or end on ``test_mode``, ``scan_en`` and the scan ports.

2. Results
==========

Every run missed on the scan ports first. ``test_mode`` reaches each
``scan_out`` through one AND gate, and the flow constraints give that path
500 ps outside at each end of a 1,000 ps cycle::

  Startpoint: test_mode (input port clocked by clk_core)
  Endpoint: scan_out[0] (output port clocked by clk_core)
                             -217.8   slack (VIOLATED)

The one functional miss was ``rst_n`` to ``ing_ready``, which must leave
within the ingress budget although ``rst_n`` also feeds the synchronous reset
of all 4,638 flip-flops. In run C the port buffers were the kit's weak hold
buffer::

  [INFO RSZ-0027] Inserted 173 HB3xp67_ASAP7_75t_L input buffers.
  [INFO RSZ-0028] Inserted 564 HB3xp67_ASAP7_75t_L output buffers.

and in run D the reset tree still read::

    16   38.9  221.1   77.9  379.4 ^ input2651/Y (BUFx2_ASAP7_75t_SL)
    10   15.3   90.0  111.6  491.0 ^ u_ingress/_12992_/Y (BUFx2_ASAP7_75t_SL)
                             -59.3   slack (VIOLATED)

The following table gives the five runs.

===== ======================================== ========= ========== =========== ======== ========== ==========
Run   Change                                   WNS (ps)  TNS (ns)   Functional  Hold     Overflow   Cell area
===== ======================================== ========= ========== =========== ======== ========== ==========
A     first flow, four chains                  -175.3    -37.2      -15.6       5.9      0          3,808 um2
B     buffer at every port                     -172.2    -2.5       -5.7        40.6     0          3,857 um2
C     five chains, new netlist                 -208.4    -132.0     -60.8       40.6     0          3,857 um2
D     kit's dont-use list in placement too     -217.8    -9.5       -59.3       31.2     0          3,819 um2
E     repair with scan-port budgets at zero    -485.3    -759.0     +7.2        20.1     0          3,827 um2
===== ======================================== ========= ========== =========== ======== ========== ==========

Hold is read with ideal clocks and is no measure before the clock tree.

3. Cause and fix
================

The placement stages did not apply the dont-use list, so timing repair and
``buffer_ports`` could pick the kit's ``*xp*`` cells, which the platform bars.
Every stage now applies the synthesis list, and TNS fell from -132 to -9.5 ns
(runs C and D).

Timing repair stops on the worst endpoint when it cannot improve it, so the
scan-port paths, which no repair can meet, held it off the reset path. With
the scan-port budgets set to zero in a scratch session on the database of run
D, the same ``repair_timing -setup`` took the reset path to +1.9 ps in seven
moves (five resized cells, one buffer), and the partition then had no setup
miss at all::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -59.257 |      -59.3 |      -59.3 |      1 | ing_ready
    final |       0 |       5 |        1 |      0 |     0 |    +0.0% |    1.853 |        0.0 |        0.0 |      0 | ing_ready

The detailed placement stage of the partition now runs its timing repair with
the scan-port delays at zero, and run E meets every functional path (+7.2 ps).
The report stage reads the unchanged constraints. There the ``scan_en`` tree,
15 buffers deep after slew repair and left so because it meets a zero budget,
misses by 485 ps against the 500 ps input delay, and all 4,652 scan enables
add up to the TNS. ``scan_en`` is held at zero in the functional sign-off mode
and has 10 ns in the shift mode, so these misses go once the partition's flow
constraints give the scan ports the top's treatment (no outside delay at the
core rate).

4. Not checked
==============

Hold, clock skew and routing were not run. The scan-port budgets were not
changed in the constraints.
