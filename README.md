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

The routed tile of run Y, the present RTL (M2 blue, M3 green, M4 orange,
M5 red, M6 purple, M7 teal), with the four partitions along the south edge
and the top's M6 and M7 power straps over most of the die.

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that gave it. The figures come from:

* bench, mutants and coverage: commit `d193a6f` (RTL `07435e8`, with the
  write merge's waiting lines and the mended flush path,
  `runs/mended_rtl.rst`);
* the partition's layout: flow run L, built from synthesis on commit
  `1901a73` (partition RTL as in `07435e8`) and signed off with
  `--record` on commit `07435e8`; the earlier runs K (commit `027d9bb`,
  the ingress inputs at 550 ps) and J (commit `7e8d16d`), of the
  partition RTL of the freeze, are named where they differ;
* the top of the present RTL: flow run Y, built from synthesis on commit
  `acb8d17` (RTL `07435e8`) against run L's views by `make tm_top-drt`,
  its final stage, GDS and views by the command lines of `make`, signed
  off on commit `b62c147`; the project's checks on run Y's and run L's
  sign-off files on commit `43e9a09`; rows of the top name run Y first;
* the top's placement, tree and global routing of the RTL of the freeze:
  flow runs U4 (RTL
  `ffc6067`, flow of commit `0b79d13`), W and X (commits `9b48e95`,
  `8e23a54` and `9486b29`);
* the routed top, of the RTL of the freeze (`ffc6067`), which has neither
  the waiting lines nor the mended flush path: run X3 (built from synthesis on commit `469181d`, not
  byte for byte the earlier run X2) and the ECO rounds on it, runs X3A to
  X3E (commits `cb452ef`, `4c66ea4`, `7686d5b`, `a0d5a16` and `c901125`),
  each on the round before, and run X3G, the seventh round on run X3E
  (commit `6733e02`, against run K's views), from run X3B on made with the
  stage's own command line. Run X3G is the routed top of the latest
  figures: its full sign-off run (`--record`, `runs/signoff.csv`) was on
  commit `aadf008`, with run K's partition, and the project's checks ran
  on both levels' sign-off files from commit `aadf008` (the checks are the
  same in `cacc904`). Run X3F, a sixth round, came out worse and is not
  taken. Runs W, X2, X2E and X3E are earlier routed tops. Rows name
  earlier runs where they differ.

