# Tubingen-TM

Tubingen-TM is one tile of an edge router's traffic manager: a four-port
packet buffer and queue manager with header and payload split, built in the
ASAP7 kit for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Each of four
port partitions (`tm_port`, hardened once and placed four times) takes a
128-bit packet stream, keeps the first 64 bytes of every packet as its header
and packs the payloads per queue into 128-byte chunks. The top (`tm_top`)
stores the headers in its own SRAMs, writes the chunks to external memory on
a 1,024-bit port, links a descriptor per packet into one of 64 queues, talks
to the scheduler, and frees memory segments by reference count.

![routed tile](doc/tm_top_routed.png)

The routed tile of run Z4, of the RTL before the 24-entry payload FIFO
(M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7 teal), with the four
partitions along the south edge and the top's M6 and M7 power straps over
most of the die.

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that gave it. The present RTL is that of
commit `caa8368`: the payload FIFO holds 24 entries, so that flushes cost
no ingress beat (`runs/flush_rate.rst`), and each partition has six scan
chains, 50 in the tile (`runs/payload_depth.rst`). The figures come from:

* bench, coverage, mutants and the flush sweep: the present RTL
  (`signoff --only design,bench,coverage` and `--only mutants` on commit
  `caa8368`, `make flush-sweep` on commit `9e9243e`);
* the partition's layout: flow run L5, the present RTL, built by `make`
  from an empty build folder and signed off with `--record` on commit
  `6c702d2`, with the same 32 recorded figures as run L4 (commit
  `caa8368`) and as run L6 (`make` from an empty build folder on a new
  machine, commit `5e2109f`, signed off with `--record` on commit
  `7cda53a`);
