Top sign-off on final_clusters and the ECO's second round
=========================================================

This record covers the top's whole ``signoff`` run on ``final_clusters`` (flow of commit
950e01e, RTL of commit 40e735f, the partition's views and GDS of ``route_groups``), the probes
that found why the ECO stage's estimate did not hold once extracted, and the second ECO round
that follows from them.

Whole sign-off run
------------------

Command, from the project's root at commit 2c645e2 with the build folder of ``final_clusters``::

    signoff run signoff/lubina_rob.toml -D partition_views=build/rob_port/final_views -j 8 \
      --out build/signoff/lubina_rob

It took 9,282 s (2.6 hours). Its own process grew to 37 GB while the routing, DRC and timing
checks ran side by side, against 18 GB planned, so nothing else of size can run beside it on
this machine. The tool's lines::

    PASS  lvs          7 of 7 items passed, 2430 s
    OPEN  electrical   7 of 13 items passed, 3032 s
    OPEN  slack        28 of 36 items passed, 3033 s
    PASS  drc          3 of 3 items passed, 3914 s
            note: the deck ran on 505 of the die's 2525 windows; --seed draws others
            note: 339024 markers lie in 19 rules that stock blocks break too, and are not judged
    OPEN  clocks       11 of 13 items passed, 7445 s
    FAIL  ir           1 of 2 items passed, 7926 s
            fail drop/VSS: 2.02 % (at most 2), 14.1 mV at clkbuf_0_core_local_u_port4_regs (573.426, 152.28)
    FAIL  routing      6 of 7 items passed, 9282 s
            fail pending/*: nothing fails under the pending row lubina_rob:routing: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row lubina_rob:levels: remove the row
    FAIL  record       14 of 18 items passed, 0 s
    SIGNOFF FAIL lubina_rob (not signed off): 23 passed; failed: routing, ir, levels, record;
      open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

What it found:

- Routing, DRC, LVS and levels pass on a database with the floorplan's blockage ring round the
  partitions: routing and levels fail only because their pending rows no longer cover a miss,
  and those rows are removed. The three markers that the routing check's first strip had listed
  in the partial run (nets ``_010928_``, ``_010837_`` and ``_009436_``) are not in its final
  result. The DRC check ran on a fifth of the die's windows, as the tool draws them.
- Clocks: the port skew of core_clk passes, 37.2 ps at SS against 62.5 ps (``route_rebuild``:
  62.6 ps), 24.4 ps at TT and 16.9 ps at FF. 15 of 14,942 register clock pins are over the
  60 ps slew limit at TT, worst ``u_free.reserve_ok[4]_reg/CLK`` at 151.95 ps
  (``route_rebuild``: 32 pins, 213.8 ps). That register, ``u_hazard.np_hold[9]_reg`` and
  ``u_issue.append_stream[1]_reg`` hang on ``clknet_2_1__leaf_core_local_u_port4_regs``, a net
  of the tree's second level whose BUFx12f at (626.6, 138.2) um also drives ten leaf buffers
  from (565.9, 130.7) to (644.3, 165.8) um and down to (643.0, 83.7) um.
- Static IR drop: VDD 0.85% (5.92 mV), VSS 2.02% (14.1 mV) against 2%, at 160.96 mW. The VSS
  drop sits on one row's rail: at y = 152.28 um it rises from 2.1 mV at x = 540 um to 14.1 mV
  at x = 570 to 575 um and falls to 1.9 mV at x = 595 um, while the rows below read under
  2.3 mV. A probe read the supply wires of ``final.odb`` there: the rail
  is the row edge right under the memories' keep-out blockages (from y = 152.28 um up). The
  core grid's M3 straps stop below those blockages; every VDD strap (5.4 um apart) ends on the
  VDD rail at y = 152.0 um with its VIA23, but the VSS rail at 152.28 um is reached only by the
  three VSS straps that pass between the memories, at x = 531.6, 547.8 and 596.4 um, so its
  48.6 um span between 547.8 and 596.4 um, under ``u_store.slices[1].u_bank_low`` and
  ``u_store.slices[2].u_bank_high``, is fed from its ends. The fix belongs to the power grid of
  the floorplan stage (the straps carried onto that rail, or the memories' row moved off it),
  which rebuilds the top.
- Slack and electrical read as in the partial run on the same database
  (``runs/lubina_rob/eco_parasitics.rst``): setup -122.6 ps at SS (101 endpoints),
  ``scan_out`` -84.8 ps (16), hold -17.6 ps at FF (13), 118 slew pins at SS.
- Record: the figures differ from those recorded by the second pass's run (setup -378.7 ps,
  hold -137.8 ps, 101.66 mW), which a run with ``--record`` rewrites.

Why the ECO's estimate did not hold
-----------------------------------

The ECO stage of ``eco_clusters`` estimated setup -84.2 ps at SS and hold +5.0 ps at FF after
its repair; the final stage read -122.6 and -17.6 ps. The previous record put that on the full
reroute moving the clock arrivals. A probe (one session per parasitics file, SS, func, on
``final.odb``) read the late clock arrival at every register clock pin and the eight partition
pins once with the ECO's input parasitics (``eco_input.spef``, extracted before the repair)
and once with the final ones:

.. list-table:: Clock arrivals, final less ECO input, SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock pins
     - Mean, ps
     - Least, ps
     - Most, ps
   * - 14,856 core_clk registers and partition pins
     - +1.1
     - -4.1
     - +5.6
   * - 106 apb_clk registers
     - +0.5
     - +0.3
     - +0.6

So the clocks did not move. With the ECO's input parasitics the final database read exactly
the ECO's estimate (setup -84.20 ps), so the loss lies in the nets that the ECO made or
changed: they carry no parasitics until they are routed, and the timer takes them as pin loads
(EST-0027, "no estimated parasitics. Using wire load models."). The worst final path, stage by
stage:

.. list-table:: u_arbiter.stage_valid[0]_reg to u_fabric.ring[582]_reg, SS
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - ECO input parasitics, ps
     - Final parasitics, ps
   * - ``_106459_/Y`` (AO221x2)
     - 152.6
     - 120.6
   * - ``wire18515/Y`` (BUFx2, a repeater that the ECO added)
     - 56.8
     - 119.7
   * - ``u_fabric.ring[582]_reg/D``, the new net's wire
     - 0.0
     - 48.4
   * - data arrival
     - 1,664.1
     - 1,746.0

A second probe gave every net placement estimates (``estimate_parasitics -placement``): setup
-106.9 ps on ``final.odb`` against -122.6 ps extracted. Read after the estimates,
``read_spef`` (with or without ``-increment``) drops them from the nets that it does not name,
so the ECO cannot have extracted parasitics on the nets it keeps and estimates on those it
makes in one session.

The second round
----------------

The ECO now runs in two stages. ``eco_first`` (``flow/lubina_rob/eco_first.tcl``, the former
ECO stage with its database renamed) repairs on the route's extraction and routes every wire
again from the guides. ``eco`` (``flow/lubina_rob/eco_second.tcl``) extracts that, buffers
register clock pins whose edge is over 70 ps at SS, repairs again on the extracted parasitics,
and routes only the nets on new, resized or moved cells and the nets whose M1 or M2 wires or
V1 or V2 vias cross such a cell (``eco_nets_over_cells`` in ``flow/lubina_rob/eco_procs.tcl``);
every other net keeps its wires.

Probes on the partition's routed database (``route_groups``, four threads, a hold margin of
15 ps to force changes):

- With no global routes in the session, with every net's guides cleared, and with a global
  routing of every net followed by an incremental pass, the second ``repair_design`` stopped
  with ``RSZ-0074 Failed to build tree from global routes for pin 'load_slew554/Y' and net
  'net554' ... found route to 1 pins, expected 25`` (a scan enable net of 25 pins that the hold
  repair did not touch). The top's first round, which reads the global routing stage's routes
  into its incremental pass, has not met it. The stage keeps that sequence.
- With the second ``repair_design`` left out: 775 hold buffers, 2,061 cells new, resized or
  moved, 4,122 nets on them and 2,564 nets over them to route again. The router's first round
  ended at 18,673 violations, the second at 1,254 and the third was at 1,028 at half way when the
  kernel's out-of-memory killer stopped the probe (16.7 GB, started as its first victim so that
  the sign-off run beside it went on); the partition's full route had 15,009 after its first
  round.

The top's run of the second round (``make PARTITION_VIEWS=build/rob_port/final_views
TOP_ROUTE_THREADS=12 lubina_rob-gds`` on ``eco_clusters`` as the first round) was stopped when
its machine was shut down, before it saved a database, and the build folder was lost with it.
What its log had shown by then:

- On the first round's extraction it read the final stage's figures (setup -122.6 ps, TNS
  -3,592.1 ps, hold -17.6 ps), as the final stage had.
- Six register clock nets had pins over 70 ps at SS (worst
  ``clknet_3_0__leaf_core_local_u_port3_regs``, 122.6 ps) and got a clock buffer each.
- The repair: 151 slew violations and 103 buffers, 57 hold buffers, 62 cells resized for
  setup (the repair's estimate -84.8 ps at ``scan_out[15]``, 18 endpoints), 4 more hold
  buffers; 246 cells new, resized or moved, 507 nets on them and 540 nets over them routed
  again.
- The detailed router at twelve threads (about 34 GB): 8,194 violations after its first round,
  4 by the seventh, then 1 through the 43rd round, where it was stopped.

The run names ``eco_second_clusters`` and ``final_second_clusters`` therefore have no
figures. The second round runs again in the top's third pass (``runs/lubina_rob/third_pass.rst``),
rebuilt from synthesis with the power grid fix and the partition of ``route_chain_ends``.