The SRAM macros have a typical view only, so every timing figure through
them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingress, one beat per cycle | at least 1,000 beats per 1,000 cycles | 1,000 in each window: 80-byte, 2,048-byte, mixed, and lengths uniform from 65 to 2,048 bytes (RTL of the freeze: 1,000, 998, 996 and 996) | bench `workload` |
| 64-byte packets | at least 250 per 1,000 cycles | 250 | bench `minpkt` |
| Enqueue report latency | at most 16 cycles | 12 | bench `latency` |
| Held header under full-rate ingress | flush write within FLUSH_DELAY plus 20,800 cycles (interface, section 4) | header out 2,996 cycles after its dequeue at most, FLUSH_DELAY 64 (RTL of the freeze: never) | bench `flush` |
| Bench runs | all pass | top 11 of 11 (15 of 15 items), partition 4 of 4 (7 of 7 items) | `signoff --only design,bench` |
| Coverage, lines and branches | 90% | top 99.0% and 97.0%, partition 99.3% and 99.1% | `signoff --only coverage` |
| Mutants, top | 26 of 30 all, 14 of 20 control | 28 of 30, 19 of 20 | `signoff --only mutants` |
| Mutants, partition | 26 of 30 all, 14 of 20 control | 28 of 30, 18 of 20 (27 and 17 at run L's sign-off, with the partition bench of commit `07435e8`) | `signoff --only mutants` |
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks in the `--record` run, whose record check writes the figures (the run before it failed only that check, against run K's figures) | partition sign-off, run L |
| Partition setup and hold, signed off, both modes, SS, TT and FF | 0 ps | setup +10.4 ps, hold +2.7 ps (run K: +16.4 and +1.7 ps) | partition sign-off, run L |
| Partition DRC and LVS | clean | DRC and LVS pass; router 0 violations | partition sign-off, run L |
| Partition slew | library limit 320 ps | worst 275.1 ps (run K: 290.8 ps) | partition sign-off, run L |
| Partition clock latency, skew | at most 590 ps in the tile, 100 ps skew | 204.3 ps, 14.6 ps skew | partition sign-off, run L |
| Partition IR drop (static, SRAMs at 2 mW) | at most 1.0% | 0.40% (run K: 0.34%) | partition sign-off, run L |
| Partition scan chains | at most 1,000 flip-flops, every chain shifts | 5 chains of 928 to 931, shift passes | scan shift on run I |
| Tile scan chains | at most 1,000 flip-flops, every chain shifts | 46 chains (top 26, partitions 5 each), 79 to 939 flip-flops, 42,242 in all; shift passes on the routed netlists of both levels (run Y, run L; run X3G with run K: 40 chains, 37,382 flip-flops) | `checks/scan_shift.py` on the sign-off netlists |
| Top sign-off | `SIGNOFF PASS` | run Y: `SIGNOFF FAIL`, 25 checks pass (bench, goals, coverage, mutants, equivalence, gate simulation, crossings, DRC, LVS, routing, IR among them); slack, electrical, clocks and record fail and size is open, with no ECO round run (run X3G, RTL of the freeze, after seven ECO rounds: `SIGNOFF OPEN` on size and the ingress goal, 27 checks passing) | top sign-off on run Y, commit `b62c147`; on run X3G, commit `aadf008` |
| Top setup and hold, signed off, both modes, SS, TT and FF | 0 ps | run Y: setup func SS -0.5 ps (one output, `hdr0_segment[7]`), TT +105.4, FF +170.6, shift SS +372.2; hold func SS -33.1, TT -31.2, FF -35.2 ps (1,277 endpoints at FF, from the `sch_deq` inputs), shift SS -40.2 ps (run X3G: met, setup +11.4 ps, hold +0.5 ps) | top sign-off on run Y |
| Top DRC and LVS | clean | DRC and LVS pass (LVS traces metal to the cells' pins; the kit has no LVS deck), runs Y and X3G | top sign-off on run Y |
| Top slew | library limit 320 ps | run Y: 10 pins over at SS, worst 368.8 ps in the merge's port 0 registers (run X3G: worst 247.0 ps) | top sign-off on run Y |
| Top detailed routing | no violations | 0 after five passes in 39.6 minutes, no antenna fault (run Y); run X3G: 0 after its seventh ECO round | flow run Y |
| Top IR drop (static) | at most 1.0% | 0.62% (run X3G: 0.69%) | top sign-off on run Y |
| Top clock slew | 60 ps | run Y: 65.2 ps at TT on 9 clock pins of the merge's port 3 (fail; run X3G: 55.9 ps) | top sign-off on run Y |
| Top clock tree, flat on the routed layout | 590 ps, 100 ps skew, crossings 100 ps | run Y at SS: clk_core 492.5 to 585.8 ps (pass), clk_half skew 136.0 ps and clk_qtr 118.9 ps (fail); 58 clk_core to clk_half pairs over 100 ps, all into the merge's clock gates (worst 356.9 ps), 16 clk_half to clk_core register pairs (worst 111.9 ps), seven scan_in paths not comparable; at FF clk_half skew 115.9 ps, 49 and 1 pairs over (run X3G, earlier method: all pass) | `checks/clock_report.tcl` on run Y's and run L's sign-off files |
| SLVT share, routed | at most 25% | partition 0.1% (19 of 30,305 cells), top 0.4% (599 of 139,522) | `checks/slvt_share.py` on the sign-off netlists of run Y and run L |
| Flat timing across the hierarchy, both modes, SS and FF | 0 ps | run Y with run L: func setup -2.3 ps SS, +152.3 ps FF; hold -33.1 ps SS, -35.2 ps FF; shift setup +372.2 ps SS, hold -35.8 ps SS (fail; run X3G with run K: met) | `checks/flat_timing.tcl` on run Y's and run L's sign-off files |
| IR drop of both levels together | at most 2.0% | 1.02% (partition 0.40%, top 0.62%) | `checks/ir_sum.py` on both sign-off reports of run Y and run L |
| Top setup at SS, placed, within 5% of the period | at least -50 ps | -29.9 ps functional (count bank 3 to the allocator; header slice of port 1 to its pins -22.4 ps); -83.7 ps after the clock tree with propagated clocks (runs U4, W, X), -78.3 ps after global routing (runs U4, W) | flow runs U4, W, X |
| Partition setup at SS, placed | at least -50 ps | +6.7 ps functional | flow run I |
| Top clock tree, flat across the hierarchy (both levels estimated after their trees) | 590 ps (`clk_core`), 700 ps (divided), 100 ps skew, crossings 100 ps | run X2 at SS: clk_core 498.9 to 593.2 ps (3.2 ps over), skew 94.3 ps; clk_half skew 97.0 ps; worst crossing 67.8 ps; at FF every figure within its limit | `checks/clock_report.tcl` on run X2's tree |
| Partition utilisation | 54% | 54.2% | flow run I |
| SLVT share | at most 25% | 0.1% partition, 0.2% top (placed) | partition sign-off run J, flow run U4 |
| Partition cells | 21,000 planned (42,000 in the limits) | 27,818 placed, 25,671 logic at synthesis | first synthesis record |
| Top's own cells | 18,000 planned, synthesis at most 54,000 | 90,944 synthesised cells (over) | sign-off size check (`synth_cells`) of run X3G, commit `aadf008` |

## Status

The tile is not signed off. The RTL now has the write merge's waiting
lines and the mended flush path (`runs/mended_rtl.rst`). Its top was
routed to GDS once (run Y) and fails sign-off on hold, slew and clock slew
before any ECO round; the top's closed layout (run X3G) is of the RTL
before the mends. The partition (`tm_port`) is signed off on the mended RTL: flow run
L took it to GDS from synthesis, and its sign-off run gave `SIGNOFF PASS`
(runs J and K, of the partition RTL of the freeze, had too). The top
(`tm_top`, RTL of the freeze) gave `SIGNOFF OPEN` on run X3G: every check of
timing, electrical rules, clocks, power, DRC, LVS and routing passed, and
the size bar and the ingress goal were open. The project's own checks all
passed on runs X3G and K, flat timing across the hierarchy included, the
clock report by its earlier method.

The top's path there, each step in `runs/` with its reports: run U4
placed it within the 5% bar; run W took it through its designed clock
tree, hold repair in sessions of one corner each and routing to GDS, and
its first sign-off run failed on setup, hold, slew, clock slew and IR drop
(`runs/top_full_pass.rst`, section 12). Run X2 fixed the grid, the clock
port, the slow clock nets and the scan ports' places; the ECO stage then
repairs the routed top on extracted wires, a session a corner, and routes
it again (`runs/top_eco_stage.rst`). Run X3A moved the header-out slices
of ports 0 and 1 next to their pins (setup -89.6 ps at its sign-off), and
rounds X3B to X3D took setup to -43.3 ps, once the sessions read the
extracted wires again after global routing, hold buffers left paths that
miss setup, and `clk_half`'s earliest registers moved behind delay
buffers (sections 11 to 15). Run X3E times the scan ports as sign-off
does, makes the input buffers ahead of the partitions' ingress controls
BUFx6f, and routes only the nets that it changed: setup +1.0 ps and hold
+3.6 ps at worst (section 16), but flat timing still missed by 18.4 ps.
Run X3F, a sixth round, missed setup by 8.1 ps on nets that it had
changed (section 17). Partition run K gave the ingress inputs the budget
that flat timing showed the tile leaves them (`runs/port_signoff.rst`,
section 9), and run X3G, a seventh round on run X3E, took the hold buffer
off `hdr1_ready`'s shared path and repaired hold on its branches without
any setup repair: setup +11.4 ps, hold +0.5 ps, flat timing met
(section 18).

Closed: the specification and interface, the review table, the reference
and Murphi models, the RTL of both levels with the faults found at the
tile's ports mended, the self-checking testbench with 90% coverage at both
levels, the mutant bars of both levels, the ingress goal in the bench
(1,000 in every window), the constraints of both levels and modes, the
partition signed off with its GDS on the present RTL (run L), the
partition's LEF and Liberty views and the make targets of the tile's
hand-off views, the top of the present RTL routed to GDS (run Y) with its
DRC, LVS, routing, IR drop (0.62%, 1.02% with the partition), SLVT share,
bench, goals, equivalence and gate simulation passing at sign-off and the
scan shift of all 46 chains of the tile passing on its netlists, and CI
(20.5 minutes in a fresh clone of commit `acb8d17` with an empty HOME, run
on this machine). On the RTL of the freeze the top
was routed to GDS and met at sign-off every check of timing, electrical
rules, clocks, power, DRC, LVS and routing (run X3G), together with the
project's own checks on runs X3G and K.

Open, each with its figure in `signoff/pending` or above:

* The top has no closed layout of the present RTL. Run Y took it from
  synthesis to GDS against run L's partition, with no overflow, 0 routing
  violations and the tile's LEF and Liberty views written, and its
  sign-off gave `SIGNOFF FAIL` on hold (-35.2 ps at FF, 1,277 endpoints),
  one output's setup (-0.5 ps), 10 pins of slew, clock slew (65.2 ps at
  TT) and the record of run X3G's figures (`runs/mended_rtl.rst`,
  sections 3 to 6). No ECO round has run on it; run X3G needed seven.
  Its tree balances every group to 599.4 ps; on the routed layout the
  latest `clk_core` sink arrives at 585.8 ps at SS, within the limit of
  590 ps by 4.2 ps.
* The clock report now compares every register pair of a crossing and
  fails on an endpoint that it cannot compare. On run Y's sign-off files
  it found 58 pairs over 100 ps at SS into the enables of the merge's
  clock gates (up to 356.9 ps), 16 register pairs from `clk_half` into
  `clk_core` (up to 111.9 ps), `clk_half` and `clk_qtr` skews of 136.0
  and 118.9 ps, and seven paths from `scan_in` ports into `clk_half` scan
  inputs that it cannot compare. Run X3G's crossing figures (86.7 ps
  at SS, 64.5 ps at FF) came from the earlier method, which passed over
  clock gates and compared each endpoint only with the startpoints of its
  worst setup and hold paths.
