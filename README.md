# Lubina-ROB

Lubina-ROB is an eight-port die-to-die ordered-channel proxy for PCIe traffic on the I/O die of a server processor. Each compute die sends posted writes, reads and completions over its own port. The proxy issues them out of order to unordered fabric homes and retires the results in PCIe order, so that nothing takes effect ahead of an older posted write in its stream. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as one top level, `lubina_rob`, holding eight copies of the hardened partition `rob_port` and twelve SRAMs (48 entries per port).

![rob_port after routing](runs/rob_port/route_layout.png)

The picture shows one `rob_port` partition after detailed routing (run `route_first`). The top level is placed with a clock tree but not routed; its placement is in `runs/lubina_rob/place_layout.png`.

**Status: not signed off.** The partition is routed to GDS and its whole `signoff` run fails on a few timing and slew items, each listed in `signoff/pending`. The top has a clock tree and a placement that misses setup by a wide margin, and global routing still overflows, so it has no routed database, GDS or whole sign-off run. The bench and mutant figures come from the top RTL of the commit that carries this README (the timing rework), the top's coverage from commit 9bffe04 (the same RTL but for Icarus-compatible indexing in the arbiter), the partition's coverage from commit 676a1da, the partition's layout figures from run `route_first` (flow of commit 676a1da), and the top's from the runs named in the table: `place_rtl_rework_2` on this RTL, `cts_trunk` and the routing probes on the RTL of commit 29df415.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Request issue rate, sustained workload | at least 1.0 beat per cycle | 1.000 | bench run test=workload |
| Retire rate, drain of done entries | at least 1.0 per cycle | 1.083 | bench run test=drain |
| Read completion latency, response pins to transmit pins | at most 14 cycles | 13 | bench run test=latency |
| Receive clocks 300 ppm apart, four words of group skew | no lost or reordered flit | none lost or reordered, 1,497 transactions | bench run test=ppm |
| Bench mutants, all modules | 26 of 30 caught | 24 of 30 (open) | `signoff --only mutants` at the top |
| Bench mutants, control logic | 14 of 20 caught | 19 of 20 | `signoff --only mutants` at the top |
| Line and branch coverage, top | 90% | 99.8% and 99.4% | `signoff --only coverage`, in CI |
| Line and branch coverage, partition | 90% | 100% and 100% | `signoff --only coverage`, in CI |
| Partition utilization | 58% | 59.9% placed, 64.8% routed (taps, tree and repair buffers) | runs `route_first` |
| Partition setup WNS, SS, 5% OCV | 0 at sign-off | +17.7 ps routed, extracted | run `route_first` |
| Partition hold, FF | 0 at sign-off | -0.1 ps func, -20.8 ps shift at SS (open) | run `route_first` |
| Partition routing and GDS | clean | 0 router violations, deck and LVS pass; 4 M1 min-area markers after the ECO (open) | run `route_first` |
| Receive clock trees, partition | 350 ps and 80 ps | 172.6 and 197.1 ps, skew 12.3 and 22.2 ps at SS | `checks/clock_tree.py` on the routed partition |
| Gray pointer buses | 600 ps per bit, 120 ps spread | partition alone: 176.3 ps worst bit, 34.0 ps spread; eight instances not yet measured | `checks/gray_bus_report.py` on the routed partition |
| Top setup WNS after placement, SS, 5% OCV | no worse than -62 ps | -173.4 ps, TNS -3,179 ps, ideal clocks (open) | run `place_rtl_rework_2` |
| Top setup after the clock tree | 0 at sign-off | -838.1 ps on the RTL before the rework (open; no setup repair in that run) | run `cts_trunk` |
| core_clk insertion and skew, all levels | 600 ps and 100 ps | 684.3 ps and 217.7 ps at SS (open) | run `cts_trunk` |
| Top global routing | no overflow | 662 at the foot of the fabric field (open) | run `global_route_cts_trunk` |
| Top channels | at most 10 um | 8.64 to 8.96 um by construction | run `floorplan` of the top |
| SLVT share | at most 25% of cells | 4.3% partition, 3.4% top | runs `route_first`, `place_max_transition` |
| Cells, partition | 24,000 estimated | 40,631 routed | run `route_first` |
| Cells, top (without partitions) | 17,000 estimated, 51,000 at most by the size check | 54,784 before the timing rework, 65,902 after it in the flow's synthesis (open) | `signoff --only size`, run `place_rtl_rework_2` |
| Static IR drop | 0.5% partition, 2.0% top | partition passes in `signoff`; top not yet measured | `signoff` on the routed partition |

