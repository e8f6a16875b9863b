.. ---------------------------------------------------------------------------
.. checks.rst : the project's own sign-off checks
.. ---------------------------------------------------------------------------

=====================================
Tubingen-TM project checks
=====================================

1. Design
=========

The ``signoff`` command judges each level on its own. It does not time the
tile flat, trace scan chains, measure the clock tree across the partition
boundary or add up the levels' IR drop. Six short scripts in ``checks/`` cover
these targets, and the tile is signed off only when they pass together with
``signoff`` at both levels. Each script exits with a non-zero status when its
check fails, and also when an input is missing, a tool stops, a report cannot
be read or a run exceeds its time limit. The scripts are listed below.

=================== ====================== =================================== ==========================
Check               Script                 Reads                               Make target
=================== ====================== =================================== ==========================
Four-state          four_state.py          RTL, or both synthesised netlists   checks-four-state
Scan shift          scan_shift.py          both layout netlists                checks-scan-shift
Clock report        clock_report.tcl       both layout netlists and SPEF       checks-clocks
Flat timing         flat_timing.tcl        both layout netlists and SPEF       checks-flat-timing
SLVT share          slvt_share.py          both layout netlists                checks-slvt
IR drop sum         ir_sum.py              both levels' signoff reports        checks-ir
=================== ====================== =================================== ==========================

``make checks`` runs all six and fails if any of them fails. ``make
checks-four-state-netlist`` runs the four-state simulation on the synthesised
netlists, and ``make checks-cases`` runs the bad inputs of section 9.

2. Inputs and running
=====================

By default the layout checks read what ``signoff`` wrote for each level under
``build/signoff/<level>/``. These are the final netlist ``layout/final.v``,
the extracted parasitics ``parasitics/slow.spef`` and ``parasitics/fast.spef``
and the report ``report.json``. The partition netlist is read once and linked
under each of ``u_port0`` to ``u_port3``, and its SPEF is read with ``-path``
for each copy.

The make variable ``CHECKS_SOURCE`` can name a flow database instead, for
example ``make checks-clocks CHECKS_SOURCE=3_2_place``. The netlist of each
level is then written from ``build/<level>/pnr/<stage>.odb`` (or ``final/``
for the final stages) by ``checks/level_views.tcl``, and parasitics are
estimated from placement. Before clock tree synthesis the clock report must
fail, and timing figures from such a run are estimates.

The OpenSTA sessions read the ASAP7 NLDM Liberty of one corner (SS or FF)
and the macros' typical views. Reports and logs are written to
``build/checks/``. Every tool runs with a time limit of one hour, and
Verilator builds with 4 threads.

3. Four-state simulation
========================

``four_state.py`` simulates ``tm_top`` in Icarus Verilog, with the macro
models of ``rtl/models/`` and the kit's own Verilog of ``ICGx1_ASAP7_75t_R``
read in place. The testbench is generated from the top's port list. Every
input is driven to zero, both resets are asserted for 20 ``clk_core`` cycles
and released, and the design then runs idle for 400 cycles, which covers the
initialisation after reset. In the last 100 cycles every control output is
sampled at each falling edge of ``clk_core``. The check fails if any of them
is X or Z.

An output counts as data if its name ends in one of the suffixes below, and
every other output counts as control.

============================= ==============================================================
Class                         Outputs of tm_top
============================= ==============================================================
Control                       ``ing<p>_ready``, ``hdr<p>_valid``, ``hdr<p>_sop``,
                              ``hdr<p>_eop``, ``mw_valid``, ``mw_phase``, ``rel_ready``,
                              ``rel_phase``, ``sch_enq<p>_valid``, ``sch_deq<p>_ready``,
                              ``sch_phase``, ``reg_ack``, ``scan_out``
Data                          ``_data``, ``_addr``, ``_strobe``, ``_queue``, ``_length``,
                              ``_segment``, ``_next_segment``, ``_offset``, ``_error``,
                              ``_rdata``
============================= ==============================================================

