# Lubina-ROB

Lubina-ROB is an eight-port die-to-die ordered-channel proxy for PCIe traffic on the I/O die of a server processor. Each compute die sends posted writes, reads and completions over its own port. The proxy issues them out of order to unordered fabric homes and retires the results in PCIe order, so that nothing takes effect ahead of an older posted write in its stream. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as one top level, `lubina_rob`, holding eight copies of the hardened partition `rob_port` and twelve SRAMs (48 entries per port).

![rob_port after routing](runs/rob_port/route_layout.png)

The picture shows one `rob_port` partition after detailed routing (run `route_third`). The top after placement (run `place_tree_views_2`) is in `runs/lubina_rob/place_layout.png`, and after its first routing pass in `runs/lubina_rob/route_layout.png`.

**Status: not signed off.** The partition is rebuilt and signed off: `route_third` (flow of commit a7f5611; later commits change the top's stages, a first-pass option of the routing stage that the partition does not use, and a renaming in the final stage of nets that bear an instance's name, of which the partition's netlist has none, since the sign-off's Verilog reader takes it) gives SIGNOFF PASS in a whole `signoff` run (26 checks), with its figures in `runs/signoff.csv`. The top meets its placement target through make (-24.6 ps, `place_tree_views_2`) and has been taken once to GDS (`route_first_pass`), but that first pass is not clean: the detailed router was stopped after two rounds with 3,356 violations, the core_clk tree reads 815.0 ps of insertion and 276.0 ps of skew flat on the extracted parasitics, and the top misses setup by 393.4 ps and hold by 130.7 ps there. Its whole `signoff` run is recorded in `runs/lubina_rob/first_pass.rst` and its misses in `signoff/pending`. The bench, coverage and mutant figures come from commit a7f5611 in CI (the RTL of commit 1bc1289, which is this README's RTL); the partition's layout figures from `route_third` (RTL of commit c043ccf, unchanged since, flow of commit a7f5611); the top's from the runs of `runs/lubina_rob/first_pass.rst` (RTL of commit 1bc1289, constraints and flow of commits 61c5307 to this one, as that record says).

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Request issue rate, sustained workload | at least 1.0 beat per cycle | 1.000 | bench run test=workload |
| Retire rate, drain of done entries | at least 1.0 per cycle | 1.083 | bench run test=drain |
| Read completion latency, response pins to transmit pins | at most 14 cycles | 13 | bench run test=latency |
| Receive clocks 300 ppm apart, four words of group skew | no lost or reordered flit | none lost or reordered, 1,497 transactions | bench run test=ppm |
| Bench mutants, all modules | 26 of 30 caught | 27 of 30 (26 caught, 1 hung); the three survivors are listed in the specification with the reason no output changes | `signoff --only lock,design,bench,coverage,mutants` at the top on the RTL of the freeze and the bench of this commit |
| Bench mutants, control logic | 14 of 20 caught | 18 of 20 (14 caught, 4 hung); two survivors listed likewise | as above |
| Line and branch coverage, top | 90% | 99.8% and 99.4% | `signoff --only coverage`, in CI |
| Line and branch coverage, partition | 90% | 100% and 100% | `signoff --only coverage`, in CI |
| Partition utilization | 58% | 59.4% placed, 66.4% routed (taps, tree and repair buffers) | run `route_third` |
| Partition setup WNS, SS, 5% OCV | 0 at sign-off | +5.5 ps routed, extracted; `signoff` slack passes | run `route_third` |
| Partition hold, FF | 0 at sign-off | +6.9 ps func and shift; SIGNOFF PASS | run `route_third` |
| Partition routing and GDS | clean | 0 router violations; routing, DRC and LVS pass in `signoff` | run `route_third` |
| Receive clock trees, partition | 350 ps and 80 ps | 173.7 and 183.6 ps, skew 13.0 and 13.3 ps at SS | `checks/clock_tree.py` on `route_third` |
| Gray pointer buses | 600 ps per bit, 120 ps spread | 152.0 ps worst bit, 15.3 ps spread over all 32 buses of the eight instances, flat | `checks/gray_bus_report.py` |
| Top setup WNS after placement, SS, 5% OCV | no worse than -62 ps | -5.4 ps, TNS -30.1 ps, hold +1.4 ps, ideal clocks, through make (RTL of the freeze); -24.6 ps on the RTL before it | runs `place_second_pass`, `place_tree_views_2` |
| Top setup and hold after the clock tree | 0 at sign-off | setup -158.8 ps (receive chains' `scan_out` in func), core_clk -16.8 ps; hold -27.6 ps at FF (open) | run `cts_tree_views` |
| Top timing on the routes' parasitics | 0 at sign-off | setup -393.4 ps (TNS -154,604.5 ps), hold -130.7 ps at FF; no repair after routing yet (open) | run `route_first_pass`, final stage |
| core_clk insertion and skew, all levels | 600 ps and 100 ps | 815.0 ps and 276.0 ps at SS, 599.8 ps and 271.3 ps at FF, flat on the extracted parasitics; 580.0 to 671.8 ps on the tree stage's estimate (open) | `checks/clock_tree.py` on `route_first_pass`; run `cts_tree_views` |
| Top global routing | no overflow | 0 overflow, 2,508,158 um | run `global_route_tree_views` |
| Top detailed routing and GDS | clean | first pass of two router rounds: 3,356 violations left; GDS written, not clean (open) | run `route_first_pass` |
| Top channels | at most 10 um | 8.64 to 8.96 um by construction | run `floorplan` of the top |
| SLVT share | at most 25% of cells | 3.9% partition, 4.7% top | runs `route_third`, `global_route_tree_views` |
| Cells, partition | 24,000 estimated | 43,374 routed | run `route_third` |
| Cells, top (without partitions) | 17,000 estimated, 51,000 at most by the size check | 67,022 in the flow's synthesis, buffers and ties included; 94,690 after the trees and hold repair (open) | run `place_tree_views_2`, `global_route_tree_views` |
| Static IR drop | 0.5% partition, 2.0% top | both pass in `signoff` (the top's with ideal supplies at its 93 M9 pin shapes of each rail, on the first pass) | `signoff` on `route_third` and `route_first_pass` |

## What is closed and what is open

Closed:
- The specification, the interface, the review table (three reviews) and the integration notes in `doc/`.
- The message and retirement-pipeline models (`make model`), with four contract runs passing and nine variants of the earlier plan failing as expected.
- The RTL of both levels and the self-checking testbench: all runs pass at both levels (31 at the top, 16 at the partition), coverage is above 99% at both, and the top's mutants reach both bars (26 of 30, 18 of 20 in control); all of it runs in CI.
- The partition: `route_third` gives SIGNOFF PASS (26 checks, among them gate-level simulation from all starts, mutants, setup and hold in both modes at both corners, routing, DRC, LVS and IR drop). Its clock trees, Gray buses, scan chains and flat timing pass the project's checks.
- The top's placement through make meets its target (-24.6 ps, `place_tree_views_2`), and its global routing has no overflow.
- The four-state reset simulation runs in CI and passes.
- RTL freeze is declared at commit 96cf565 (see the specification's RTL freeze section): from then on an RTL change needs a reason from a report, a review finding or a failing test. The top's bench (31 runs), coverage and mutants pass on it (`signoff --only lock,design,bench,coverage,mutants`); the partition's RTL is unchanged since commit c043ccf. Review finding V5 stays open across the freeze (below).

Open (each stands in `signoff/pending` with its figure):
- Top routing: the first pass stopped the detailed router after two rounds with 3,356 violations (`route_first_pass`), so the top's GDS is not clean; the second round removed nine in ten of the first's, and a converged route has not been run.
- Top clock tree: flat on the extracted parasitics core_clk reads 815.0 ps of insertion and 276.0 ps of skew at SS, against 600 and 100 ps. The tree stage balances on an estimate with M5's resistance (every sink 580.0 to 671.8 ps); on the routed wires the trunk reaches the partitions 40 to 110 ps later than that estimate and no longer balanced between its branches. On the estimate the result store's gated registers are the latest sinks, and the balance puts 104 ps of delay in front of the trunk.
- Top timing on the extracted parasitics: setup -393.4 ps and hold -130.7 ps at FF in the final stage; flat, func hold -122.9 ps and shift hold -326.4 ps. The top has no repair stage after routing yet.
- `scan_out[4N+2]` and `scan_out[4N+3]` in func pass at placement against half the receive period but miss by 41.3 to 124.2 ps on the first pass's parasitics.
- The first pass's final netlist differs from its RTL in `signoff`'s rtl check (registers that only ever loaded constants, tied off by synthesis), and its core reset synchronizer's first stage fed the second stage of every region copy, which `signoff`'s crossing scheme does not allow. Both are changed in the RTL of the freeze (commit 96cf565): the constant fields are constants in the RTL, and the synchronizer has one second stage with a register copy per region after it. The rtl and crossing checks read the final netlist, so they are judged again on the second pass's.
- The top's whole `signoff` run on the first pass (`runs/lubina_rob/first_pass.rst`): of the checks that it had finished when this README was written, design, equivalence, bench, coverage, placement, gate-level simulation, mutants, power, grid, parasitics, corners, macros and drop pass; size, structure, crossings, rtl, LVS (258 shorts), DRC (113 markers in the windows it ran), electrical (slew) and slack fail (structure passes with the configuration's corrected entries in a run of its own); in a run of the remaining checks on their own, sdc, constrained and exceptions pass and clocks fails (port skew 63.5 ps against 62.5, 35 clock pins over the slew limit); its routing, levels, goals and faults checks had not reported when the machine that ran them was shut down, so they have no result on the first pass.
- The top's floorplan check fails 59 items: keep-outs kept by the tap cells' halo of rows rather than instance halos or blockages, chains traced only through the top's netlist, 12 memories where the check wants 16, and three memories whose pins face logic placed beyond them.
- Review finding V5 (a marked flit from a previous link session can overflow an ingress queue) needs a session bit in the flit format and is not fixed.
- The cell counts are over the statement of work's estimates at both levels (64,777 top cells in the size check against at most 51,000). Nothing was padded or cut to reach a count.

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

`make lubina_rob-gds` takes the top to GDS. `TOP`, `PARTITION_VIEWS` and `PARTITION_GDS` put the top in another build folder and read the partition from a copy; `lubina_rob-partition-views` writes the partition's views with its clock tree from its shift-mode database, which the top's clock tree needs before the partition is routed. `ROUTE_ITERATIONS=N` stops the top's detailed router after its first rounds, for a first pass to GDS that is never signed off; `ROUTE_THREADS` sets the router's threads and `TOP_ROUTE_THREADS` the top's alone (by default the same); since the routing stages rerun when their thread count changes, give the top its own count rather than changing `ROUTE_THREADS` for both. The runs of `runs/lubina_rob/first_pass.rst` used `ROUTE_THREADS=12 ROUTE_ITERATIONS=1`, those of `runs/lubina_rob/second_pass.rst` twelve threads for the top's router.
