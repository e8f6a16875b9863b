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

![placed tile](doc/tm_top_placed.png)

The placed tile of flow run T4, with the four partitions of flow run F on the
south edge, coloured by unit.

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that gave it. The bench figures come from
commit `7aa427a` and the mutant figures from commit `eca21b4`. Placement run F (partition) used the RTL of commit `2e61f96`, and run T4
(top) was made before commit `7aa427a`; the commits after `2e61f96`
changed the count bank's byte select, the top's link-field register
and the testbench, which are not placed yet. The SRAM macros have a typical
view only, so every timing figure through them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingress, one beat per cycle | at least 1,000 beats per 1,000 cycles | 998 (missed) | bench `workload` |
| 64-byte packets | at least 250 per 1,000 cycles | 250 | bench `minpkt` |
| Enqueue report latency | at most 16 cycles | 11 | bench `latency` |
| Bench runs | all pass | 10 of 10 (14 of 14 items) | `signoff --only design,bench` |
| Mutants | 26 of 30 all, 14 of 20 control | 25 of 30 (missed), 17 of 20 | `signoff --only mutants` |
| Partition setup at SS, placed, functional paths | 0 ps | +11.2 ps | flow run F (partition) |
| Partition setup at SS, placed, all paths of the flow SDC | 0 ps | -487 ps (`scan_en` timed at 1 GHz in the flow SDC) | flow run F (partition) |
| Top setup at SS, placed | 0 ps | -1,575 ps (reset gates of divided-clock outputs); about -310 ps in the count unit | flow run T4 (top) |
| Partition utilisation | 54% | 54.2% | flow run F |
| Channels between partitions | at most 12 um | 10 um | top floorplan |
| SLVT share | at most 25% | 0.1% partition, 0.2% top | flow runs |
| Partition cells | 21,000 planned (42,000 in the limits) | 27,821 placed, 25,671 logic at synthesis | first synthesis record |
| Top's own cells | 18,000 planned, synthesis at most 54,000 | about 64,000 logic cells at synthesis (over) | first synthesis record |
| Insertion delay, skew, IR drop, DRC, LVS | see the specification | not yet measured: no clock tree or routing | |

## Status

Closed: the specification and interface, the review table (R1 to R18 and
two cases of a second reading), the reference model and two Murphi models,
the complete RTL of both levels, the self-checking testbench (every run
passes in Verilator and on the RTL as Yosys reads it), the constraints of
both levels and modes, synthesis of both levels, the partition placed with
its functional paths met, the own checks, and CI.

Open, each with its figure in `signoff/pending` or above:

* Ingress throughput is 998 against 1,000 beats per 1,000 cycles.
* The mutant bar for all logic is missed (25 of 30 against 26).
* The top's own logic is over the size bar at synthesis.
* The flow SDC times `scan_en` and `test_mode` at 1 GHz, so the flow's
  worst slack of the partition is a test path. The sign-off SDCs time these
  paths in the shift mode at 10 ns.
* The top misses setup after placement: the reset gates of the outputs on
  divided clocks are timed as divided-clock transfers (-1,575 ps), and the
  count unit's queue-to-bank arbitration is about 25 cells deep (about
  -310 ps). The records of runs T1 and T4 give the fixes.
* No clock tree, routing, GDS or sign-off run of the layout exists yet, so
  the design is not signed off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM macros' simulation models |
| `tb/` | the self-checking testbench `tm_top_tb` |
| `model/` | Python reference model and the two Murphi protocol models |
| `constraints/` | SDC per level and mode (`func`, `shift`, and one flow SDC) |
| `flow/` | synthesis settings and the own floorplan, pin, macro, grid, scan and placement stages |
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
| `make ci` | the test command: sign-off of design and bench at both levels, the partition through placement, early sign-off of both levels, the floorplan and scan checks |
| `make tm_port-dpl`, `make tm_top-dpl` | a level through detailed placement |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | every level from a clean checkout, then `signoff` and the own checks |

`.ci/run` installs what CI uses and calls `make ci`.
