.. ---------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ---------------------------------------------------------------------------

===================
Implementation runs
===================

1. Table
========

Every run below was made with ``make`` from this repository at the slow corner
(SS, 0.63 V, 100 C) with the flow's OCV derates and placement parasitics.
Setup figures are worst and total negative slack over all paths, and the
functional figure leaves out paths from or to ``test_mode``, ``scan_en`` and
the scan ports. Hold is read with ideal clocks. Overflow is the global
router's total after placement. No run has been routed, so no DRC count
exists yet. Area is the standard cell area including taps.

The following table lists the runs in order.

===== ======= ============ ============ ========== ========== ============ ========= ========== ======= ===========
Run   Level   RTL          Stage        WNS (ps)   TNS (ns)   Functional   Hold      Overflow   DRC     Area (um2)
===== ======= ============ ============ ========== ========== ============ ========= ========== ======= ===========
S1    port    scratch      placed       +3.8       0          --           -1.7      0          --      308
A     port    first        placed       -175.3     -37.2      -15.6        +5.9      0          --      3,808
B     port    first        placed       -172.2     -2.5       -5.7         +40.6     0          --      3,857
C     port    5 chains     placed       -208.4     -132.0     -60.8        +40.6     0          --      3,857
D     port    5 chains     placed       -217.8     -9.5       -59.3        +31.2     0          --      3,819
E     port    5 chains     placed       -485.3     -759.0     +7.2         +20.1     0          --      3,827
F     port    latest       placed       -487.4     -894.2     +11.2        +31.2     0          --      3,829
T1    top     first        placed       -1,592.0   -1,372.3   -1,592.0     +14.2     0          --      12,119
T2    top     second       global, fail --         --         --           --        --         --      --
T3    top     second       global, fail --         --         --           --        --         --      --
T4    top     second       placed       -1,575.1   -1,703.2   -1,575.1     +14.6     0          --      12,091
G     port    latest       routing,     +2.5       0          +2.5         +30.9     0          1,682   3,829
                           stopped
H     port    latest       routing,     +4.5       0          +6.7         +21.1     0          2,283   3,831
                           stopped
I     port    latest       routed       -2.3       -0.002     -2.3         +0.6      0          0       3,831
T5    top     c1a1be4      placed       -776.6     -1,298.2   -230.6       +15.0     0          --      12,823
T6    top     c1a1be4      global, stop --         --         --           --        --         --      --
T7    top     f17e479      global, fail -706.3     -1,686.1   -277.1       +14.2     0          --      13,879
T8    top     ffc6067      placed       -290.6     -2.2       -26.6        +14.2     0          --      14,431
J     port    latest       routed       +9.8       0          +9.8         +2.9      0          0       3,898
U     top     ffc6067      placed,      -621.9     --         -515.3       --        --         --      --
                           stopped
U3    top     ffc6067      placed,      -887.5     --         -409.7       --        --         --      --
                           stopped
U4    top     ffc6067      global,      -304.4     -786.5     -29.9        +14.2     0          --      14,626
                           repair
W     top     ffc6067      routed       -538.7     --         -42.7        --        0          0       --
X     top     ffc6067      routed       -487.7     --         -58.6        --        0          0       --
X2    top     ffc6067      routed       -467.5     --         -22.9        --        0          0       --
X2E   top     ffc6067      ECO, routed  -464.1     --         -7.3         --        0          0       --
X2F   top     ffc6067      ECO, stopped --         --         --           --        0          0       --
X2F2  top     ffc6067      ECO, routed  --         --         --           --        0          0       --
X2G   top     ffc6067      ECO, lost    --         --         --           --        --         --      --
X2H   top     ffc6067      ECO, routing --         --         --           --        --         8,467   --
                           stopped
