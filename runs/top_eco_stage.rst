.. ---------------------------------------------------------------------------
.. top_eco_stage.rst : the top's ECO stage, tried on the partition
.. ---------------------------------------------------------------------------

=========================================
ECO stage for the routed top, first tries
=========================================

1. Stage
========

``make tm_top-eco`` reads the routed top (``5_2_route.odb``) and writes
``5_3_eco.odb`` in sessions of one corner each: setup, slew and capacitance
repair at SS, then hold repair at FF and at SS, each after an extraction
like the final stage's, and a routing session last. Unchanged cells are
locked while new and resized cells are legalised. The top's final stage
still reads ``5_2_route.odb``, because the stage has not yet run on the
top.

Two behaviours of the tools set the stage's shape. Extraction in a session
that later routes rewrote the router's patches, and a later
``detailed_route`` stopped with DRT-0206 on nets that no repair had
touched, so extraction runs in a session of its own that writes only the
SPEF. The resizer destroyed the wires of every net on which it tried a
change, also where it took the change back (133 of 441 nets in a small
test, for 4 buffers), so wires are taken off before repair and put back on
the nets whose pins and cells did not change. The router can stop with
DRT-1231 on a pin of an untouched net. The stage then takes that net's
wires off too and routes again, up to five attempts.

2. Tries on the routed partition
================================

Both tries ran at 4 threads on scratch copies of the rebuilt partition's
routed database, with the top's ECO settings. The partition meets timing,
so violations were made first. Timing comes from an extraction like the
final stage's, one corner at a time. The following table gives the
figures.

=============================== ================================ ==================================
Figure                          B: 12 cells LVT to RVT on the    A: 8 buffers shrunk to BUFx2,
                                8 worst paths, hold margin 5 ps  hold margin 15 ps
=============================== ================================ ==================================
Setup at SS (ps)                -96.2 (19 endpoints) to +9.8     +9.8 to +9.4
Hold at FF (ps)                 +2.6 to +5.1                     +2.6 to +14.7
Cells                           5 swapped back, 19 buffers       1,233 buffers
Nets routed                     44                               2,480
DRT-1231 stops                  1                                2
Router result                   0 violations, 0 antennas         0 violations, 0 antennas
Time (min)                      32 (routing 30)                  60 (routing 57)
Peak memory (GB)                10.8                             10.3
=============================== ================================ ==================================

Try A ran an earlier version of the wire clean-up, and its stage script
stopped with an error after the routing session had written the database,
since the script was edited while it ran. Try B ran the committed scripts
to the end.

3. Open points
==============

* The stage has not run on the top or through ``make``, and no final
  stage or sign-off run has read its output.
* The routing session redoes pin access and its passes over the whole
  block, so at the top each attempt may take an hour or more, and its
  memory there is not known.
* The setup session has no switch like ``GRT_SETUP_REPAIR=0``, and at the
  top setup repair on global routes ran 25 minutes on ``scan_en`` paths
  without finishing (run W).
* Setup repair judges changed nets on estimates and the others on
  extracted parasitics; in a small smoke test it made setup slightly worse
  (-525.3 to -525.7 ps after routing).
* Both tries stopped with DRT-1231 on the same scan-enable pin, whatever
  the size of the change. The cause was not found.
* The hold counts in the summary line count endpoints below 0 ps, not
  below the margin.
