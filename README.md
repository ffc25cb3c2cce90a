# Lubina-ROB

Lubina-ROB is an eight-port die-to-die ordered-channel proxy for PCIe traffic on the I/O die of a server processor. Each compute die sends posted writes, reads and completions over its own port. The proxy issues them out of order to unordered fabric homes and retires the results in PCIe order, so that nothing takes effect ahead of an older posted write in its stream. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as one top level, `lubina_rob`, holding eight copies of the hardened partition `rob_port` and twelve SRAMs (48 entries per port).

![lubina_rob after its final stage](runs/lubina_rob/final_scan_clock_layout.png)

The picture shows the top after its final stage on the RTL of commit 7d8f8b2 and the partition's `route_scan_clock` (run `final_scan_clock`, drawn from its final database by `flow/lubina_rob/picture.tcl`, supply nets hidden): the eight `rob_port` partitions along the south edge with the fabric pin field between `u_port3` and `u_port4`, and the band logic and the twelve memories above them. One partition after routing (run `route_scan_clock`) is in `runs/rob_port/route_layout.png`, the top's previous final stage in `runs/lubina_rob/final_port_faults_layout.png`, and its earlier passes in `runs/lubina_rob/route_clusters_layout.png`, `runs/lubina_rob/place_layout.png`, `runs/lubina_rob/route_layout.png` and `runs/lubina_rob/route_rebuild_layout.png`.

**Status: the partition is signed off, the top is not.** Each figure below names its run, and each run's record names the commit that it ran at; the latest are the partition's `route_scan_clock` and the top's `final_scan_clock`, whose whole sign-off run and flat checks ran at commit 541d78d. The RTL of commit 7d8f8b2 fixes four faults at the ports (a busy port starved by the arbiter's round-robin pointer, one port granted once in four cycles, a `PORT_ENABLE` write used 50 to 60 ns late, APB address bits 1 and 0 decoded), each with a bench run that fails on the RTL before it (`runs/bench_checks.rst`), and puts each partition's `scan_clk` pin on the tap of its `core_clk` pin, so that in shift the two pins switch within the 0 to 50 ps window that the partition's shift constraints time (`runs/lubina_rob/scan_tap.rst`). Both levels were laid out for it: the partition twice (`route_port_faults`, then `route_scan_clock` for its func clock) and the top on each (`final_port_faults`, then `final_scan_clock`):

- Partition (`route_scan_clock`, `runs/rob_port/route_scan_clock.rst`): **SIGNOFF PASS**, 27 checks, with core_clk started at both clock pins in its func constraints (commit c00c225), since the top drives its `scan_clk` pin with the 800 MHz core clock: setup +8.6 ps at SS, hold +7.7 ps at FF in func and +7.0 ps in shift, 6.588 mW, IR 0.330%. Its previous layout, `route_port_faults`, failed power and IR for want of that clock.
- Top (`final_scan_clock`, on `route_scan_clock`, `runs/lubina_rob/scan_clock.rst`): SIGNOFF FAIL, 25 checks pass, among them routing, DRC, LVS, power and IR (VDD 1.09%, VSS 0.93% against 2%), and every item of clocks (core_clk port skew 22.9 ps at SS, the 14,946 register clock pins within 51.0 ps at TT); the run failed only on two pending rows under which nothing failed any more (clocks, levels), now removed. Open: setup -243.2 ps at SS (432 endpoints), hold -44.4 ps at FF in func and -52.6 ps in shift at `u_port5`'s pins, 123 pins over the slew limit at SS and one hold buffer 0.2 fF over its capacitance limit. The layout was made on partition views that held a copy of each core_clk arc on the `scan_clk` pin, and signed off on the views that make now writes, without them.
- Flat timing of both levels on those two, read with each boundary net's parasitics joined at the partition pin (`checks/spef_stitch.py`): setup -243.2 ps at SS, hold -36.2 ps at FF in func and -61.8 ps in shift; core_clk reaches the registers of both levels in 755.0 ps with 218.7 ps of skew at SS.

