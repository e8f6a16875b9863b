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
`d6d4ac3`) is the routed top that the ECO stage of commit `cd14655` repaired
and routed again as run X2E, the routed top of the latest figures: its full
sign-off run (`--record`) was made on commit `591a134`, and the project's
checks on its files on the same commit. Both levels were built again
from synthesis on commit `384a91b` after the machine's build folder was
lost, and came out as runs J (signed off again) and X2 (the same routing
passes). The SRAM macros have a typical view only, so every timing figure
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
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`, full run with `--record`: 24 checks pass (DRC, LVS, routing, equivalence, gate simulation, crossings, IR, power, levels, bench, coverage, mutants among them); clocks and electrical failed only on their stale pending rows (now removed); slack, size and the ingress goal open | top sign-off run on run X2E, commit `591a134` |
| Top setup and hold, signed off, both modes, SS, TT and FF | 0 ps | setup func SS -31.9 ps (182 endpoints, `hdr0_ready` to the header-out registers), met at TT, FF and in shift; hold func +9.5 ps SS, -0.1 ps TT, -10.1 ps FF; shift -2.2 ps SS, -8.3 ps TT, -15.7 ps FF (run X2: setup -15.9 ps, hold -45.9 ps) | top sign-off on run X2E |
| Top DRC and LVS | clean | DRC and LVS pass (LVS traces metal to the cells' pins; the kit has no LVS deck) | top sign-off on run X2E |
| Top slew | library limit 320 ps | no pin over (run X2: 17 pins at SS, worst 413.6 ps) | top sign-off on run X2E |
| Top detailed routing | no violations | 0 after the ECO's routing of every net (run X2: 0 after nine passes), no antenna fault | flow run X2E |
| Top IR drop (static) | at most 1.0% | 0.70% (run X2: 0.69%, run W: 2.47%) | top sign-off on run X2E |
| Top clock slew | 60 ps | 54.4 ps at TT (pass; run X2: 67.1 ps on 21 of 18,808 clock pins) | top sign-off on run X2E |
| Top clock tree, flat on the routed layout | 590 ps, 100 ps skew, crossings 100 ps | run X2E at SS: clk_core 451.3 to 565.5 ps, skew 114.2 ps (fail); clk_half skew 110.7 ps (fail); clk_qtr 68.0 ps; worst crossing 86.7 ps. At FF every figure within its limit (worst crossing 69.1 ps). Run X2: skews 95.1 and 101.6 ps | `checks/clock_report.tcl` on run X2E's sign-off netlist and parasitics |
| SLVT share, routed | at most 25% | partition 0.0% (3 of 29,371 cells), top 0.5% (551 of 119,276) | `checks/slvt_share.py` on the sign-off netlists of run X2E and run J |
| Flat timing across the hierarchy, both modes, SS and FF | 0 ps | func setup -55.5 ps SS (the ports' budgets of `ing3_sop` and `hdr0_ready`), +94.1 ps FF; hold func +9.5 ps SS, -10.1 ps FF; shift setup met, hold +8.6 ps SS, -10.1 ps FF (fail) | `checks/flat_timing.tcl` on run X2E's sign-off files |
| IR drop of both levels together | at most 2.0% | 1.04% (partition 0.34%, top 0.70%) | `checks/ir_sum.py` on both sign-off reports of run X2E and run J |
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
threads. The ECO stage (`make tm_top-eco`, commit `cd14655`) then repaired
run X2's routed top as run X2E: clock slew at TT, setup and slew at SS and
hold at FF and SS, each on extracted parasitics in a session of one corner,
with the core clock's latency from the port that the flow constraints had
left out, and routed every net again in 49 minutes with no violation. Its
full sign-off run (commit `591a134`) passes DRC, LVS, the slew and clock
slew limits, IR drop (0.70%), equivalence, gate simulation, crossings and
the bench; it leaves setup -31.9 ps on `hdr0_ready`'s paths, hold up to
-15.7 ps on 22 endpoints in shift at FF, the size bar and the ingress goal
open (`runs/top_eco_stage.rst`, sections 4 and 5).

![routed tile](doc/tm_top_routed.png)

The routed tile of run X2E (M2 blue, M3 green, M4 orange, M5 red, M6 purple,
M7 teal), with the four partitions along the south edge and the top's M6
and M7 power straps over most of the die.

Closed: the specification and interface, the review table, the reference
and Murphi models, the RTL of both levels, the self-checking testbench with
90% coverage at both levels, the top's mutant bar, the constraints of both
levels and modes, the partition signed off with its GDS (and rebuilt
identically), the top placed within 5% of the period, the top's global
routing without overflow, the top routed to GDS (runs W and X2E) with DRC
and LVS passing at sign-off, the top's slew and clock slew limits (run
X2E), the scan shift of all 40 chains of the tile on the routed netlists
(runs X2E and J), the top's IR drop (0.70%) and the IR drop of both levels
together (1.04%), the SLVT share, the RTL freeze,
and CI (16
minutes in a fresh clone of commit `485c53f` with an empty HOME, beside
the partition's flow).

Open, each with its figure in `signoff/pending` or above:

* Ingress throughput is 999 against 1,000 beats per 1,000 cycles.
* The top's sign-off (run X2E): setup -31.9 ps in func at SS on
  `hdr0_ready`, at the east edge, to the header-out registers about
  400 um west, through a long-wire buffer of the ECO (182 endpoints); the
  flow read those input paths 24.5 ps better than sign-off (16.3 ps of
  reconvergence pessimism taken back, and another reference register).
  Hold -0.1 ps (TT) and -10.1 ps (FF) in func, -2.2, -8.3 and -15.7 ps
  (SS, TT, FF) in shift, on 1 to 22 endpoints.
* The top's clock tree. Flat on the routed run X2E, the skew at SS is
  114.2 ps for `clk_core` (its latest sink, in `u_port0`, 19.8 ps later
  than run X2's latest, after the ECO routed every net again, clocks
  included) and 110.7 ps for `clk_half` (its latest sink is behind one of
  the ECO's clock-slew buffers), against 100 ps; insertion delay and every
  related-clock difference (86.7 ps at most) are within their limits
  (`runs/top_eco_stage.rst`, section 5).
* Flat timing on run X2E misses setup by 55.5 ps at SS on the ports'
  budgets of `ing3_sop` and `hdr0_ready`, and hold by 10.1 ps at FF.
* The ECO stage after run X2E. Run X2F2 (commit `45992d5`: input
  budgets 17 ps tighter in setup repair, slow clock pins on copies of
  their drivers, clock wires kept in routing) was routed to GDS, but its
  sign-off run ended in part: setup -38.6 ps on the same `hdr0_ready`
  paths and 23 pins over the slew limit at SS (329.2 ps on merge scan
  enables), so it is no better than run X2E. The stage of commit
  `384a91b` moves the header-out slices of ports 0 and 1 next to their
  pins and keeps a 30% slew margin; its run X2H met setup in the flow's
  repair sessions (+10.3 ps functional), but its routing session did not
  converge in the crowded relocation boxes (8,467 violations, 7,609 of
  them in one 40 x 30 um window) and was stopped
  (`runs/top_eco_stage.rst`, sections 8 to 10). The relocation is
  therefore in the stage but not yet routable; `make tm_top-gds` on this
  commit runs it. The flow's own stages
  after the tree still time the core clock without its latency from the
  port, which the ECO stage adds (`flow/scripts/core_latency.tcl`).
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
