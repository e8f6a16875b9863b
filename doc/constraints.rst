.. ---------------------------------------------------------------------------
.. constraints.rst : timing constraints of both levels and modes
.. ---------------------------------------------------------------------------

=====================================
Tubingen-TM constraints
=====================================

1. Design
=========

The tile is timed at 1.0 GHz at SS in the functional mode and at 100 MHz in
scan shift. Each level has two sign-off SDC files, one per mode, and one flow
SDC in which ``test_mode`` and ``scan_en`` are left free so that the flow
repairs shift paths as well as functional ones. SDC times are in ps and loads
in fF. The files are listed below.

============================= ======== ======== =========== =========
File                          Level    Mode     test_mode   scan_en
============================= ======== ======== =========== =========
constraints/tm_top_func.sdc   tm_top   func     0           0
constraints/tm_top_shift.sdc  tm_top   shift    1           1
constraints/tm_top_flow.sdc   tm_top   flow     free        free
constraints/tm_port_func.sdc  tm_port  func     0           0
constraints/tm_port_shift.sdc tm_port  shift    1           1
constraints/tm_port_flow.sdc  tm_port  flow     free        free
============================= ======== ======== =========== =========

Sign-off reads the layout flat, so the files name ports and leaf pins only.
Objects inside the design are found by query, never by a flat name.

2. Clocks
=========

The clocks of both modes are listed below. Setup uncertainty is 3% of the
period of the capture clock, and hold uncertainty is 8 ps for every clock.

========= ===================================== ======== ======== =============
Clock     Source                                func     shift    Setup margin
========= ===================================== ======== ======== =============
clk_core  port ``clk_core``                     1000 ps  10 ns    30 ps
clk_half  GCLK of ``u_clkgen.u_gate_half``      2000 ps  none     60 ps
clk_qtr   GCLK of ``u_clkgen.u_gate_qtr``       4000 ps  none     120 ps
clk_reg   port ``clk_reg``                      10 ns    10 ns    300 ps
========= ===================================== ======== ======== =============

``clk_half`` and ``clk_qtr`` are generated clocks on the outputs of the two
divider gates (``ICGx1_ASAP7_75t_R``), which are found among the ICG cells by
instance name. They are created with ``-edges {1 2 5}`` and
``-edges {1 2 9}``, so that every rising edge is a ``clk_core`` rising edge
and the high phase is one ``clk_core`` high phase. A path from ``clk_core``
into a divided clock is therefore timed in one ``clk_core`` period, and so is
a path back. OpenSTA takes the uncertainty of the capture clock on such a
path, which gives 60 ps into ``clk_half``, 120 ps into ``clk_qtr`` and 30 ps
into ``clk_core``. No inter-clock uncertainty is set.

In shift, ``test_mode`` holds both divider gates open, so the divided clocks
are ``clk_core`` and no clock is defined for them. The partition has
``clk_core`` only.

3. Tile interfaces
==================

3.1 Port budgets
----------------

Every port delay counts from the mean clock arrival at the port registers,
given by ``at_mean_arrival`` from the sign-off package, and every minimum
delay is 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
drives 10 fF. The budgets outside the tile are listed below.

============ ========= ========= ========= ==========
Prefix       Side      Clock     Input     Output
============ ========= ========= ========= ==========
``ing``      south     clk_core  400 ps    400 ps
``hdr``      east      clk_core  450 ps    450 ps
``mw_``      north     clk_half  1000 ps   1000 ps
``rel_``     north     clk_half  900 ps    900 ps
``sch_``     east      clk_qtr   1600 ps   2000 ps
``reg_``     west      clk_reg   4000 ps   4000 ps
``scan_``    see note  see 3.3   2000 ps   2000 ps
============ ========= ========= ========= ==========

The scan ports of the partitions' chains stand next to their partitions on
the west, south and east edges, and those of the top's own chains on the
west edge (the floorplan document, section 7). In shift every functional
port keeps its budget against ``clk_core`` (or ``clk_reg`` for ``reg_``),
because registers still drive the outputs while they shift.

3.2 Phase outputs
-----------------

