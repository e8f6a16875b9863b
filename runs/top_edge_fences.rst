.. ---------------------------------------------------------------------------
.. top_edge_fences.rst : fences for the top's edge units
.. ---------------------------------------------------------------------------

===============================
Fences for the top's edge units
===============================

1. Runs
=======

After the first placement of the top, the header output pipelines and the
scheduler lanes (``u_hdrout<p>``, ``u_schedif<p>``, 9,032 cells) were held in a
strip along the east edge, and the register block (``u_regs``, 2,413 cells)
in one along the west edge, by inclusive regions and placement groups. The
first strips were 30 um wide, the second 60 um (east) and 40 um (west). Both
runs used the same netlist and constraints as the top's later unfenced run.

2. Results
==========

Global placement diverged both times. With the 30 um strip::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting
  in an invalid step length (Inf or NaN).

With the wider strips the groups' overflow stayed where it started while the
rest of the design converged, until the placer stopped::

      300 |   0.3145 |  2.279624e+06 |  +21.27% |  3.03e-07 |
      300 |   1.8889 |  2.279624e+06 |  +21.27% |  3.19e-04 |  (east_edge)
      300 |   1.3445 |  2.279624e+06 |  +21.27% |  4.19e-06 |  (west_edge)
  [ERROR GPL-0307] RePlAce divergence detected

3. Cause and decision
=====================

The east strip of 60 um holds about 7,400 um2 of rows for about 1,500 um2 of
cells, which is enough at the top's target density of 0.27, so the lack of
room alone does not explain the second failure. The groups' overflow did not
move at all, which points at the placer's handling of the groups rather than
at the strips. The cause was not traced further. The fences were taken out,
and the edge units are placed freely, with their pins drawing them east and
west. The header output of port 0 then stays near its SRAMs, and its ready
input path remains the open item that the first placement of the top names.

The unfenced run of the same netlist (T4) placed the top. The following
table compares it with the first placement (T1), whose netlist still
registered the link field.

=================================== ============ ============
Figure                              T1           T4
=================================== ============ ============
Worst slack, reset to ``sch_*``     -1,592 ps    -1,575 ps
Reset to ``rel_ready``              -531 ps      -437 ps
Reference count loop                -380 ps      -308 ps
``hdr0_ready`` to ``u_hdrout0``     -238 ps      -219 ps
Total negative slack                -1,372 ns    -1,703 ns
Standard cells                      78,865       78,757
Cell area                           12,119 um2   12,091 um2
Global route overflow               0            0
=================================== ============ ============

T4 was run in a scratch copy of the checkout whose macro script still held
the fence procedure without calling it, and its databases were then taken
into the top's build folder.

4. Not checked
==============

Exclusive regions, which the placer is known to honour, were not tried,
because the partition columns' own logic would then have to keep out of the
strips too.
