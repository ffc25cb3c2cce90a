# Lubina-ROB

Lubina-ROB is an eight-port die-to-die ordered-channel proxy for PCIe traffic on the I/O die of a server processor. Each compute die sends posted writes, reads and completions over its own port. The proxy issues them out of order to unordered fabric homes and retires the results in PCIe order, so that nothing takes effect ahead of an older posted write in its stream. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as one top level, `lubina_rob`, holding eight copies of the hardened partition `rob_port` and twelve SRAMs (48 entries per port).

![rob_port after placement](runs/rob_port/place_layout.png)

The picture shows one `rob_port` partition after placement (run `place_first`). The top level has been placed only on an earlier RTL and is not shown.

**Status: not signed off.** The partition is placed with its timing met and has a clock tree; the top is floorplanned and placed with a large setup miss. No level is routed yet, so no `signoff` run has judged layout, timing or power. The bench figures come from commit 2239d11, the layout figures from the runs named in the table.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Request issue rate, sustained workload | at least 1.0 beat per cycle | 1.000 | bench run test=workload |
| Retire rate, drain of done entries | at least 1.0 per cycle | 1.085 | bench run test=drain |
| Read completion latency, response pins to transmit pins | at most 14 cycles | 11 | bench run test=latency |
| Receive clocks 300 ppm apart, four words of group skew | no lost or reordered flit | none lost or reordered, 1,497 transactions | bench run test=ppm |
| Bench mutants, all modules | 26 of 30 caught | 25 of 30 (open) | `signoff --only mutants` |
| Bench mutants, control logic | 14 of 20 caught | 19 of 20 | `signoff --only mutants` |
| Line and branch coverage | 90% | 99.1% and 99.1% (not yet in CI) | `signoff --only coverage` |
| Partition utilization | 58% | 58.0% of the core at sizing, 60.0% with taps after repair | run `place_first` |
| Partition setup WNS after placement, SS, 5% OCV | no worse than -62 ps | +34.4 ps | run `place_first` |
| Partition hold after placement, FF, ideal clocks | 0 ps | -0.6 ps (before the clock tree) | run `place_first` |
| Top setup WNS after placement | no worse than -62 ps | -1,946.7 ps in the first legal placement (64-entry RTL), -887 ps in a probe of the pipelined RTL before legalization (open) | runs/lubina_rob, run `place_field_guide` |
| Top channels | at most 10 um | 5.08 to 5.18 um by construction | run `floorplan` of the top |
| SLVT share | at most 25% of cells | 0% at both levels | placement reports |
| Cells, partition | 24,000 estimated | 36,784 placed | run `place_first` |
| Cells, top (without partitions) | 17,000 estimated | 57,363 synthesized at 48 entries | flow synthesis of commit ccf764f |
| core_clk insertion and skew, all levels | 600 ps and 100 ps | not yet measured (no clock tree) | |
| Receive clock insertion and skew | 350 ps and 80 ps | not yet measured | |
| Gray pointer buses, 32 buses | 600 ps per bit, 120 ps spread | not yet measured on a layout | |
| Static IR drop | 0.5% partition, 2.0% top | not yet measured | |

## What is closed and what is open

Closed:
- The specification, the interface, the review table (three reviews) and the integration notes in `doc/`.
- The message and retirement-pipeline models (`make model`), with four contract runs passing and nine variants of the earlier plan failing as expected.
- The RTL of both levels and the self-checking testbench: all ten runs pass at both levels.
- The partition's flow through placement and its abstract views, with the timing target met.

Open:
- Mutants: 25 of 30 caught in the draw over all modules, against 26. The five left change nothing that the specification lets the pins show, and each is listed with its reason in `signoff/pending`.
- Top placement timing: the first legal placement, on the earlier 64-entry RTL, missed by 1,947 ps. The acknowledgement, confirmation, allocation and status paths were pipelined (probe -887 ps). The issue path into the hazard counters, the read select and the spread of the top's logic along the strip remain.
- Partition routing: the first global-routing probe overflowed because the scan chains were stitched across the core (a unit error in the stitching, now fixed, which cut the placed wire length from 466 mm to 174 mm). The partition's clock tree is built (runs/rob_port/clock_tree.rst); routing, GDS, whole sign-off runs, IR drop, flat timing and the Gray-bus report follow at both levels.
- Review finding V5 (a marked flit from a previous link session can overflow an ingress queue) needs a session bit in the flit format and is not fixed.
- The cell counts are over the statement of work's estimates at both levels, and the placed total (about 350,000 cells) is well above the planned 209,000. Nothing was padded or cut to reach a count.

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

It runs `signoff` on both levels for the lock, design, bench and (at the top) mutant checks, takes the partition through global placement with the flow's own checks, holds the placed partition to its floorplan and scan targets, runs early sign-off on both levels and the unit tests, and ends with a count of passed and failed steps.

`make rob_port` builds the partition through placement and its views, `make lubina_rob` the top through placement, and `make model` runs the protocol models (about four minutes, outside continuous integration).