A neighbour on ``clk_core`` samples ``mw_phase``, ``rel_phase`` and
``sch_phase``, so each toggle must arrive at most 450 ps before the next
``clk_core`` edge and never at the launching edge. Each of these ports
carries a second output delay against ``clk_core`` (``-add_delay``, 450 ps
maximum, 0 minimum, from the mean ``clk_core`` arrival) beside the budget of
its own prefix. The maximum gives the setup check at the next ``clk_core``
edge and the minimum the hold check at the launching edge. In this form the
sign-off port budget check still passes (section 7).

3.3 Scan ports
--------------

Chain 20 holds the ``clk_reg`` flip-flops, so ``scan_in[20]`` and
``scan_out[20]`` are timed against ``clk_reg`` and every other scan port
against ``clk_core``. In the functional mode and in the flow the scan ports
carry a delay of 0, because their setup is judged at 10 ns in shift. Scan
outputs are constant in the functional mode.

4. Partition port budgets
=========================

The partition is placed along the south edge of the tile. Its ingress pins
face the tile's south pins, and its north pins face the top's boundary
registers in the staging row directly north of it, across at most 12 um of
channel and about 30 um of route. Every lane between the partition and the
top is registered at both ends. The budgets below are derived from that
floorplan, and ``signoff/tm_port.toml`` holds the partition to them in both
modes.

============================================ ====== ========== ==================================
Ports                                        Dir    Outside    Basis
============================================ ====== ========== ==================================
``ing_*`` inputs                             in     550 ps     tile budget plus the top's share
``ing_ready``                                out    450 ps     tile budget plus the top's share
``hl_*``, ``dl_*``, ``fd_*``                 out    500 ps     half of the cycle
``seg_ready``, ``slot_ready``                out    500 ps     half of the cycle
``seg_valid``, ``seg_segment``               in     500 ps     half of the cycle
``slot_valid``, ``slot_index``, ``fl_*``     in     500 ps     half of the cycle
``half_phase``                               in     500 ps     half of the cycle
``cl_*`` (chunk lane)                        both   550 ps     captured on ``clk_half``
``rst_n``                                    in     300 ps     also gates ``ing_ready``
``scan_*``, ``test_mode``, ``scan_en``       both   500 ps     flow only, 2.0 ns in shift
============================================ ====== ========== ==================================

The figures follow from these shares:

* Ingress. The tile gives 400 ps outside. The top adds its port buffer and
  the route from the tile's south pins to the partition's (about 50 ps), so
  the partition was first given 450 ps each way. Flat timing of the routed
  tile (run X3E, func at SS) read the inputs 18.4 ps short in port 3's
  ingress unit: the top's buffer and route took about 88 ps there, and
  port 3's ingress registers see the clock up to 68 ps before the tile's
  mean arrival, from which the tile's budgets count. From that path and the
  partition's own slack on it, the tile leaves the partition's ingress
  inputs about 530 ps, so they carry 550 ps from run K on, and the flow
  repairs them to 560 ps. ``ing_ready`` keeps 450 ps.
* Lanes. The top's share after a partition output is about 270 ps: a buffer
  and 30 um of route (40 ps), the setup time of a scan flip-flop at SS
  (up to 100 ps), the skew limit between the partition's and the top's
  registers (100 ps) and the setup uncertainty (30 ps). The cycle is split
  evenly at 500 ps, which leaves both sides the same margin. Inputs are the
  mirror case.
* Chunk lane. The top captures it on ``clk_half``, whose capture uncertainty
  is 30 ps larger, and the skew at crossing registers is held to a working
  target of 50 ps, so 50 ps is added on both directions.
* Reset. ``rst_n`` is the top's ``core_rst_n``, which also gates ``ing_ready``
  combinationally. That path must leave 450 ps outside the partition, so
  ``rst_n`` must arrive within 300 ps, which leaves 220 ps across the
  partition from the north pin to the south pin. The top must therefore
  deliver ``core_rst_n`` to the four partitions within 300 ps of the mean
  clock arrival. The fanout inside the partition is still met, since its
  flip-flops have the rest of the cycle.

5. Exceptions
=============

Every exception has its reason in a comment right above it in the SDC. The
exceptions are listed below.