* the top's layout: flow run Z4, built by `make` from an empty build
  folder on the content of commit `0bccba5` (the RTL before the 24-entry
  FIFO, with 46 chains and the partition of run L2), its final stage taken
  from the closing round's database (below), and signed off on commit
  `f1791a5`. The top of the present RTL has not finished: run Z6
  (commit `c763458`'s content) was lost with its machine in detailed
  routing, and run Z7 (`make` from an empty build folder on commit
  `5e2109f`, after the partition's run L6) had routed with 0 violations
  and was in its repair round when these figures were written (run
  records, the tile of the present RTL, section 4); its die grows with the partition from 545.2 x
  272.7 um to 589.2 x 294.6 um;
* earlier runs, named in a row where they differ: Z3 (the top of the same
  RTL as run Z4, built stage by stage), L and L2 (the partition of that
  RTL), X3G (the RTL of the freeze); `runs/runs.rst` lists every run.

The SRAM macros have a typical view only, so every timing figure through
them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingress, one beat per cycle | at least 1,000 beats per 1,000 cycles | 1,000 in each workload window (80-byte, 2,048-byte, mixed, lengths uniform from 65 to 2,048 bytes) and in the flush_rate run's eight windows with flushes at FLUSH_DELAY 0, 4, 16 and 64; no beat lost in 400 windows of 12,000 cycles at seeds 1 to 50 (16 entries, commit `6d2007b`: 17 of 400 windows lost 1 to 3 beats, flush_rate 999) | bench `workload` and `flush_rate`, `make flush-sweep` |
| 64-byte packets | at least 250 per 1,000 cycles | 250 | bench `minpkt` |
| Enqueue report latency | at most 16 cycles | 12 | bench `latency` |
| Held header under full-rate ingress | flush write within FLUSH_DELAY plus 20,800 cycles (interface, section 4) | header out 2,996 cycles after its dequeue at most, FLUSH_DELAY 64 (RTL of the freeze: never) | bench `flush` |
| Bench runs | all pass | top 12 of 12 (16 of 16 items), partition 5 of 5 (8 of 8 items) | `signoff --only design,bench` |
| Coverage, lines and branches | 90% | top 99.0% and 97.0%, partition 99.3% and 99.1% | `signoff --only coverage` |
| Mutants, top | 26 of 30 all, 14 of 20 control | 28 of 30, 19 of 20, the three top survivors of the verification plan, section 7 | `signoff --only mutants` |
| Mutants, partition | 26 of 30 all, 14 of 20 control | 29 of 30, 18 of 20 | partition sign-off, run L5 |
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks, with `--record` (run L4, the same RTL: the same figures; run L2, the RTL before: `SIGNOFF PASS`) | partition sign-off, run L5 |
| Partition setup and hold, signed off, both modes, SS, TT and FF | 0 ps | setup +13.9 ps, output setup +0.2 ps (`rst_n` to `ing_ready`), hold +3.2 ps (run L2: +10.4 and +2.7 ps) | partition sign-off, run L5 |
| Partition DRC and LVS | clean | DRC and LVS pass; router 0 violations | partition sign-off, run L5 |
| Partition slew | library limit 320 ps | worst 286.6 ps at SS, as run L4 (run L2: 275.1 ps) | partition sign-off, run L5 |
| Partition clock latency, skew | at most 590 ps in the tile, 100 ps skew | port registers' clock at 209.0 ps on average at SS, 7.6 ps skew among them; clock slew 25.8 ps | partition sign-off, run L5 |
| Partition IR drop (static, SRAMs at 2 mW) | at most 1.0% | 0.34% (run L2: 0.40%) | partition sign-off, run L5 |
| Partition scan chains | at most 1,000 flip-flops, every chain shifts | 6 chains of 954 to 959 holding all 5,749 scan flip-flops, each shifts (run L3 with five chains: 1,150, over) | `checks/scan_shift.py` on run L5's sign-off netlist |
| Tile scan chains | at most 1,000 flip-flops, every chain shifts | present RTL, run Z7 with run L6, placed netlists: 50 chains (top 26, partitions 6 each) of 79 to 959 flip-flops hold all 46,542 scan flip-flops and each shifts (46,670 shift cycles); not yet run on a routed netlist of the present RTL. RTL before: 46 chains (top 26, partitions 5 each), 79 to 939 flip-flops, 42,242 in all, shift passes on the routed netlists of runs Z3 and L | `checks/scan_shift.py` on the placed netlists of runs Z7 and L6 (`CHECKS_SOURCE=3_2_place`) and on the sign-off netlists of runs Z3 and L |
| Top sign-off | `SIGNOFF PASS` | run Z4 (RTL before the 24-entry FIFO, `make` from an empty build folder): `SIGNOFF FAIL`, failed on slack alone, size open, 27 checks pass (among them electrical, clocks, DRC, LVS, routing, IR, power, bench, goals, coverage, mutants, equivalence, gate simulation and crossings); the record run wrote its figures to `runs/signoff.csv`. Run Z3 (same RTL, built stage by stage): `SIGNOFF OPEN`, open on size alone, 28 checks pass. The clean rebuild of commit `b1dc40f`: `SIGNOFF FAIL` on one pin over the slew limit | top sign-off on run Z4 (`--record`, commit `f1791a5`) and run Z3 (`--record`, commit `8c87564`) |
| Top setup and hold, signed off, both modes, SS, TT and FF | 0 ps | run Z4: setup func SS -30.4 ps (7 endpoints, `u_port0`'s `cl_beat` into merge gate copies), hold func SS -10.0, TT -13.7, FF -15.9 ps, shift SS -6.5, TT -12.2, FF -14.7 ps (4 to 6 endpoints a view); run Z3: met in every view (setup func SS +9.4 ps, hold func FF +3.4 ps) | top sign-off on runs Z4 and Z3 |
| Top DRC and LVS | clean | DRC and LVS pass, runs Z4, Z3, Z2, Y and X3G (LVS traces metal to the cells' pins; the kit has no LVS deck) | top sign-off on runs Z4 and Z3 |
| Top slew | library limit 320 ps | run Z4: electrical check passes, no pin over; run Z3: worst 251.3 ps; the clean rebuild of commit `b1dc40f`: `place20368/A` 340.4 ps at SS (fail) | top sign-off on runs Z4 and Z3 |
| Top detailed routing | no violations | run Z4: 0 after seven passes (47 minutes), 0 after the repair round routed every net again, 0 after the closing round's second attempt routed 13,766 nets in 65.5 minutes; run Z3: 0 | flow runs Z4 and Z3 |
| Top IR drop (static) | at most 1.0% | 0.61% (runs Z4, Z3 and Z2; run X3G: 0.69%) | top sign-off on run Z4 |
| Top clock slew | 60 ps | run Z4: clocks check passes; run Z3: 49.6 ps at TT | top sign-off on runs Z4 and Z3 |
| Top clock tree, flat on the routed layout | 590 ps, 100 ps skew, crossings 100 ps | run Z3 at SS: clk_core 459.1 to 572.9 ps (insertion met, skew 113.8 ps, fail: a top register against a register of `u_port2`), clk_half 472.4 to 566.2 ps (skew 93.9 ps, pass), clk_qtr 78.9 ps; 72 of 8,625 clk_core to clk_half pairs over 100 ps, worst 107.4 ps, from `u_port2`'s `cl_beat` registers into clock pins of the merge's gate copies, every other crossing within 100 ps (worst 73.1 ps), every input port compared at its reference pin; at FF every figure within its limit (skews 79.2, 74.3 and 57.9 ps, worst pair 78.6 ps). Run Z2 at SS: clk_core skew 104.9 ps, clk_half 103.6 ps, 12 pairs over, worst 107.8 ps (run X3G, earlier method: all pass) | `checks/clock_report.tcl` on the sign-off files of run Z3 and run L |
| SLVT share, routed | at most 25% | partition 0.1% (19 of 30,305 cells), top 0.7% (867 of 123,994; run Z2 0.6%) | `checks/slvt_share.py` on the sign-off netlists of run Z3 and run L |
| Flat timing across the hierarchy, both modes, SS and FF | 0 ps | run Z3 with run L: func setup -40.3 ps SS (`u_port3`'s `cl_beat` registers into the enables of copied waiting-line gates, 35 endpoints), +131.3 ps FF; hold +15.8 ps SS, -11.3 ps FF (port 2's queue manager into `u_port2`'s descriptor registers); shift setup +357.8 ps SS, hold +15.8 ps SS, -11.3 ps FF (fail; run Z2: setup -36.6 ps, hold -18.2 ps; run X3G with run K: met) | `checks/flat_timing.tcl` on run Z3's and run L's sign-off files |
| IR drop of both levels together | at most 2.0% | 1.01% (partition 0.40%, top 0.61%) | `checks/ir_sum.py` on both sign-off reports of run Z3 and run L |
| Top setup at SS, placed, within 5% of the period | at least -50 ps | -29.9 ps functional (count bank 3 to the allocator; header slice of port 1 to its pins -22.4 ps); -83.7 ps after the clock tree with propagated clocks (runs U4, W, X), -78.3 ps after global routing (runs U4, W) | flow runs U4, W, X |
| Partition setup at SS, placed | at least -50 ps | +6.7 ps functional | flow run I |
| Top clock tree, flat across the hierarchy (both levels estimated after their trees) | 590 ps (`clk_core`), 700 ps (divided), 100 ps skew, crossings 100 ps | run X2 at SS: clk_core 498.9 to 593.2 ps (3.2 ps over), skew 94.3 ps; clk_half skew 97.0 ps; worst crossing 67.8 ps; at FF every figure within its limit | `checks/clock_report.tcl` on run X2's tree |
| Partition utilisation | 54% | 54.0%, core 136.8 x 70.7 um | floorplan of runs L4 and L5 |
| SLVT share | at most 25% | 0.1% partition, 0.2% top (placed) | partition sign-off run J, flow run U4 |
| Partition cells | 21,000 planned (42,000 in the limits) | 35,067 synthesised cells (sign-off's count), 5,749 flip-flops | sign-off of run L5 |
| Top's own cells | 18,000 planned, synthesis at most 54,000 | 97,439 synthesised cells, 89,489 placed without buffers and ties (over; RTL of the freeze, run X3G: 90,944 and 81,827) | sign-off size check of runs Z3 and Z2 |

## Status

The tile is not signed off. The present RTL (commit `caa8368`) gives the
payload FIFO 24 entries, so that flush jobs under full-rate ingress cost
no ingress beat, and each partition six scan chains. Its partition is
signed off (run L5, `make` from an empty build folder, `SIGNOFF PASS`,
the same figures as run L4). Its top has not yet been laid out to the end
through the chain that `make signoff` runs: run Z6 was lost with its
machine in detailed routing, and run Z7, `make` from an empty build
folder on commit `5e2109f` (its partition, run L6, signed off again
with run L5's figures), had routed with 0 violations and was in its
repair round when these figures were written, so the top's figures above
are those of the last finished top layout: run Z4, of the RTL before
(commit `0bccba5`'s content), signed off on commit `f1791a5` with
`SIGNOFF FAIL` on slack at 7 setup and 4 to 6 hold endpoints a view,
size open. Run Z3, the same RTL built stage by stage, gave `SIGNOFF OPEN`
on the size bar alone, and the project's clock report and flat timing
fail on it (Open, below).

Run Z4's slack failures came from a closing round that named the
endpoints of run Z2's sign-off. From commit `6c702d2` the top's ECO
rounds time their own database as sign-off does, each mode's sign-off
constraints at SS, TT and FF (`flow/scripts/eco_plan.tcl`), and repair
the endpoints that this finds under 5 ps of setup or hold slack: the
repair round after detailed routing, and a settling round
(`tm_top-settle`) on its routed result. On run L5's routed partition that
view read each of the sign-off's twelve slack figures to the tenth of a
picosecond; it has not yet run on a top (`runs/present_top.rst`). A round
that changes no net now keeps its input and routes nothing.

Closed: the specification and interface, the review table, the reference
and Murphi models, the RTL of both levels with the faults found at the
tile's ports mended, the self-checking testbench with 90% coverage at both
levels, the mutant bars of both levels, the ingress goal in the bench
(1,000 in every window, flushes under full-rate ingress included), the
constraints of both levels and modes, the partition signed off with its
GDS on the present RTL (runs L4 and L5) with its six chains shifting on
its routed netlist, the partition's LEF and Liberty views and
the make targets of the tile's hand-off views, the top of the RTL before
routed to GDS without a routing violation (runs Z3 and Z4) with every
sign-off check but size passing on run Z3, the scan shift of all 46 chains
of that tile on its netlists, the SLVT share and the IR drop of both
levels together on runs Z3 and L, the clock report's comparison of every
register pair of a crossing, and CI (`make ci` passed on the content of
commit `caa8368` on this machine, not in a fresh clone; 20.5 minutes in a
fresh clone of commit `acb8d17` with an empty HOME).

Open, each with its figure in `signoff/pending` or above:

* The size bar: the sign-off size check of runs Z2 and Z3 reads 89,489
  cells (buffers and ties aside) and 97,439 synthesised cells against
  54,000.
* The clock report on run Z3 with run L at SS (limit 100 ps):
  `clk_core` skew 113.8 ps, from a top register at 459.1 ps to a register
  of `u_port2` at 572.9 ps, and 72 of 8,625 `clk_core` to `clk_half`
  pairs over 100 ps (worst 107.4 ps), from `u_port2`'s `cl_beat`
  registers into clock pins of the merge's gate copies. The closing
  round's clock slew session moved the clock pins of `u_port2` and
  `u_port3` to a copy of their driver, which made `u_port2`'s registers
  about 10 ps later; the flow's sessions see a partition only at its
  clock pin, through its Liberty view. `clk_half` (93.9 ps) and every
  figure at FF pass. A second closing round (`tm_top-close2`, outside the
  final stage's chain) lifts the top's early `clk_core` sinks and the
  early gate copies further: on its routed result sign-off's timing
  checks passed, and the clock report read `clk_core` skew 106.1 ps and
  4 pairs over, worst 103.1 ps, still over the limit, so the final stage
  stays on run Z3 (run records, mended RTL, section 10).
* Flat timing across the hierarchy on run Z3 with run L: func setup
  -40.3 ps at SS from `u_port3`'s `cl_beat` registers into the enables of
  copies of the merge's waiting-line gates (the enable nets reach every
  copy across the die), and hold -11.3 ps at FF from port 2's queue
  manager into `u_port2`'s descriptor registers. The top's sign-off, timed
  with the partition's Liberty view, read both as met. The difference was
  not traced; one candidate, not tested, is that the view's arcs were
  written for a sharp clock edge at the partition's pin, while flat timing
  sees the partition's tree behind the slower edge of the top's.
* The ECO rounds of the RTL of the freeze (`tm_top-eco` to `tm_top-eco7`,
  `flow/scripts/eco*.tcl`) ran on commit `aadf008` and its predecessors, on
  run X3. The closing round of runs Z3 and Z4, which names run Z2's
  endpoints, pins and clock times, ran in the chain up to commit `f917de6`
  (there `tm_top-close`, now `tm_top-close_z2`), and the second closing
  round (`tm_top-close2`) on run Z3's database at commit `873d2a5` (run
  records, mended RTL, section 10). They stay in the
  tree as targets outside the chain, which is detailed routing, the repair
  round, the settling round and the slew round.
* The flow's stages after the tree, with both corners loaded, still time
  the core clock without its latency from the port; the one-corner hold
  sessions and the ECO stages add it (`flow/scripts/core_latency.tcl`).
  The ECO sessions read `clk_core`'s arrivals about 5 ps earlier than the
  flat report, through that latency's early derate.
* The ECO rounds' sign-off view (`flow/scripts/eco_plan.tcl`) takes over
  sign-off's method as the project's flat checks read it (clock gates'
  enables as don't care, constraints read again after the parasitics);
  it has matched sign-off on one partition, not yet on a top. Its hold
  pin buffers are weighed against setup at SS only up to a 50 ps miss,
  and only the 100 setup endpoints with the largest margins are derated.
* The clock report takes an input port's reference pin from the note that
  sign-off's SDC helpers keep of the register they chose for each clock;
  it does not read the reference pin from the input delay itself.
* The bound of a held header's flush under full-rate ingress (interface,
  section 4) is derived from the design, not proven, and the bench's
  longest wait (2,996 cycles) is far below it.
* One partition mutant survivor can be seen at the ports but no run
  reaches it: `port_drain` starting a flush job in the cycle of a partial
  push of the same queue (verification plan, section 7).
* The partition's flow constraints (ingress inputs 560 ps, minimum
  -10 ps) are tighter than its sign-off constraints (550 ps, minimum 0).
* The top of the present RTL is not finished: run Z7 had routed with 0
  violations and was in its repair round at these figures, and run Z6 was
  lost with its machine in detailed routing. The round's sign-off view of
  the routed top, before any repair, read setup -48.0 ps at SS (190
  endpoints under 5 ps) and hold down to -21.0 ps (func, FF) and -68.9 ps
  (shift, SS). Its partition is wider, so its die is 589.2 x 294.6
  um. Run Z7's global routing stage's setup repair ended at -37.1 ps with
  166 endpoints violating (run Y: -13.8 ps), worst into
  `hdr0_next_segment[6]`'s register; its FF hold session ended at -3.7
  ps. The chain from an empty build folder to both sign-offs takes longer
  than one working day of this machine (global placement 60 minutes,
  global routing 50, detailed routing over an hour, the repair round
  expected to take two), so it finishes only where the build folder is
  kept between days. The ECO rounds that time the top as sign-off does
  (commit `6c702d2`) have timed run Z7's routed top, but none has yet
  finished on a top.
* The partition's pin placement (`flow/tm_port/macros.tcl`) spreads the
  M5 pins over the 0.048 um grid without regard to the M5 supply straps,
  which stop 0.133 um short of the north pins: 66 of its 750 M5 pins lie
  within 0.072 um of a strap pair. In run L6 ten of them, each 0.024 um
  beside a VSS strap, kept M5 spacing faults through five routing
  passes, cleared only in the last; runs L4 and L5 ended with none
  (their pass counts were not recorded).
* Run Z4's sign-off fails on slack (run records, mended RTL, section 11):
  setup -30.4 ps at SS at 7 endpoints, from `u_port0`'s `cl_beat`
  registers into the enables of the merge's gate copies, and hold -10.0 ps
  at SS, -13.7 ps at TT and -15.9 ps at FF at 4 to 6 endpoints a view
  (`scan_in[40]` into `u_qmgr1`, `scan_in[2]` into `u_port0`);
  `signoff/pending` carries it until a top of the present RTL is signed
  off. Its cause, a closing round that names run Z2's endpoints, is
  mended in commit `6c702d2` (Status, above), which no top has run yet.
* The slew fault of the clean rebuild of commit `b1dc40f` (one pin over
  the limit, `place20368/A` at 340.4 ps at SS) does not recur in run Z4,
  whose sign-off passed the electrical check. Its cause, found in run
  Z4's repair round, is that each ECO round's setup session runs
  repair_timing after repair_design, and its buffer removal leaves long
  two-pin nets over the limit that no later session repairs. The chain
  now ends with a slew round (`tm_top-slew`: repair_design alone on the
  extracted wires, for pins within 10% of the limits). In run Z4 its
  repair found no pin to change, but its routing of no changed net still
  ran the router over the whole top, stopped once with DRT-1231 and was
  then killed for lack of memory; run Z4's final stage took the closing
  round's database by a `tm_top_ROUTED` override on make's command line.
  From commit `6c702d2` a round that changes no net keeps its input and
  does not route (seen on run L5's partition); the slew round has not yet
  run to its end on a top.
* The project's own checks (clock report, flat timing, scan shift, SLVT
  share, IR sum) were not run on run Z4; their figures above are run
  Z3's with run L.
* Before that, `make signoff` had never run end to end. A fresh clone of commit
  `2a1e2ed` (runs K2 and X4, `runs/clean_rebuild.rst`) rebuilt the
  partition as run K byte for byte and the top as run X3 byte for byte up
  to scan stitching; the clock tree stage does not repeat itself byte for
  byte (the mirroring step at the end of its FF hold session). Run Z2's
  tree was made by commit `3ddc63f`; commit `00eb7c5` moved its repeated
  centre computation into one procedure, and the tree stage was not run
  again on it. The repair round's scripts changed after run Z2 (commits
  `b591f4e` and `3c44486`) only in options that its stage does not set,
  and it was not run again on them.
* Weaknesses: the top's hold repair after the tree still inserts thousands
  of buffers, most at FF on scan paths between branches of the gated
  trees; the `scan_en` tree from global placement is a chain of up to 58
  buffers, and the flow constraints time `scan_en` at 1 GHz, so the flow's
  setup figures over all paths are `scan_en`'s (sign-off holds it constant
  in both modes).

## RTL freeze

The RTL is frozen at commit `ffc6067` (`rtl/` and `designs/`). Its last
changes were those that the placed top of run T7 asked for. Commit
`9b0eae5` changed the write merge and the scan chain count after the
freeze, for the ingress goal that the bench missed, and commits `1bfdf7d`
and `1901a73` mended the flush path for two faults that simulation at the
tile's ports found (`runs/mended_rtl.rst`). Commit `9e9243e` deepened the
payload FIFO to 24 entries for the beats that the bench's flush_rate run
saw lost, and commit `caa8368` gave each partition a sixth scan chain for
the flip-flops that it added (`runs/payload_depth.rst`). A later RTL change
needs a reason from a report, a review or a failing test, given in its
commit.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM macros' simulation models |
| `tb/` | the self-checking testbench `tm_top_tb` |
| `model/` | Python reference model and the two Murphi protocol models |
| `constraints/` | SDC per level and mode (`func`, `shift`, and one flow SDC) |
| `flow/` | synthesis settings and the own stages from floorplan to GDS |
| `signoff/` | sign-off configuration per level, the specification's limits, open items (`signoff/pending`) |
| `checks/` | the project's own checks that the sign-off tool does not make |
| `doc/` | specification, interface, microarchitecture, unit documents, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | reference-model tests, cases and fixtures |

## Tools

The flow needs the tools of this machine image: OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and
the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS`
from `signoff` counts as signed off. `make model` also needs Debian's
`rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: design, bench and coverage at both levels, the four-state check, the partition through placement, early sign-off of both levels, the floorplan and scan checks, the top's mutants |
| `make tm_port-gds`, `make tm_top-gds` | a level through routing to GDS |
| `make tm_port-views`, `make tm_top-views` | a level's LEF and its Liberty views at SS, TT and FF from its final database; the top's are the tile's hand-off views with its GDS, netlist and SPEF (integration notes, section 5) |
| `make model` | the Murphi models (outside CI) |
| `make flush-sweep` | the bench's flush_rate run at seeds 1 to 50 for each FLUSH_DELAY and length setting, 400 windows, about 6 minutes (outside CI) |
| `make signoff` | every level from a clean checkout with its views, then `signoff` and the own checks |

`.ci/run` installs what CI uses and calls `make ci`.
