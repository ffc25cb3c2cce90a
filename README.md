# Lubina-ROB

Lubina-ROB is an eight-port die-to-die ordered-channel proxy for PCIe traffic on the I/O die of a server processor. Each compute die sends posted writes, reads and completions over its own port. The proxy issues them out of order to unordered fabric homes and retires the results in PCIe order, so that nothing takes effect ahead of an older posted write in its stream. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as one top level, `lubina_rob`, holding eight copies of the hardened partition `rob_port` and twelve SRAMs (48 entries per port).

![rob_port after routing](runs/rob_port/route_layout.png)

The picture shows one `rob_port` partition after detailed routing (run `route_second`). The top after its clock tree and global routing (run `global_route_cts_rework`) is in `runs/lubina_rob/global_route_layout.png`.

**Status: not signed off.** The partition is routed to GDS (run `route_second`) and its database gives SIGNOFF PASS in a whole `signoff` run (26 checks), so the partition is signed off; its figures are in `runs/signoff.csv`. That database came from the flow before commit 381c6dc, so the next make routes the partition again and its sign-off has to be repeated. The top's RTL met the placement target in one placement after a setup repair (`place_rtl_rework_4`) but misses it by 62.5 ps through make (`place_rework_make`). The top's clock tree meets its limits at SS on the stage's own estimate (`cts_rework`), but not at FF (105.6 ps of skew) nor on the parasitics of the routes, and the top's global routing has no overflow (`global_route_cts_rework`); the top has no finished detailed routing, GDS or whole sign-off run yet. The bench figures come from commit 970a3a7 (the RTL of this README), the top's placement figure from `place_rtl_rework_4` on the same RTL, the top's clock tree and routing figures from runs on the RTL before its last two rounds (commit e3da1e3) with the flow of commits d151d09 and abcfb9a, and the partition's layout figures from `route_second` (RTL of commit c043ccf, flow of commit abcfb9a).

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Request issue rate, sustained workload | at least 1.0 beat per cycle | 1.000 | bench run test=workload |
| Retire rate, drain of done entries | at least 1.0 per cycle | 1.083 | bench run test=drain |
| Read completion latency, response pins to transmit pins | at most 14 cycles | 13 | bench run test=latency |
| Receive clocks 300 ppm apart, four words of group skew | no lost or reordered flit | none lost or reordered, 1,497 transactions | bench run test=ppm |
| Bench mutants, all modules | 26 of 30 caught | 25 of 30 (open) | `signoff --only mutants` at the top, in CI |
| Bench mutants, control logic | 14 of 20 caught | 18 of 20 | `signoff --only mutants` at the top, in CI |
| Line and branch coverage, top | 90% | 99.8% and 99.4% | `signoff --only coverage`, in CI |
| Line and branch coverage, partition | 90% | 100% and 100% | `signoff --only coverage`, in CI |
| Partition utilization | 58% | 59.4% placed, 66.4% routed (taps, tree and repair buffers) | run `route_second` |
| Partition setup WNS, SS, 5% OCV | 0 at sign-off | +5.5 ps routed, extracted; `signoff` slack passes | run `route_second` |
| Partition hold, FF | 0 at sign-off | +6.9 ps func; shift passes at every corner; SIGNOFF PASS | run `route_second` |
| Partition routing and GDS | clean | 0 router violations; routing, DRC and LVS pass in `signoff` | run `route_second` |
| Receive clock trees, partition | 350 ps and 80 ps | 173.7 and 183.6 ps, skew 13.0 and 13.3 ps at SS | `checks/clock_tree.py` on `route_second` |
| Gray pointer buses | 600 ps per bit, 120 ps spread | partition alone: 152.0 ps worst bit, 15.2 ps spread; eight instances not yet measured | `checks/gray_bus_report.py` on `route_second` |
| Top setup WNS after placement, SS, 5% OCV | no worse than -62 ps | -124.5 ps, TNS -2,374.6 ps, ideal clocks, through make with the routed partition's views (open); +0.7 ps in a repair session on the placed partition's views | runs `place_rework_make`, `place_rtl_rework_4` |
| Top setup after the clock tree, SS | 0 at sign-off | -235.2 ps (`scan_out` in func), core_clk -96.4 ps, on the RTL before the last two rounds (open) | run `cts_rework` |
| Top timing on the routes' parasitics | 0 at sign-off | setup -547.2 ps, hold -184.1 ps at FF, no repair at that stage (open) | run `global_route_cts_rework` |
| core_clk insertion and skew, all levels | 600 ps and 100 ps | 598.3 ps and 92.6 ps at SS on the tree's estimate, 105.6 ps skew at FF; 815.8 ps and 292.7 ps on the routes' parasitics (open) | runs `cts_rework`, `global_route_rtl4` |
| Top global routing | no overflow | 0 overflow, 2,209,712 um | run `global_route_cts_rework` |
| Top channels | at most 10 um | 8.64 to 8.96 um by construction | run `floorplan` of the top |
| SLVT share | at most 25% of cells | 3.9% partition, 3.5% top | runs `route_second`, `cts_rework` |
| Cells, partition | 24,000 estimated | 43,374 routed | run `route_second` |
| Cells, top (without partitions) | 17,000 estimated, 51,000 at most by the size check | 66,657 in the flow's synthesis, buffers and ties included (open) | run `place_rtl_rework_4` |
| Static IR drop | 0.5% partition, 2.0% top | partition passes in `signoff`; top not yet measured | `signoff` on `route_second` |