=================================================== =============== ===============================================================
Exception                                           Modes           Reason
=================================================== =============== ===============================================================
``set_case_analysis`` on ``scan_en``, ``test_mode`` func, shift     fixes the mode, 0 and 0 in func, 1 and 1 in shift
``create_generated_clock`` on divider gate outputs  func, flow      the divided clocks are made by clock gates inside the tile
``set_max_delay 1000 -ignore_clock_latency``        all             register handshake between ``clk_reg`` and ``clk_core``
``set_false_path -hold``, same clocks               all             hold has no meaning between asynchronous clocks
``set_max_delay 1000``, hold cut, from both resets  all             asynchronous assertion, release through ``tm_reset_sync``
``create_generated_clock clk_core_tree``            flow only       OpenSTA does not time through the always-enabled gate
=================================================== =============== ===============================================================

The handshake bound covers both directions between ``clk_reg`` and
``clk_core``. The request and acknowledge levels pass through ``tm_sync``,
and the address, write data and read data are held stable while the
synchronised level qualifies their capture, so only the spread between the
bits of one transfer matters. One ``clk_core`` period (1.0 ns) is the
longest bound that the specification allows. The reset bound also covers
the combinational gating of every ready and acknowledge output by the
asynchronously asserted reset. No multicycle path is set anywhere.

6. Flow constraints
===================

The flow SDC of the top differs from the sign-off SDC in one clock. An ICG
whose ENA or SE is held at 1 passes no rising edge in OpenSTA (the CLK to
GCLK arc is disabled as constant). In ``tm_clkgen`` the gate of the core
branch (``u_gate_core``) has ENA tied high, and every ``clk_core`` register
of the top hangs behind it. Without a fix the flow leaves about 27,000
registers and the partitions' clock pins untimed. The flow SDC therefore
puts a generated clock ``clk_core_tree`` (divide by 1, source the
``clk_core`` port) on that gate's output, and the ``clk_core`` port budgets
and crossing bounds of the flow name it together with ``clk_core``.

The generated clock must take the port as its source. With the gate's CLK
pin as the source, OpenSTA does not return from ``check_setup``. Because the
disabled arc also hides the gate from the source latency, ``clk_core_tree``
misses the trunk up to the gate and the gate delay (some 20 to 40 ps at SS,
an estimate from the cell's tables, not measured on a tree). Paths
between ``clk_core_tree`` and the divided clocks are therefore pessimistic
for hold and optimistic for setup by that amount in the flow, and sign-off,
which times the gate itself, is the reference for them.

In shift the same effect hits the divider gates, whose SE is held at 1 by
``test_mode``. Sign-off times them, and the flow SDC leaves ``test_mode``
free, so the flow does not meet it.

7. Checks
=========

CI holds each level's sign-off SDCs to the limits with an early sign-off
run. The results of the runs made so far are listed below.

================================= ================================= ===========================================
Run                               Input                             Result
================================= ================================= ===========================================
``tm_port`` early, both modes     placed partition, early RTL       PARTIAL, sdc, constrained, exceptions pass
``tm_top`` early, both modes      scratch synthesis, partition      PARTIAL, sdc (23 items), constrained and
                                  as an empty black box             exceptions (16, all with reasons) pass
================================= ================================= ===========================================

The top run was made on a netlist without the partition's views, so paths
into and out of the partitions were not judged. Neither run had a clock
tree, so the reference pins of the port delays and the skew at port
registers are judged only by a whole sign-off run, which has not been made.

``flow/checks/check_floorplan.py`` holds the placed partition and the flow
settings to the floorplan and scan targets. Its rules and tolerances are
listed below. A rule that fails while its row stands in ``signoff/pending``
reads OPEN, and one that passes with a row fails until the row is removed.

==================== ====================================================================
Rule                 Target
==================== ====================================================================
utilisation          cells and macros fill 54% of the partition core, within 2 points
channels             at most 12 um between partitions (``channel`` in the top floorplan)
keepouts             no cell within 10 um of a macro's pin edge, and no row piece
                     narrower than 14 um between a macro and a west or east core edge
pin_sides            ``ing_*`` on the south edge, every other signal pin north, on M5
macro_orientation    SRAMs at the west and east core edges, pin edges facing the logic
layers               signal routing up to M5 in the partition and M7 in the top
dont_use             no SDF* or ICG* cell barred, and the list handed to the flow
chains               at most 1,000 flip-flops, never clk_core with clk_reg, never
                     ending on a synchroniser's first stage
==================== ====================================================================

Every rule is seen to fail on ``tests/cases/floorplan_bad``, which
``flow/checks/test_check_floorplan.py`` builds and checks.