On the synthesised netlists the port list is read from the netlist, the
partition netlist stands in for ``tm_port``, and the kit's RVT cell models
are also used for the LVT and SLVT cells under their own names (copies are
written to ``build/checks/``). The check leaves out traffic, so an unknown
value that only a transfer can reach is not seen, and it does not judge data
outputs.

4. Scan shift
=============

``scan_shift.py`` shifts a pseudo-random pattern into every ``scan_in`` bit
and reads every ``scan_out`` bit, so the number of chains is the width of
these ports in the netlist. It runs with ``test_mode`` and ``scan_en`` at 1, the
resets inactive and every other input at 0. All clock ports toggle together
at the shift rate of 100 MHz. It runs twice, on the partition alone and on the
top with its four partition copies, so the chains of the partitions are also
checked through the partition boundary.

The simulator is Verilator, because Icarus with the kit's cell models ran at
about nine cycles a second on a partition. Cell models are built by Yosys from
the kit's typical Liberty, and each ICG cell gets a latch model, since its
Liberty has no function. A chain of n flip-flops must repeat the input at its
output n cycles later. Every SDFH stage inverts, so the pattern may arrive
inverted. The simulation runs for as many cycles as the netlist holds scan
flip-flops plus 128, and the last 64 output bits of a chain fix its length,
which is then checked over every cycle after the chain's first full shift.
The check fails if a chain shows no such match, or if the chain lengths do
not add up to the number of ``SDF*`` cells in the netlist. The report gives
the length of each chain and whether it inverts.

The simulation has two states and no delays, so it checks connectivity and
not shift timing, which ``signoff`` judges in the shift mode. The limit on
chain length and the chain rules of the floorplan and scan check in CI are
not judged here.

5. Clock report
===============

``clock_report.tcl`` loads both levels flat in OpenSTA with the functional
SDC and propagated clocks, once at SS and once at FF. Arrivals are read
without the on-chip variation derates, so that both ends of a path come from
the same delays. The figures are taken over every flip-flop clock pin and
every macro pin that a clock reaches, partitions included, and are measured
from the clock port. The limits are listed below.

================================================ ==========
Figure                                           Limit (ps)
================================================ ==========
insertion delay of ``clk_core``                  590
insertion delay of ``clk_half`` and ``clk_qtr``  700
skew within each clock (latest less earliest)    100
arrival at launch less arrival at capture        100
================================================ ==========

A path between related clocks is a path from ``clk_core`` into ``clk_half``
or ``clk_qtr``, from a divided clock into ``clk_core``, or between the two
divided clocks. Its endpoints are found by the setup and hold searches of
OpenSTA between each such pair of clocks. The fan-in of every endpoint is then
traced through the timing graph (``get_fanin -startpoints_only``) to the clock
pins of the flip-flops and macros that launch into it, and the endpoint is
compared with each of them, whether or not it lies on the worst path. Arcs
held by a constant are not traced. A register on the capture clock or on
``clk_reg`` is not part of a crossing and is left out. The launch arrival is
the latest rising arrival at the launching clock pin, and the capture arrival
the same at the clock pin that the endpoint's check uses. For an output delay
with a reference pin, that pin is the capture clock pin. An input port in the
fan-in is compared at the reference pin of its input delay: the tile's SDC
gives its inputs' delays with ``at_mean_arrival`` of sign-off's SDC helpers,
which takes the register nearest the clock's mean arrival as the reference
pin and notes it, and the check reads that note. Such a pair is listed with
the port and the register, as ``port@register/CLK``. Each pair of clock pins
is counted once.

The check fails if the arrivals of any pair differ by more than the limit. It also fails on
every endpoint that cannot be compared, and names it in the log. These cases
are listed below.

======================================= ============================================================
Case                                    Cause
======================================= ============================================================
no capture clock pin                    an output delay without a reference pin
clock pin with more than one clock      a capture or launching clock pin that several clocks reach
input port in the fan-in                an input delay on a related clock other than the capture
                                        clock without a reference pin, or a clock for which the
                                        SDC helpers noted no register or more than one