## What is closed and what is open

Closed:
- The specification, the interface, the review table (three reviews) and the integration notes in `doc/`.
- The message and retirement-pipeline models (`make model`), with four contract runs passing and nine variants of the earlier plan failing as expected.
- The RTL of both levels and the self-checking testbench: all ten runs pass at both levels, and coverage is above 99% at both and runs in CI.
- The partition's flow through routing, an ECO stage, extraction, GDS and its final views. Its clock trees and its Gray buses meet their limits, and its setup is met with extracted parasitics.
- The four-state reset simulation runs in CI and passes.

Open (each stands in `signoff/pending` with its figure):
- Partition sign-off: hold in shift mode (-20.8 ps at SS), 15 pins over the slew limit at FF on one net, four M1 min-area markers left by the ECO, and a gate-level simulation that fails from two random starts of the latency run and is not yet diagnosed.
- Top timing: the reworked RTL places at -173.4 ps with ideal clocks (TNS -3,179 ps, eight endpoints past -62 ps in the APB status pick, the retire unit's refill grant and the arbiter's merge steering). It has not yet been taken through the widened floorplan or the clock tree; the RTL before the rework was at -838.1 ps after the tree.
- Top clock tree: 84 ps over the insertion limit and 118 ps over the skew limit.
- Top routing: global routing overflows at the foot of the fabric field, where the 631 fabric pins fill nearly every M5 track. The top has no routed database, GDS, whole sign-off run, flat timing across the hierarchy or Gray-bus report over all eight instances.
- Scan: every chain of both levels shifts, but the netlists written before the last stitching fix drove each `scan_out` bit twice; the check has not yet run on final netlists of both levels.
- Mutants: 24 of 30 caught in the draw over all modules on the reworked RTL, against 26. Each survivor is argued equivalent at the pins in `signoff/pending`, one of them by a SAT check and one by a bounded proof that did not close unbounded; `signoff` could not prove them equivalent on a design of this size.
- Review finding V5 (a marked flit from a previous link session can overflow an ingress queue) needs a session bit in the flit format and is not fixed.
- The cell counts are over the statement of work's estimates at both levels. Nothing was padded or cut to reach a count.
- RTL freeze is not declared.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common` (package and wrappers), `port` (the partition), `top`, `mem` (SRAM wrappers) |
| `sim/macros/` | simulation models of the two kit memories |
| `tb/`, `model/` | the testbench and the Python reference model; `model/murphi/` holds the protocol models |
| `tests/` | unit tests of the reference model and of the project's own checks, with their inputs in `tests/cases/` |
| `constraints/` | SDC by level and mode, the exception registers, the pin-order file |
| `flow/` | Yosys and OpenROAD scripts, one per stage, in `common/` and per level |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes, model checking |
| `runs/` | run tables, records, report excerpts and layout pictures |

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur (Debian package `rumur`) and gcc.

## Use

The test command, which continuous integration runs:

    make ci

It runs `signoff` on both levels for the lock, design, bench and coverage checks (with mutants at the top), the four-state reset simulation, takes the partition through global placement with the flow's own checks, holds the placed partition to its floorplan and scan targets, runs early sign-off on both levels and the unit tests, and ends with a count of passed and failed steps.

`make rob_port` builds the partition through placement and its views, `make rob_port-handoff` takes it to GDS and final views, and `make lubina_rob` builds the top through placement. `make signoff` builds every level from a clean checkout to GDS and runs the whole `signoff` on each level and the project's own checks (`make checks`); it takes hours and runs outside continuous integration. `make model` runs the protocol models (about seven minutes, outside continuous integration).