## What is closed and what is open

Closed:
- The specification, the interface, the review table (three reviews) and the integration notes in `doc/`.
- The message and retirement-pipeline models (`make model`), with four contract runs passing and nine variants of the earlier plan failing as expected.
- The RTL of both levels and the self-checking testbench: all ten runs pass at both levels, and coverage is above 99% at both and runs in CI.
- The top's global routing: no overflow, once the fabric pin field was widened to 60.9 um with its pins on M5 and M7 in turn.
- The partition: `route_second` gives SIGNOFF PASS (26 checks, among them gate-level simulation from all starts, mutants, setup and hold in both modes at both corners, routing, DRC, LVS and IR drop). Its clock trees, Gray buses and scan chains pass the project's checks; its flat-timing check still counts unconstrained endpoints that `signoff` does not (listed).
- The four-state reset simulation runs in CI and passes.

Open (each stands in `signoff/pending` with its figure):
- Top placement timing: -124.5 ps through make (`place_rework_make`), on a link register file read into a retire window's done compare; +0.7 ps in the one placement of `place_rtl_rework_4`.
- Top timing after the clock tree: on the parasitics of the routes the tree loses its balance (core_clk 527.6 to 825.4 ps at SS) and the top misses setup by 547.2 ps and hold by 184.1 ps. The routing stage had read its constraints after the router, which then found no clock net and put the tree mostly on M2 and M3; with that fixed the reworked RTL's tree still reads 523.0 to 815.8 ps on the routes' parasitics (`global_route_rtl4`, setup -350.6 ps, hold -153.2 ps), and only a detailed route will tell which estimate holds.
- The top has no detailed routing, GDS, whole sign-off run, flat timing across the hierarchy or Gray-bus report over all eight instances.
- `scan_out[4N+2]` and `scan_out[4N+3]` miss their func output budget by up to 235.2 ps: the partition's receive clock to `scan_out` arc and the wire to the north edge.
- Scan: the partition's four chains shift on its final netlist; the top's chains have not been shifted on a final netlist, since the top is not routed.
- Mutants at the top: 25 of 30 caught in the draw over all modules, against 26 (the partition's pass). Each survivor is argued equivalent at the pins in `signoff/pending`, one by a bounded proof that did not close unbounded and one by comparing every output pin cycle by cycle; `signoff` could not prove them equivalent on a design of this size.
- Review finding V5 (a marked flit from a previous link session can overflow an ingress queue) needs a session bit in the flit format and is not fixed.
- The cell counts are over the statement of work's estimates at both levels. Nothing was padded or cut to reach a count.
- RTL freeze is not declared: the top's timing after the clock tree and routing may still call for RTL changes.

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
