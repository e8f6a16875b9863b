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

![routed partition](doc/tm_port_routed.png)

![placed tile](doc/tm_top_placed.png)

The routed partition of flow run J (M2 blue, M3 green, M4 orange, M5 red),
with its two packing SRAMs at the west and east edges, and the placed tile
of flow run X2 (commit `b52f076`) with the four partitions of run J on the
south edge, coloured by unit.

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that gave it. The bench figures come from
commit `37e2d9c` (RTL `ffc6067`), and so do the top's mutants and the
coverage. The partition's layout figures come from flow run J (commit
`7e8d16d`; partition RTL unchanged since commit `2e61f96`) and its sign-off
run on commit `19f9599`, recorded in `runs/signoff.csv`; run J was rebuilt
byte for byte from commit `c3463dd`, whose sign-off run passed again with
the same figures, and built again from synthesis on commit `df9d1d6`, whose
sign-off run passed with the same figures too. The top's placed figures come from flow run U4 (RTL `ffc6067`,
flow of commit `0b79d13`); its later stages from run W (tree of commit
`9b48e95`, global routing of commit `8e23a54`) and run X (tree of commit
`9486b29`), with the flat clock reports of commit `9486b29`. The top's first sign-off run was
made on commit `0c31b20` with run W's layout, and the project's checks on
its files on the commits after it. Run X2 (RTL `ffc6067`, flow of commit
`d6d4ac3`) is the routed top of the latest figures: its sign-off run without
DRC and mutants was made on commit `ad03ff5`, and the project's checks on
its files on the same commit. The SRAM macros have a typical view only, so every timing figure
through them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingress, one beat per cycle | at least 1,000 beats per 1,000 cycles | 999 (missed) | bench `workload` |
| 64-byte packets | at least 250 per 1,000 cycles | 250 | bench `minpkt` |
| Enqueue report latency | at most 16 cycles | 12 | bench `latency` |
| Bench runs | all pass | 10 of 10 (14 of 14 items) | `signoff --only design,bench` |
| Coverage, lines and branches | 90% | top 99.0% and 96.9%, partition 99.2% and 99.0% | `signoff --only coverage`, commit `38731f3` |
| Mutants, top | 26 of 30 all, 14 of 20 control | 27 of 30, 19 of 20 | `signoff --only mutants`, commit `37e2d9c` |
| Mutants, partition | 26 of 30 all, 14 of 20 control | 28 of 30, 18 of 20 | partition sign-off, run J |
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks | partition sign-off, run J |
| Partition setup and hold, signed off, both modes, SS, TT and FF | 0 ps | setup +9.8 ps, hold +2.7 ps | partition sign-off, run J |
| Partition DRC and LVS | clean | DRC and LVS pass; router 0 violations | partition sign-off, run J |
| Partition slew | library limit 320 ps | worst 287 ps | partition sign-off, run J |
| Partition clock latency, skew | at most 590 ps in the tile, 100 ps skew | 204 ps, 14 ps skew | partition sign-off, run J |
| Partition IR drop (static, SRAMs at 2 mW) | at most 1.0% | 0.34% | partition sign-off, run J |
| Partition scan chains | at most 1,000 flip-flops, every chain shifts | 5 chains of 928 to 931, shift passes | scan shift on run I |
| Tile scan chains | at most 1,000 flip-flops, every chain shifts | 40 chains (top 20, partitions 5 each), 79 to 984 flip-flops, 37,382 in all; shift passes on the routed netlists of both levels (run X2, run J) | `checks/scan_shift.py` on the sign-off netlists, commit `ad03ff5` |
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL` without DRC, bench, coverage and mutants: 18 checks pass (LVS, routing, equivalence, gate simulation, crossings, grid, power, macros, constraints among them), and `levels` in a run of its own; IR failed only on its stale pending row (0.69%), goals on the bench left out; slack, slew, clock slew and size open | top sign-off run on run X2, commit `ad03ff5` |
| Top setup and hold, signed off, both modes, SS, TT and FF | 0 ps | setup func SS -15.9 ps (47 endpoints, `hdr0_ready` to the header-out registers), output `hdr0_data[64]` -14.6 ps, shift met; hold -45.9 ps SS, -40.3 ps TT, -39.0 ps FF (scan inputs behind the merge unit's `clk_half` registers) | top sign-off on run X2 |
| Top DRC and LVS | clean | run X2: LVS pass (metal traced to the cells' pins; the kit has no LVS deck), DRC not run; run W: DRC 0 violations | top sign-off on runs X2 and W |
| Top slew | library limit 320 ps | 17 pins over at SS, worst 413.6 ps (run W: 35, worst 401 ps) | top sign-off on run X2 |
| Top detailed routing | no violations | 0 after nine passes, no antenna fault (run W and X likewise) | flow run X2 |
| Top IR drop (static) | at most 1.0% | 0.69% VDD, 0.68% VSS (run W: 2.47%) | top sign-off on run X2 |
| Top clock slew | 60 ps | up to 67.1 ps at TT on 21 of 18,808 clock pins (fail; run W: 100.3 ps on 62) | top sign-off on run X2 |
| Top clock tree, flat on the routed layout | 590 ps, 100 ps skew, crossings 100 ps | run X2 at SS: clk_core 450.6 to 545.7 ps, skew 95.1 ps; clk_half skew 101.6 ps (fail); clk_qtr 67.8 ps; worst crossing 83.9 ps. At FF every figure within its limit (worst crossing 66.7 ps) | `checks/clock_report.tcl` on run X2's sign-off netlist and parasitics |
| SLVT share, routed | at most 25% | partition 0.0% (3 of 29,371 cells), top 0.3% (349 of 116,996) | `checks/slvt_share.py` on the sign-off netlists of run X2 and run J |
| Flat timing across the hierarchy, both modes, SS and FF | 0 ps | func setup -50.0 ps SS (an ingress port's budget), +147.6 ps FF; hold -45.9 ps SS, -39.0 ps FF (both modes); shift setup met (fail) | `checks/flat_timing.tcl` on run X2's sign-off files |
| IR drop of both levels together | at most 2.0% | 1.04% (partition 0.34%, top 0.70%) | `checks/ir_sum.py` on both sign-off reports of run X2 and run J |
| Top setup at SS, placed, within 5% of the period | at least -50 ps | -29.9 ps functional (count bank 3 to the allocator; header slice of port 1 to its pins -22.4 ps); -83.7 ps after the clock tree with propagated clocks (runs U4, W, X), -78.3 ps after global routing (runs U4, W) | flow runs U4, W, X |
| Partition setup at SS, placed | at least -50 ps | +6.7 ps functional | flow run I |
| Top clock tree, flat across the hierarchy (both levels estimated after their trees) | 590 ps (`clk_core`), 700 ps (divided), 100 ps skew, crossings 100 ps | run X2 at SS: clk_core 498.9 to 593.2 ps (3.2 ps over), skew 94.3 ps; clk_half skew 97.0 ps; worst crossing 67.8 ps; at FF every figure within its limit | `checks/clock_report.tcl` on run X2's tree |
| Partition utilisation | 54% | 54.2% | flow run I |
| SLVT share | at most 25% | 0.1% partition, 0.2% top (placed) | partition sign-off run J, flow run U4 |
| Partition cells | 21,000 planned (42,000 in the limits) | 27,818 placed, 25,671 logic at synthesis | first synthesis record |
| Top's own cells | 18,000 planned, synthesis at most 54,000 | about 64,000 logic cells at synthesis (over) | first synthesis record |

## Status

The tile is not signed off. The partition (`tm_port`) is signed off: flow
run J took it to GDS and its sign-off run gave `SIGNOFF PASS`; rebuilt from
the current flow, it came out with the same DEF, netlist and views. The top
(`tm_top`, frozen RTL) was placed within the 5% bar (-29.9 ps functional,
run U4), and run W took it through its designed clock tree, hold repair at
FF and SS in sessions of one corner each, global routing without overflow
and detailed routing without violations to GDS (picture below). Its first
sign-off run (on commit `0c31b20`, see `runs/top_full_pass.rst`, section 12)
gave `SIGNOFF FAIL`: DRC, LVS and 20 other checks pass; it misses setup
on the scan ports' functional budgets (-134.4 ps), hold by up to -59.2 ps,
the slew limit on 35 pins, the clock slew limit, the clock port's buffer
and the IR drop limit (2.47%). Run X carried the corrected clock tree
to GDS with no routing violation, but its database was lost with the
machine's build folder before its sign-off run ended. Run X2 (flow of
commit `d6d4ac3`) moves the partitions' scan ports beside them, sizes the
top's grid for the SRAMs, buffers the clock port, splits slow clock nets,
balances no clock group past its target and repairs functional setup after
global routing; it was routed to GDS with no violation in 64 minutes at 14
threads. Its sign-off run without DRC and mutants (commit `ad03ff5`) passes
LVS, equivalence, gate simulation, crossings, IR drop (0.69%), power and
the constraint checks, and leaves setup -15.9 ps, hold -45.9 ps, 17 pins
over the slew limit and 21 clock pins up to 67.1 ps of clock slew open
(`runs/top_full_pass.rst`, sections 18 to 21).

![routed tile](doc/tm_top_routed.png)

The routed tile of run X2 (M2 blue, M3 green, M4 orange, M5 red, M6 purple,
M7 teal), with the four partitions along the south edge and the top's M6
and M7 power straps over most of the die.

Closed: the specification and interface, the review table, the reference
and Murphi models, the RTL of both levels, the self-checking testbench with
90% coverage at both levels, the top's mutant bar, the constraints of both
levels and modes, the partition signed off with its GDS (and rebuilt
identically), the top placed within 5% of the period, the top's global
routing without overflow, the top routed to GDS (run W) with DRC and LVS
passing at sign-off, the scan shift of all 40 chains of the tile on
the routed netlists (runs X2 and J), the top's IR drop (0.69%) and the
IR drop of both levels together (1.04%), the SLVT share, the RTL freeze,
and CI (26
minutes in a fresh clone of commit `dbeb51e`, beside the partition's
flow).

Open, each with its figure in `signoff/pending` or above:

* Ingress throughput is 999 against 1,000 beats per 1,000 cycles.
* The top's sign-off (run X2, without DRC and mutants): setup -15.9 ps in
  func at SS on `hdr0_ready` to the header-out registers and -14.6 ps on
  the output `hdr0_data[64]`; hold -45.9 ps (SS), -40.3 ps (TT), -39.0 ps
  (FF) on scan inputs behind the merge unit's `clk_half` registers; 17 pins
  over the slew limit at SS (worst 413.6 ps); clock slew up to 67.1 ps at
  TT on 21 clock pins; no DRC and no `--record` run of run X2 yet. No ECO
  stage has run on the routed top yet.
* The top's clock tree. Flat on the routed run X2, `clk_half` has
  101.6 ps of skew at SS inside the merge unit, 1.6 ps over the limit;
  `clk_core` (450.6 to 545.7 ps, skew 95.1 ps) and every related-clock
  difference (83.9 ps at most) are within theirs (`runs/top_full_pass.rst`,
  section 21).
* Flat timing on run X2 misses setup by 50.0 ps at SS on an ingress port's
  budget and hold by 45.9 ps, the top's own hold misses.
* The ECO stage (`make tm_top-eco`) has run only on copies of the routed
  partition (`runs/top_eco_stage.rst`); the top's final stage reads the
  routed database until it has run on the top.
* The flat timing check takes the partitions' flip-flops into the mean
  clock arrival that the port budgets count from, which the level leaves
  out, so its port paths read differently from the level's.
* Weaknesses: the top's hold repair after the tree inserts about 10,000
  buffers, most for real misses at FF on scan paths between branches of
  the gated trees; the `scan_en` tree from global placement is a chain of
  up to 58 buffers, and the flow constraints time `scan_en` at 1 GHz, so
  the flow's setup figures over all paths are `scan_en`'s (sign-off holds
  it constant in both modes).
* The top's own logic is over the size bar: 81,827 cells at sign-off
  (buffers and ties aside) against 54,000.

## RTL freeze

The RTL is frozen at commit `ffc6067` (`rtl/` and `designs/`). Its last
changes were those that the placed top of run T7 asked for. A later RTL change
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
| `make model` | the Murphi models (outside CI) |
| `make signoff` | every level from a clean checkout, then `signoff` and the own checks |

`.ci/run` installs what CI uses and calls `make ci`.