This layout is worse than `final_port_faults` (-150.1 ps and -4.0 ps in sign-off). Its second ECO round buffered each partition's two clock pins as one group at their mean place, some 60 um from the `core_clk` pin, and a probe read each partition's `core_clk` pin 85 to 128 ps later at SS than after the first round, with edges of 172 to 226 ps where they had about 92 ps (three partitions probed); the hold misses at `u_port5` and the flat skew follow from it: with those nets estimated from placement, a what-if probe read hold at `u_port5/tx_ready` +41.1 ps at FF against -44.7 ps on the routes, and setup unchanged at -243.2 ps. No layout has tried the fix yet. Commit a26151b puts that buffer at the `core_clk` pin as a BUFx12f. The next layout, on the views without copied arcs (build folder `build/lubina_rob_v4`), is through global routing (`global_route_view_fix`: no overflow, setup -217.7 ps at SS and hold -41.3 ps at FF, against -250.2 ps and -37.3 ps in `global_route_scan_clock`); its detailed routing and ECO rounds are still to run. The bench figures come from the RTL of commit 7d8f8b2 and the bench of commit d524d99 (12 runs at each level, `signoff --only bench`).

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Request issue rate, sustained workload | at least 1.0 beat per cycle | 1.000 | bench run test=workload |
| Retire rate, drain of done entries | at least 1.0 per cycle | 1.083 | bench run test=drain |
| Read completion latency, response pins to transmit pins | at most 14 cycles | 13 | bench run test=latency |
| One port alone, grant spacing from a full queue | one grant in three cycles, a 64-byte one in four | 3 and 4 cycles (4 and 5 on the RTL of 1070084) | bench run test=grants on the RTL of 7d8f8b2 |
| Share of grants among busy ports | about 1/n each | equal shares in all 12 sets of the run (one port with 0 of 400 beats in each on the RTL of 1070084); see Open for sets with 64-byte writes outside the run | bench run test=grants |
| `PORT_ENABLE` write in use at the ports | in every cycle that begins 40 ns or more after its end | at most 13.8 ns (50.0 to 60.0 ns on the RTL of 1070084) | bench run test=apb |
| Receive clocks at +300 and -300 ppm, four words of group skew, four cases per port | no lost or reordered flit, at least one slip each way | RTL: none lost or reordered in 8,255 transactions (17,739 flits); final netlists of both levels: none lost or reordered in 8,256 transactions (17,772 flits); one slip ahead and one behind on every port in every case at both | bench run test=ppm (sign-off bench check, RTL of 40e735f); `make ppm-netlist` on the final netlists of `final_clusters` and `route_groups`, flattened with the cells' Liberty functions (a lost flit, `+lose_flit=200`, fails it) |
| Bench mutants, all modules | 26 of 30 caught | 27 of 30 caught; the three survivors are listed in the specification with the reason no output changes | `signoff --only mutants` at the top on the RTL of 7d8f8b2 and the bench of d524d99 |
| Bench mutants, control logic | 14 of 20 caught | 18 of 20 caught; two survivors listed likewise | as above |
| Line and branch coverage, top | 90% | 99.8% and 99.4% | `signoff --only coverage`, in CI |
| Line and branch coverage, partition | 90% | 100% and 100% | `signoff --only coverage`, in CI |
| Partition utilization | 58% | 59.3% placed at the freeze's outline; 65.1% routed (taps, gate copies, tree and repair buffers) | run `route_scan_clock` |
| Partition setup WNS, SS, 5% OCV | 0 at sign-off | +8.6 ps in `signoff`, +8.1 ps in the final stage; `route_port_faults` read +7.6 ps | run `route_scan_clock` |
| Partition hold, FF | 0 at sign-off | +7.7 ps in func and +7.0 ps in shift in `signoff`, the shift crossings between the two clock pins timed over the window of 0 to 50 ps | run `route_scan_clock` |
| Partition routing and GDS | clean | 0 router violations after 7 rounds; routing, DRC (36 of 121 windows, as the tool draws them) and LVS pass in `signoff` | run `route_scan_clock` |
| Receive clock trees, partition | 350 ps and 80 ps | 172.2 and 184.1 ps, skew 64.0 and 66.6 ps at SS (`checks/clock_tree.py`); `route_port_faults` had 13.3 and 25.1 ps of skew; the earliest sinks, the buffers' `entry_in` registers, hang on a free branch of three BUFx12f levels (108.2 ps) while the entry registers behind their gates arrive up to 172.2 ps, and why the tree builder left the free branch early in this run was not traced | run `route_scan_clock` |
| Gray pointer buses | 600 ps per bit, 120 ps spread | one partition alone on `route_scan_clock`: 207.8 ps worst bit, 19.3 ps widest spread at SS (`make check-gray-bus-rob_port`); over all 32 buses of the eight instances, flat on `final_clusters`: 188.3 ps and 14.9 ps, PASS (`runs/gray_bus_report.rst`) | `checks/gray_bus_report.py` |
| Top setup WNS after placement, SS, 5% OCV | no worse than -62 ps | -6.5 ps, TNS -58.3 ps, hold +12.7 ps, ideal clocks, on the RTL of 7d8f8b2; the third pass read -72.5 ps | runs `place_port_faults_1`, `place_third_pass` |
| Top setup and hold after the clock tree | 0 at sign-off | setup -18.9 ps (TNS -69.5 ps), hold -14.7 ps at FF on the stage's estimate, on the views without copied arcs; `cts_scan_clock` read -70.7 ps of hold on the views with them (open) | run `cts_view_fix` |
| Top timing on the routes' parasitics | 0 at sign-off | `final_scan_clock` (RTL of 7d8f8b2) in the whole `signoff` run: setup -243.2 ps at SS (432 endpoints, 21.36 ns in all), hold -44.4 ps at FF in func and -52.6 ps in shift; the scan outputs pass (+14.3 ps at SS in func). `final_port_faults` read -150.1 ps and -4.0 ps; earlier final stages: `final_clusters` -122.6 ps and -17.6 ps, `final_local_roots` -146.0 ps and -26.1 ps (open) | whole `signoff` run on `final_scan_clock` |
| Top hold in shift mode, flat across both levels | 0 at sign-off | -4.0 ps at SS and -61.8 ps at FF on `final_scan_clock` with `route_scan_clock`, each boundary net's parasitics joined at the partition pin (`make check-flat-timing CHECK_TOP=build/lubina_rob_v3 CHECK_PORT=build/rob_port_next CHECK_FINAL=1` at commit 541d78d; worst FF path from `p1_rx_b_rst_n` into `u_port1`'s reset synchronizer; func FF hold -36.2 ps, func SS setup -243.2 ps; open). `final_port_faults` read +21.9 ps and -9.8 ps; before the `scan_clk` pins moved to the taps, `route_rebuild` read -313.9 ps and -309.9 ps | `checks/flat_timing.py` (`make check-flat-timing`) |
| core_clk insertion and skew, all levels | 600 ps and 100 ps | 755.0 ps and 218.7 ps at SS, 550.7 ps and 190.2 ps at FF, flat on the extracted parasitics of `final_scan_clock` with `route_scan_clock`, each boundary net joined at the partition pin (open): the partitions' registers at 668.6 to 755.0 ps against 536.3 to 635.3 ps for the top's own at SS; `final_port_faults` read 643.0 and 100.3 ps, `final_clusters` 607.0 and 99.4 ps at SS before the join | `checks/clock_tree.py` (`make check-clock-tree CHECK_TOP=build/lubina_rob_v3 CHECK_PORT=build/rob_port_next CHECK_FINAL=1` at commit 541d78d) |
| core_clk, partition alone, pin to registers | 200 ps, 60 ps skew, transmit registers not ahead | 175.8 to 201.0 ps with the port's driving cell of about 25 ps counted, skew 25.1 ps at SS and 23.3 ps at FF (`route_scan_clock`, 1.0 ps over with the driver counted); in `route_leaves` 177.3 to 199.2 ps, skew 21.9 ps, transmit registers' mean 186.4 ps against 188.2 ps for all core registers at SS; the transmit registers' mean was not read on the later runs | final stages of `route_scan_clock` and `route_leaves` |
| core_clk trunk, eight partition pins | 380 ps, 20 ps apart | 424.9 to 437.5 ps at SS (12.6 ps apart) and 300.7 to 313.3 ps at FF on the global routes after the balance (`global_route_port_faults_1`; insertion open); the trunk alone reached 381.6 to 382.7 ps at SS before any balance (`global_route_trunk`) | runs `global_route_port_faults_1`, `global_route_trunk` |
| Top global routing | no overflow | 0 overflow, 2,275,882 um | run `global_route_view_fix` |
| Top detailed routing and GDS | clean | `final_scan_clock`: sign-off's routing (0 opens, shorts and violations over 98,519 nets), DRC (505 of 2,525 windows, as the tool draws them) and LVS pass; the router's own count ended at 0 after the second ECO round | whole `signoff` run on `final_scan_clock` |
| Top channels | at most 10 um | 16 channels, widest 8.86 um; the fabric pin field between `u_port3` and `u_port4` (61.13 um) is no channel by the specification | `checks/channels_sizes.py` on `route_rebuild` |
| SLVT share | at most 25% of cells | 3.9% partition, 3.6% top, 3.8% of the chip | `checks/channels_sizes.py` on `route_rebuild` |
| Cells, partition | 24,000 estimated, 44,000 planned | 41,467 routed | run `route_scan_clock` |
| Cells, top (without partitions) | 17,000 estimated, 65,000 planned, 130,000 at most by the size check | 67,030 in the size check (passes); 93,591 after the trees and hold repair in the second pass | `signoff --only size` on this commit's synthesis; `route_rebuild` |
| Static IR drop | 0.5% partition, 2.0% top | partition VDD 0.33%, VSS 0.22% at 6.59 mW (`route_scan_clock`); top VDD 1.09%, VSS 0.93% at 159.1 mW with each partition at 6.588 mW (`final_scan_clock`) | whole `signoff` runs |