startpoint without a clock              an unclocked pin that is not a constant
launching clock missing from the fan-in the search found a path from a clock whose registers the
                                        trace did not reach
======================================= ============================================================

Note that the trace does not apply timing exceptions, so a register pair cut
by a false path is still compared. The summary gives, for each pair of
clocks, the endpoints, the register pairs compared, the pairs over the limit
and the worst pair. ``build/checks/reports/related_paths_<corner>.txt`` lists
every pair with both arrivals and their difference, sorted by the size of the
difference. This file is the report of clock arrivals between related clocks
that the tile hands over. ``clock_report_<corner>.txt`` holds the summary
tables, the ten worst pairs and every failure.

The check fails without a clock tree. A net that drives more than 100 clock
pins is taken as a sign that no tree has been built below it. It also fails
if a clock pin has no clock or more than one, if a clock reaches no register,
or if no register pair is found between ``clk_core`` and either divided clock
in either direction.

Note that OpenSTA passes no rising edge through an ICG cell whose ENA or SE
pin is held at 1, so the registers behind the always-enabled core gate (and
in shift, behind every gate) would have no launching clock. In the checks'
own sessions such a pin is cut from its constant before timing, and the gate
then times as a plain clock cell. Each cut is printed in the log.

6. Flat timing
==============

``flat_timing.tcl`` loads both levels flat in the same way, with the
committed SDC of each mode, and runs each of the two modes at SS and at FF in
a session of its own. It reports the worst and total negative slack for setup
and hold and writes the 20 worst paths of each kind to
``build/checks/reports/flat_<mode>_<corner>.setup.rpt`` and ``.hold.rpt``.
The check fails if either worst slack is negative, or if no path is
constrained.

Each level's own setup and hold slack is read from its ``report.json`` and
printed beside the flat figures, by mode and corner where the report has them
and otherwise as the level's worst. A missing report fails the check. With a
flow database as the source no signoff report is read and the comparison is
left out.

7. SLVT share
=============

``slvt_share.py`` counts the standard cells of each level in its netlist,
each submodule of a hierarchical netlist as often as it is instantiated.
Macros, partition copies, tap, filler and decap cells are left out. The check
fails if the SLVT cells (suffix ``_ASAP7_75t_SL``) of a level exceed 25% of
its cells.

8. IR drop sum
==============

The drops of the two levels add, because the top's grid feeds the
partitions. ``signoff`` measures each level's own static drop against its
share of 1.0%. ``ir_sum.py`` reads the figure ``ir_drop_pct`` from each
level's ``report.json`` and fails if the sum exceeds 2.0%, or if a report or
its figure is missing.

9. Bad inputs
=============

``tests/cases/checks/`` holds small inputs on which each check must fail.
``make checks-cases`` runs them with pytest, which also checks the message of
each failure. The cases are listed below. The balanced netlist of the last
case also runs with the phase output timed at a reference pin, and there the
clock report must pass at SS and at FF.

================= =========================================================== ==============================
Check             Input                                                       Expected failure
================= =========================================================== ==============================
Four-state        a valid output from a register that no reset reaches        ``out_valid`` unknown
Scan shift        two chains of three flip-flops, the second one cut          no shift through chain 1
Clock report      a core branch of 60 buffers beside two divider gates        insertion and arrival limits
Flat timing       the same netlist, with an 80-buffer path into ``clk_core``  negative setup and hold slack
Clock report      a core register 137 ps ahead of its ``clk_half`` register   1 of 3 pairs over 100 ps
                  and on neither of that register's worst paths
Clock report      the same crossings on balanced branches, with an output     two ports not compared
                  delay without a reference pin and an input delay on
                  ``clk_half`` into a ``clk_core`` clock gate
Clock report      the same, with the input delay at the register nearest      1 of 4 pairs over 100 ps:
                  ``clk_half``'s mean, into a divider gate at the root        179.1 ps from that register
SLVT share        two SLVT cells among five, with a tap and a decap aside     40.0% over 25%
IR drop sum       reports of 0.95% and 1.12%                                  2.07% over 2.0%
================= =========================================================== ==============================
