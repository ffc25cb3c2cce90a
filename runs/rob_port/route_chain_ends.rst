Partition with chain ends at the scan pins
==========================================

The build folder was lost with the machine, so the partition was rebuilt from synthesis with
``make rob_port-handoff rob_port-views`` (four threads a stage, eight in detailed routing) on
the RTL of commit 40e735f, which no later commit has changed. Two flow changes went into this
build, both aimed at the top's receive scan outputs, which missed by 84.8 ps at SS in func on
``final_clusters`` (``runs/lubina_rob/signoff_clusters.rst``):

- Commit 294da35: a scan chain ends on its flop nearest its ``scan_out`` pin
  (``end_near_pin`` in ``flow/common/scan.tcl``). The serpentine is turned round at that flop,
  which leaves one long link between the serpentine's two ends, timed as a scan link only. No
  chain ends on a synchronizer's first stage.
- Commit 853e150: the receive chains' ``scan_out[2]`` and ``scan_out[3]`` take an output delay
  derived from the top's budget, 847 ps from the mean receive clock arrival at the partition's
  registers in place of 499.85 ps (the specification's section on port budgets gives the
  derivation: 499.85 ps at the top's port, the top's own share of 164 ps read on
  ``final_clusters``, and the partition's 183 ps of mean receive latency at SS). The
  ``[[timing.port]]`` entry for those two pins in ``signoff/rob_port.toml`` now reads
  0.847 ns.

Chain ends
----------

Distance from each chain's last register (or the buffer that drove the pin) to its
``scan_out`` pin at global placement, read from ``global_place.odb`` by a probe:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25

   * - Chain
     - Serpentine end, um
     - Nearest flop, um
   * - 0 (core)
     - 42.4
     - 18.0
   * - 1 (core)
     - 133.6 (a BUFx16f)
     - 3.1
   * - 2 (``rx_a``)
     - 65.3
     - 38.9
   * - 3 (``rx_b``)
     - 95.7 (a BUFx16f)
     - 71.3

The ``rx_b`` registers lie mostly in the partition's middle, so chain 3 still ends 71 um from
its pin. The chain end alone left the path long: a probe on the global routing stage's
database with the old budget read 424.5 ps from ``rx_b_clk`` to ``scan_out[3]`` at SS
(placement estimates; a BUFx2 output buffer and an SDFHx2), since the partition's own
budget of 499.85 ps gave that path 228.5 ps of slack and no repair touched it.

Budget probe
------------

The derived budget was first tried in a build folder of its own, from global placement to
global routing, beside the main build's detailed routing: setup +0.9 ps at placement, +6.2 ps
after the tree and +0.1 ps at global routing, all at SS, against +28.1, +11.7 and +1.5 ps with
the old budget, and the same cell count (41,452 against 41,458). After the tree the repair
had made the path 304.6 ps long (an SDFHx4 in SLVT and a BUFx4f), against 305.3 ps required.
The main build's detailed routing, then 35 minutes in, was stopped, and the probe's databases
were taken over with their stamps computed anew, so the main build went on from the probe's
global routing.

Result
------

.. list-table:: Final stage, SS and FF, extracted
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``route_groups``
     - ``route_chain_ends``
   * - Setup WNS at SS
     - +17.1 ps
     - +6.7 ps (``scan_out[3]``)
   * - Hold WNS at FF
     - +6.2 ps
     - +5.8 ps
   * - ``rx_b_clk`` to ``scan_out[3]``, SS
     - about 391 ps (``final_clusters``)
     - 294.9 ps
   * - ``rx_a_clk`` to ``scan_out[2]``, SS
     - 320 to 390 ps over the ports (``final_clusters``)
     - 278.1 ps
   * - Cells
     - 41,557
     - 41,452
   * - Utilization, SLVT share
     - 65.2%
     - 65.1%, 3.2%

Detailed routing: 14,635, 1,855, 1,263, 45, 17, 17 and 0 violations after each round, 67
minutes of router time at eight threads (18.4 GB peak), 253,290 um of wire and 441,985 vias.

Sign-off
--------

``signoff run signoff/rob_port.toml -j 4 --record --out build/signoff/rob_port`` on the final
database and GDS, beside the top's placement::

    PASS  slack        30 of 30 items passed, 805 s
    PASS  routing      6 of 6 items passed, 1601 s
    PASS  clocks       16 of 16 items passed, 2200 s
    PASS  ir           2 of 2 items passed, 2461 s
    PASS  drc          3 of 3 items passed, 2907 s
    PASS  mutants      2 of 2 items passed, 3747 s
    figures: bench_issue_rate=1 bench_retire_rate=1.083 bench_completion_latency=13 synth_cells=36346
      die_area_um2=11898 core_area_um2=11432 cell_area_um2=7393.4 wire_length_um=2.5329e+05
      power_mw=6.7938 period_ns=1.25 setup_slack_ns=0.006504 hold_slack_ns=0.000193
      timed_endpoints=50825 exceptions=26 excepted_endpoints=926 max_delays_ns=2.8497
    SIGNOFF PASS rob_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Static drop: VDD 0.313% (2.19 mV at ``hold3235``), VSS 0.223% (1.56 mV), against 0.5%.
The hold figure of +0.19 ps is in shift mode at FF, from ``u_buffer_a.read_gray[2]_reg`` to
its synchronizer's first stage, both on ``scan_clk`` but through the core and the ``rx_a``
trees (``build/signoff/rob_port/timing/shift/FF/hold.rpt``); in func the worst hold is
+5.8 ps at FF. The margin is thin, and the partition's shift hold repair keeps no more than
that.

Project checks
--------------

``make CHECK_FINAL=1`` with the partition's checks on the final netlist and parasitics:

- ``scan_shift.py``: PASS, chains of 4,880, 4,880, 1,185 and 1,185 flops, no wrong bit.
- ``floorplan_targets.py``: PASS, utilization 59.0% placed, every chain as planned.
- ``clock_tree.py``: PASS; core_clk 201.4 ps and 26.8 ps of skew at SS, 132.2 and 23.5 ps at
  FF, counted from the clock port with its driving cell (about 25 ps); the receive trees
  173.8 and 186.5 ps with 14.8 and 18.5 ps of skew at SS.
- ``gray_bus_report.py``: PASS, worst bit 189.0 ps, widest spread 15.4 ps.
- ``flat_timing.py``: PASS; func setup +6.5 ps at SS and hold +5.8 ps at FF, shift hold
  +0.2 ps at FF, no unconstrained endpoint.

The core_clk figure of 201.4 ps counts the port's driving cell, as ``route_groups``' 200.6 ps
did; the tree from the pin itself is about 25 ps shorter. The transmit registers' mean was not
read in this run.
