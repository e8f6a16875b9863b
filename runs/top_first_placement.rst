.. ---------------------------------------------------------------------------
.. top_first_placement.rst : first placement of the top
.. ---------------------------------------------------------------------------

============================
First placement of the top
============================

1. Run
======

The top was placed with the four partition copies from the placed
partition's abstract (run E of the partition), its 17 SRAMs in the column
floorplan, and the flow constraints ``tm_top_flow.sdc``. It has 78,865
standard cells, 15,465 of them flip-flops, on a core of 137,347 um2 (42.8%
with the macros).

2. Results
==========

The global placement stage first stopped on 28 untimed endpoints::

  Warning: There are 28 unconstrained endpoints.
    dl_descriptor[46]$_DFF_P_/D
    ...
    dl_descriptor[244]$_DFF_P_/D

These are the top's copies of the link field (bits 46 to 52) of each
partition's ``dl_descriptor``, which the partition ties low. The partition's
timing model has no arc to a constant output, and ``signoff run --early`` on
the top reports the same 28 endpoints. For this run they were listed by name
as known untimed endpoints of the top, and the flow then ran through. The top
has since stopped registering the link field, and the list is gone.

The placed top misses in four groups. The following table gives the worst
path of each.

========================================= ======================================= ===== ==========
Startpoint                                Endpoint                                Depth Slack (ps)
========================================= ======================================= ===== ==========
``u_rstgen/u_core_reset/rst_out_n``       ``sch_deq3_ready``                      10    -1,592
``u_rstgen/u_core_reset/rst_out_n``       ``rel_ready``                           10    -531
``u_refcnt/g_port[0].u_queue/head_valid`` ``u_refcnt/g_port[0].u_queue/head[37]`` 25    -380
``hdr0_ready``                            ``u_hdrout0/hdr_data[94]``              10    -238
``scan_en``                               ``u_port3/scan_en``                     33    -1,180
========================================= ======================================= ===== ==========

The reset paths are launched by ``clk_core`` and end on outputs that are
timed against ``clk_qtr`` (2.0 ns outside) and ``clk_half`` (0.9 and 1.0 ns
outside). The timer takes the nearest capture edge, one ``clk_core`` period
later, so the outside budget alone exceeds the cycle::

                 0.0 3000.0 3000.0   clock clk_core_tree (rise edge)
                 0.0 4000.0 4000.0   clock clk_qtr (rise edge)
                     -2000.0 1880.0   output external delay
                            -1592.0   slack (VIOLATED)

The reference count path has 25 levels, above the 18 to 22 that a cycle
holds, and crosses from the port's release queue to the bank arbitration in
``u_refcnt`` and back. The count banks stand one per column while every
port reaches every bank, so the loop also carries about 350 ps of wire.

The header output of port 0 was placed beside its SRAMs in the west column,
500 um from its pins on the east edge, so the ready input reached its
registers too late.

3. Decisions
============

The header outputs and scheduler lanes are fenced into a 30 um strip along
the east edge and the register block into one along the west edge, as the
plan places them. The reset paths need a timing exception, since the core
reset is released on an edge that is common to all three clocks. The
reference count loop needs a pipeline stage in the RTL, or its banks stand
together in the middle of the die, next to the bitmap.

4. Not checked
==============

Hold, the clock tree and routing were not run. The scan-enable paths are
timed here at the core rate although ``scan_en`` is held at zero in the
functional mode.
