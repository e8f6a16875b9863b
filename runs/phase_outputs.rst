.. ---------------------------------------------------------------------------
.. phase_outputs.rst : phase outputs timed against clk_core
.. ---------------------------------------------------------------------------

=====================================
Phase outputs against clk_core
=====================================

1. Run
======

The phase outputs ``mw_phase``, ``rel_phase`` and ``sch_phase`` carry a
second output delay of 450 ps against ``clk_core`` beside their own
interface budget, so that a neighbour on ``clk_core`` sees each toggle
exactly one ``clk_core`` edge after it was launched. The check was run with
``checks/phase_outputs.tcl`` on the top after global placement (flow run
with the partition abstract of flow run F), at SS with placement
parasitics and ideal clocks, under the flow constraints.

2. Result
=========

Every phase output meets both references. The ``clk_qtr`` output is the
slowest because its flip-flop drives a long wire to the east edge::

  Endpoint: sch_phase (output port clocked by clk_core_tree)
    213.84  213.84 ^ u_clkgen/sch_phase$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
             103.45   slack (MET)

The following table gives the slack of each output.

=========== ================= =====================
Output      Against clk_core  Against its own clock
=========== ================= =====================
mw_phase    +353 ps           +773 ps
rel_phase   +348 ps           +868 ps
sch_phase   +103 ps           +1,463 ps
=========== ================= =====================

3. Not checked
==============

The clocks are ideal, so the tree's latency and the mean-arrival reference
of the sign-off constraints are not in these figures. The fast corner was
not run.