## What is closed and what is open

Closed:
- Hand-off views by make (`make handoff`): for each level the GDS, abstract, Liberty at SS, TT and FF, netlists with and without physical-only cells, SPEF, stand-alone SDC per mode written by the timer and checked by `checks/handoff_sdc.py` (six cases), the exception register and a generated manifest. Tried on the partition and, as a trial, on an earlier top database; not yet written from a final top.
- Final reports by make (`make reports`): timing summary and worst paths per level, mode and corner, power and IR drop, and the flat clock tree report, each failing on a missing section or parasitics; the partition's are in `runs/rob_port/final_reports.rst`. Its IR figure rests on a set activity and reads 2.99% at 48.8 mW, seven times the workload's power that `signoff` reads (0.32% at 6.8 mW); the difference in power was not traced.
- One run table for both levels (`runs/runs.rst`).
- The Gray pointer bus report is written by `make check-gray-bus` as `runs/gray_bus_report.rst` (every bus of the eight instances at SS and FF, the run and commit it read, FAIL written in on a failing or unfinished run): PASS on `final_clusters`.
- The routed top passes sign-off's routing, DRC and LVS checks and every item of its clocks check in the whole `signoff` run on `final_scan_clock` (`runs/lubina_rob/scan_clock.rst`): core_clk port skew 22.9 ps at SS, 16.2 ps at TT and 14.9 ps at FF against 62.5 ps, and each of the 14,946 register clock pins within 60 ps at TT (worst 51.0 ps), reading the partition's GDS and views of `route_scan_clock`. Its levels check reads the partition's SIGNOFF PASS.
- The top's static IR drop passes in the whole `signoff` run on `final_scan_clock` (VDD 1.09%, VSS 0.93% against 2%, at 159.1 mW), with the floorplan's power grid feeding the rail under the memories' keep-out, and its scan outputs meet their func budget there (+14.3 ps at SS), each chain output buffered at its pin (port_buffers passes).
- The project's flat checks of both levels read one SPEF of the flat design in which each net across a partition pin joins the top's part and the partition's (`checks/spef_stitch.py`), and fail on any driver left without parasitics; read side by side, 8,741 drivers had only one level's part (`runs/lubina_rob/signoff_port_faults.rst`).
- The top's ECO stage reads the clock tree's parasitics: nets that bear an instance's name are renamed before its extraction, so the 53 clock nets and 720 fanout-tree nets among them keep their parasitics (`runs/lubina_rob/eco_parasitics.rst`).
- The project's checks test for the flow's outputs instead of making them, so a check called without the flow's `PARTITION_VIEWS` no longer starts the flow again.
- The receive clock offset run (test=ppm) states its four cases per port and counts slips: none lost or reordered, one slip each way on every port in every case; a lost flit (`+lose_flit`) fails it. It passes on the final netlists of both levels too (`make ppm-netlist`, `final_clusters`). Its first netlist runs, with the kit's Verilog models and the partition built as a hierarchical block, failed from reset (no credit init on any port) even on the partition's netlist under the top's RTL, which the sign-off gate-level simulation passes; flattened from the cells' Liberty functions with the project's clock gate models, both netlists pass.
- The top's constraints time the partitions' `tx_data[209:208]` again: they carry the link session from registers, and the case analysis that held the whole control field at 0 came from before the session field.
- The specification, the interface, the review table (three reviews of the plan, one of the revised core_clk budget, one of the link session field) and the integration notes in `doc/`.
- The message, retirement-pipeline and link session models (`make model`, 19 runs in 213 s): the contract runs pass and every variant of an earlier plan or rule fails as expected.
- The RTL of both levels and the self-checking testbench: all 12 runs pass at both levels (`signoff --only bench` on the RTL of commit 7d8f8b2), including test=session, which fails on the RTL before the session field, and test=grants and the extended test=apb, which fail on the RTL before the fixes of the four faults at the ports (a busy port starved by the arbiter's pointer, one port granted once in four cycles, a `PORT_ENABLE` write used 50 to 60 ns late, APB address bits 1 and 0 decoded; `runs/bench_checks.rst`). Coverage (top 99.8% of lines and 99.4% of branches, partition 100% and 100%) and the top's mutants pass their bars and run in CI. `make bench-internal`, in CI, adds the checks inside the elastic buffers that the partition's exception register cites (`entry_unchanged`, `overflow_sticky`); each of its checks and `scan_mode_low` and `scan_en_low` fails on a broken input that the bench makes on request.
- Review finding V5: every flit carries a two-bit link session, and after a reset the port discards flits of other sessions (interface document, Link session). The field's own review found five faults (S1 to S5), all fixed or covered by a die-side rule.
- The partition on the RTL of commit 7d8f8b2 with its func clock on both clock pins: `route_scan_clock` gives SIGNOFF PASS with 27 checks (`runs/rob_port/route_scan_clock.rst`), and its project checks (clock tree, Gray buses, flat timing) pass on it.
- The partition: `route_leaves` (RTL of commit 40e735f) passes 26 of 27 sign-off checks (clock slew at TT, 8 pins at up to 62.4 ps), and `route_groups` (gate groups of 20) gives SIGNOFF PASS with 27 checks; `route_leaves`' core_clk tree meets the revised budget alone (199.2 ps, 21.9 ps of skew) and its transmit registers sit 1.8 ps under the core mean. `route_third` (RTL of the freeze) gave SIGNOFF PASS before. Rebuilt from synthesis on an empty build folder with its chains ending at their pins and the receive scan outputs on the top's derived budget, `route_chain_ends` gives SIGNOFF PASS with 27 checks, and the partition's project checks (scan shift, floorplan, clock tree, Gray buses, flat timing) pass on it. On the RTL of commit 7d8f8b2, `route_port_faults` passes the same project checks.
- The top's placement meets its target (-7.0 ps, `place_trunk`), and its global routing has no overflow with the trunk on M6 and M7 (`global_route_trunk`).
- The top's cell count passes the size check under its ceiling of 130,000 (67,030).
- The four-state reset simulation runs in CI and passes.
- The routed top's layout matches its netlist in the second pass's `signoff` LVS check (`route_rebuild`; the first pass had 258 shorts).
- The RTL fixes of the freeze hold on the routed top: in the second pass's whole `signoff` run the structure check passes, and the rtl and crossing checks find nothing under their pending rows (registers that only loaded constants, and the core reset synchronizer's first stage feeding every region copy), so those rows are gone.
- The top's scan chains shift a random pattern through every chain of both levels' final netlists (`checks/scan_shift.py`, 7,674 cycles), and the four-state reset simulation passes on the RTL.
- RTL freeze is declared at commit 96cf565 (see the specification's RTL freeze section): from then on an RTL change needs a reason from a report, a review finding or a failing test. The changes since are the link session field in the partition (review findings V5 and S1 to S5), the four faults at the ports (commit 4f7e367, failing bench runs) and the partitions' `scan_clk` pins on the muxed core clock (commit 7d8f8b2, the flat shift hold below).

Open (each stands in `signoff/pending` with its figure):
- Flat timing of both levels (`make check-flat-timing`, part of `make signoff`, the only check that sees the shift paths between each partition's `scan_clk` and `core_clk` pins): on `final_scan_clock` with each boundary net joined at the partition pin it reads shift hold -4.0 ps at SS and -61.8 ps at FF, func hold -36.2 ps at FF (from `u_xbar` registers into `u_port5`'s) and func setup -243.2 ps at SS (`runs/lubina_rob/scan_clock.rst`); `final_port_faults` read -9.8 ps of hold at FF in both modes.
- The next layout of the top (build folder `build/lubina_rob_v4`), on the partition's views without copied arcs and with the clock buffer fix of commit a26151b for its second ECO round: through global routing (`global_route_view_fix`: no overflow, setup -217.7 ps at SS, hold -41.3 ps at FF); detailed routing, the ECO rounds, the final stage, the top's sign-off and the flat checks on it are still to run. The commit a26151b fix was tried only on a probe with estimated parasitics.
- Fairness with 64-byte writes beyond the bench's sets: in exploratory runs over every set of busy ports (outside the bench, on the arbiter's and the ingress queue's fixes without the free list's), a full pair of ports and one other port, all with 64-byte writes, gave the lone port 417 grants in 2,000 cycles and each port of the pair 264, since a pair's two-beat grants and the pair rule leave it fewer turns; no port starves. test=grants covers 12 of the 40 sets that starved a port before the fix.
- Top timing (`final_scan_clock`, whole `signoff` run): setup -243.2 ps at SS (432 endpoints; `u_arbiter.stage_valid[0]_reg` into `u_fabric.ring[159]_reg`), hold -44.4 ps at FF in func (`p5_tx_ready` into `u_port5`, 211 endpoints) and -52.6 ps in shift (`scan_in[21]` into `u_port5`, 220 endpoints), 123 pins over the slew limit at SS, 40 at TT and 30 at FF (worst `hold20239/Y` 541.3 ps, one of the second ECO round's 1,307 hold buffers, which also drives 23.2 fF against 23.04 fF). What limits setup: the worst paths cross the band between registers on different clock branches; at global routing of the next layout the worst path is launched at 607.6 ps and captured at 488.8 ps, over about 1,200 ps of logic and wire. Attempts at the top's timing so far: the ECO stage with a full reroute (`final_clusters`, -122.6 ps), local roots on the trunk (`final_local_roots`, -146.0 ps), and the second ECO round on the extracted first (`final_port_faults`, -150.1 ps; `final_scan_clock`, -243.2 ps with the late partition pins); the best figure is `final_clusters`' -122.6 ps.
- Top clock tree: flat on `final_scan_clock` with `route_scan_clock`, each boundary net joined at the partition pin, core_clk reads 755.0 ps of insertion and 218.7 ps of skew at SS, 550.7 ps and 190.2 ps at FF, against 600 and 100 ps (`final_port_faults`: 643.0 and 100.3 ps at SS; `final_clusters`, read before the join: 607.0 and 99.4 ps). Attempts: the tree stage's builds through `cts_rebuild`, an alignment of the partition pins after the balance on the routes (third pass, reverted: every pin drifted 60 ps later), a balance on global-route parasitics, clock nets on M6 and M7, 35 um trunk hops, the trunk routed first with local roots for the top's registers (`final_local_roots`) and with the partition's clustering below them (`final_clusters`). What limits it: the partition's registers sit 129 to 167 ps behind its pin at SS, the trunk takes 403 to 437 ps to the pins, and the top's registers are balanced to the partitions' registers; on `final_scan_clock` the second ECO round's clock buffers made the partition pins 85 to 128 ps later still (fixed in commit a26151b, not yet laid out).
- Top sign-off: the whole run on `final_scan_clock` (`runs/lubina_rob/scan_clock.rst`) gives SIGNOFF FAIL: 25 checks pass, among them routing, DRC, LVS, power, IR, exceptions, sdc, constrained and crossings; slack and electrical stay open as above; clocks and levels failed only on their pending rows, under which nothing failed, and the rows are removed. Every other item that failed stands under a pending row. The previous whole run, on `final_port_faults`, also failed structure on `apb_paddr[1:0]`, which now pass as listed unread inputs.
- The top's floorplan check: the check's own faults are fixed (memory count by ENTRIES_PER_PORT, chains traced through the partitions), and the floorplan sets keep-out rings, which pass on `global_route_trunk`'s database. One memory's pins still faced away from its logic in the second pass (`u_store.slices[1].u_bank_low`); not rerun on `final_clusters`.
- The cell counts are over the statement of work's estimates at both levels (41,434 in the partition, 67,030 in the top's size check); the revised plan takes 44,000 and 65,000 as planned sizes. Nothing was padded or cut to reach a count.
- `make signoff` from a clean checkout has not been run, so neither level has a sign-off verdict from one make run, and release 1.0 is not made.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common` (package and wrappers), `port` (the partition), `top`, `mem` (SRAM wrappers) |
| `sim/macros/`, `sim/cells/` | simulation models of the two kit memories, and of the kit's clock gates for the netlist simulations |
| `tb/`, `model/` | the testbench and the Python reference model; `model/murphi/` holds the protocol models |
| `tests/` | unit tests of the reference model and of the project's own checks, with their inputs in `tests/cases/` |
| `constraints/` | SDC by level and mode, the exception registers, the pin-order file |
| `flow/` | Yosys and OpenROAD scripts, one per stage, in `common/` and per level; `flow/lubina_rob/retired/` holds scripts that the layout no longer uses, outside the build and continuous integration: `eco_second_incremental.tcl`, the top's second ECO round that routed only the nets it changed, runs at commit 8ec338f |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes, model checking |
| `runs/` | the run table of both levels (`runs/runs.rst`), records, report excerpts and layout pictures |

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur (Debian package `rumur`) and gcc.

## Use

The test command, which continuous integration runs:

    make ci

It runs `signoff` on both levels for the lock, design, bench and coverage checks (with mutants at the top), the four-state reset simulation, the bench's runs with its checks inside the elastic buffers (`make bench-internal`), takes the partition through global placement with the flow's own checks, holds the placed partition to its floorplan and scan targets, runs early sign-off on both levels and the unit tests, and ends with a count of passed and failed steps.

`make rob_port` builds the partition through placement and its views, `make rob_port-handoff` takes it to GDS and final views, and `make lubina_rob` builds the top through placement. `make signoff` builds every level from a clean checkout to GDS and runs the whole `signoff` on each level and the project's own checks (`make checks`); it takes hours and runs outside continuous integration. `make model` runs the protocol models (about seven minutes, outside continuous integration). `make ppm-netlist` runs the receive clock offset test on the final netlists of both levels (about 55 minutes and 5 GB: Yosys flattens each netlist, Verilator builds it, one simulation), and `make check-gray-bus CHECK_FINAL=1` writes `runs/gray_bus_report.rst` from the final netlists and parasitics.

`make lubina_rob-gds` takes the top to GDS. `TOP`, `PARTITION_VIEWS` and `PARTITION_GDS` put the top in another build folder and read the partition from a copy; `lubina_rob-partition-views` writes the partition's views with its clock tree from its shift-mode database, which the top's clock tree needs before the partition is routed. `ROUTE_ITERATIONS=N` stops the top's detailed router after its first rounds, for a first pass to GDS that is never signed off; `ROUTE_THREADS` sets the router's threads and `TOP_ROUTE_THREADS` the top's alone (by default the same); since the routing stages rerun when their thread count changes, give the top its own count rather than changing `ROUTE_THREADS` for both. The runs of `runs/lubina_rob/first_pass.rst` used `ROUTE_THREADS=12 ROUTE_ITERATIONS=1`, those of `runs/lubina_rob/second_pass.rst` twelve threads for the top's router.