X3    top     ffc6067      routed       --         --         --           --        0          0       --
X3A   top     ffc6067      ECO, routed  --         --         --           --        0          0       --
X3B   top     ffc6067      ECO, routed  --         --         --           --        0          0       --
X3C   top     ffc6067      ECO, routed  --         --         --           --        0          0       --
X3D   top     ffc6067      ECO, routed  --         --         --           --        0          0       --
X3E   top     ffc6067      ECO, routed  --         --         --           --        0          0       --
X3F   top     ffc6067      ECO, routed  --         --         --           --        0          0       --
K     port    latest       routed       +8.8       0          +8.8         +1.3      0          0       3,908
X3G   top     ffc6067      ECO, routed  --         --         --           --        0          0       --
K2    port    latest       routed       +8.8       0          +8.8         +1.3      0          0       3,908
X4    top     ffc6067      routed       --         --         --           --        0          0       --
M1    top     bc6a7a5      routed       -658.3     -2,111.4   -11.3        +6.3      0          0       --
L     port    1901a73      routed       +10.4      0          +10.4        +2.3      0          0       3,976
Y     top     acb8d17      routed       -782.1     -1,904.3   +2.7         --        0          0       --
Z2    top     335511b      ECO, routed  -753.8     -2,022.0   -18.1        --        0          0       --
Z3    top     3c44486      ECO, routed  -781.7     -2,332.2   +11.5        --        0          0       --
L2    port    0bccba5      routed       +10.4      0          +10.4        +2.3      0          0       --
Z4    top     0bccba5      ECO, routed  -790.8     -2,295.8   +9.4         --        0          0       --
L3    port    9e9243e      routed       +9.7       0          +9.7         +1.1      0          0       4,779
L4    port    caa8368      routed       +0.2       0          +0.2         +2.4      0          0       4,780
L5    port    caa8368      routed       +0.2       0          +0.2         +2.4      0          0       4,780
L6    port    5e2109f      routed       +0.2       0          +0.2         +2.4      0          0       4,780
===== ======= ============ ============ ========== ========== ============ ========= ========== ======= ===========

From run G on, hold is the fast corner's: the stages after placement load SS
and FF together. Placed figures still use ideal clocks. Run I's figures are
the flow's own routed report (RCX extraction). Area stays the placed cell
area. The DRC column of runs G and H gives the router's count when the run
was stopped.