* The size bar: the sign-off size check of run X3G (commit `aadf008`)
  reads 90,944 synthesised cells against 54,000, and the present RTL
  synthesises to 97,460.
* The ECO rounds of the RTL of the freeze (`tm_top-eco` to `tm_top-eco7`,
  `flow/scripts/eco*.tcl`) ran on commit `aadf008` and its predecessors, on
  run X3. They stay in the tree as targets outside the chain, which now
  takes the top's final stage from its routed database.
* The flow's stages after the tree, with both corners loaded, still time
  the core clock without its latency from the port; the one-corner hold
  sessions and the ECO stage add it (`flow/scripts/core_latency.tcl`).
* The bound of a held header's flush under full-rate ingress (interface,
  section 4) is derived from the design, not proven, and the bench's
  longest wait (2,996 cycles) is far below it.
* One partition mutant survivor can be seen at the ports but no run
  reaches it: `port_drain` starting a flush job in the cycle of a partial
  push of the same queue (verification plan, section 7).
* The partition's flow constraints (ingress inputs 560 ps, minimum
  -10 ps) are tighter than its sign-off constraints (550 ps, minimum 0).
* `make signoff` has never run end to end. A fresh clone of commit
  `2a1e2ed` (runs K2 and X4, `runs/clean_rebuild.rst`) rebuilt the
  partition as run K byte for byte and the top as run X3 byte for byte up
  to scan stitching; the clock tree stage does not repeat itself byte for
  byte (the mirroring step at the end of its FF hold session).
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
tile's ports found (`runs/mended_rtl.rst`). A later RTL change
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
| `make signoff` | every level from a clean checkout with its views, then `signoff` and the own checks |

`.ci/run` installs what CI uses and calls `make ci`.