Run S1 placed a scratch partition (two SRAMs and 392 flip-flops) to build the
flow before the RTL existed. The records beside this table give the causes
and fixes: the partition grid over the SRAMs, the SRAM keep-outs, the first
synthesis, the first placements of the partition, the first placement of the
top and the fences for the top's edge units (runs T2 and T3, whose global
placement diverged). Run G stopped in detailed routing at the packing SRAMs,
whose pins lay between the M4 tracks (``port_sram_tracks.rst``), and run H
at the partition's pins, which were two wires wide (``pin_width.rst``). Run I
is the first routed partition (``port_route.rst``), and run J routed it again
with a fanout limit of 24 in the flow constraints and the clocks propagated
after the tree (``port_signoff.rst``). Run T5 placed the top
with the first round of timing fixes against views of the placed partition,
and run T6 was stopped in global placement once the pin width was found.
Run T7 placed the top with the second round of fixes and took it on
through the designed clock tree into global routing, which stopped
(``top_second_pass.rst``); its row gives the placed figures. Run T8 placed
the top with the pipelined count unit. Runs U, U3 and U4 placed the frozen
RTL against the views of the routed partition (run J), with the east pins
north of the partitions; U and U3 moved the header slices next to their
pins after global placement, and U4 did not (``top_full_pass.rst``). Run U4's row gives its placed
figures; it went on through its clock tree (setup -206.3 ps, functional
-83.7 ps, hold -22.5 ps after 10,846 hold buffers) and global routing
without overflow, and its repair on global-route parasitics had not
finished at the last record. Runs W and X start from run U4's detailed placement. Run W built the
tree that balances the partitions to 199.6 ps and repairs hold in a session
for each corner, and was routed to GDS; its row gives the final stage's
figures on extracted parasitics with SS and FF loaded (its hold column is
left empty, since that session's fast-corner hold is not sign-off's), and
the router's final count. Run X built the corrected tree and was routed to GDS; its row gives the
final stage's figures like run W's, and its database was lost before its
sign-off run ended (``top_full_pass.rst``, section 17). Run X2 took the
partitions' scan ports beside them, the top's grid sized for the SRAMs,
the buffered clock port, the split of slow clock nets and functional setup
repair at global routing to GDS; its row gives the final stage's figures
like run W's (sections 18 and 20). Run X2E is the ECO stage on run X2's
routed top, routed again to GDS; its row gives the final stage's figures
like run W's (``top_eco_stage.rst``, sections 4 and 5). Run X2F ran the
changed ECO stage on run X2 and was routed without violations, but its
database was not written (section 7 there). Run X2F2 ran the same stage again to GDS;
its final stage's figures were lost with the machine, and its sign-off
run, which ended in part, read functional setup -38.6 ps (section 8
there). Run X2G, with the header slices relocated, was lost in its first
session (section 9 there). Run X2H ran the relocation with the buffers removed;
its repair sessions met setup in the flow, but its routing session did not
converge in the crowded relocation boxes and was stopped at 8,467
violations (section 10 there). Run X3 is the top built again from synthesis with the
flow of run X2, which did not come out byte for byte as run X2 (section 11
there); its row gives only the router's final count. Run X3A is the ECO
stage of commit cb452ef on run X3, with the relocated slices spread over
their boxes (section 11 there). Run X3B is the second ECO round on run
X3A, made with the stage's command line outside ``make`` (section 13
there). Run X3C is the third round on run X3B, made the same way
(section 14 there), run X3D the fourth round on run X3C (section 15
there), run X3E the fifth round on run X3D, which routed only the nets
that its sessions changed (section 16 there), and run X3F the sixth round
on run X3E (section 17 there). Run K built the partition again from
synthesis with its ingress inputs at 550 ps (``port_signoff.rst``,
section 9); its row gives the final stage's figures and the sign-off
cell area. Run X3G is the seventh round on run X3E, against run K's
views (``top_eco_stage.rst``, section 18). Runs K2 and X4 are ``make
signoff`` in a fresh clone of commit ``2a1e2ed``, stopped after the top's
detailed routing: run K2 is run K byte for byte, and run X4 is run X3 byte
for byte up to scan stitching (``clean_rebuild.rst``). Run M1 is the
top with a waiting line per port in the write merge, a change outside the
frozen RTL (``merge_waiting_lines.rst``); its row gives the figures of its
global routing stage at SS, and it was routed without violations. Run L
built the partition with the mended flush path from synthesis; its row
gives the final stage's figures and the sign-off cell area
(``mended_rtl.rst``). Run Y built the top of the same RTL from
synthesis against run L's views and routed it; its row gives the final
stage's figures like run W's (the same record). Run Z2 took run Y's
placement through the tree of commit ``3ddc63f`` (the merge unit's clock
gates copied to the leaves), global and detailed routing and the repair
round of commit ``335511b``, each stage by the command line that ``make
-n`` prints; its row gives the final stage's figures (section 7 of
``mended_rtl.rst``). Run Z3 is run Z2's repaired database taken through
the closing round (``tm_top-close``) of commit ``3c44486`` and the final
stage, by the command lines that ``make -n`` prints; its row gives the
final stage's figures (section 9 of ``mended_rtl.rst``). Runs L2 and Z4
are ``make`` from an empty build folder on the content of commit
``0bccba5`` (section 11 of ``mended_rtl.rst``): run L2's row gives its
final stage's figures, which are run L's, and run Z4's its final stage's,
taken from the closing round's database. Runs L3 and L4 are the partition
with the 24-entry payload FIFO, with five and with six scan chains
(``payload_depth.rst``); their rows give the final stage's figures and the
sign-off cell area. Run L5 is ``make`` from an empty build folder on the
RTL of commit ``caa8368``, the partition of run Z6 (``present_top.rst``);
its row gives the final stage's figures and the sign-off cell area, the
same as run L4's. Run L6 is the same on a new machine, on commit
``5e2109f``, the partition of run Z7, with the same figures; run Z6 was
lost with its machine in detailed routing and run Z7 had not finished
its detailed routing when the table was written (``present_top.rst``). From
run U on, the all-paths column is set by ``scan_en``, timed at 1 GHz in the
flow constraints only, whose buffer tree from global placement is a chain
of up to 58 buffers.
