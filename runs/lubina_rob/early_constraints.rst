Early sign-off of the top's constraints
=======================================

The early run holds both SDC files to the locked limits, first on the synthesized netlist and
then on the placed database, with the partition's placed views as the hard block's Liberty.
It was run from a scratch configuration (``design.json``, the locked limits, both modes, the
memories and ``rob_port``):

::

   signoff run <scratch configuration> --early build/lubina_rob/synth.v
   signoff run <scratch configuration> --early build/lubina_rob/place.odb

Five faults were found and fixed, four in the constraints or the configuration and one by a
view of the partition.

.. list-table::
   :header-rows: 1

   * - Item
     - Seen
     - Cause and fix
   * - ``input_delay/func``
     - 32 inputs have no set_input_delay: ``scan_in[0]`` ...
     - The partitions' chains start at the top's ``scan_in`` pins, which have no clock in
       func. They are held low by case analysis in func (exception F3), since only SI pins,
       deselected by ``scan_en``, read them.
   * - ``input_delay/shift``, ``output_delay/shift``
     - 1,445 inputs and 2,435 outputs: no [[timing.port]] gives input_ns
     - The shift SDC delays every pin that the tester drives or strobes, at half the shift
       period, so that no shift endpoint is left unconstrained. The locked limits budget ports
       in func only, so the top's configuration needs a [[timing.port]] entry for shift
       (below).
   * - ``endpoints/func``, ``endpoints/shift``
     - 144 endpoints are unconstrained: ``p0_tx_data[208]`` ...
     - The partition drives ``tx_data[219:208]`` (the zero control field) and
       ``tx_data[239:234]`` (the upper bits of the flit kind) from tie cells, and its timing
       model has no arc for them. Both SDC files set those 144 partition pins to 0 (F12, S4).
   * - ``output_delay/func`` (placed database)
     - 19 outputs have no set_output_delay: ``scan_out[0]`` ...
     - Once the chains are stitched, each ``scan_out`` pin is driven in func too. Each now has
       the fabric ports' 625 ps on the clock of its own chain (``core_clk``, ``apb_clk`` or
       the partition's receive clock), which needs a func entry in the configuration (below).
   * - ``derate/func``, ``derate/shift``
     - u_port0 ... derated 5%, with a typical view only (at least 10% each way)
     - The partition wrote slow and fast views only, so the scratch configuration named the
       slow view as typical too. A copy of the slow view under a typical name failed the same
       way: equal tables read as one typical view. With the typical view that the partition
       flow now writes in a TT session, the synthesized netlist passes (below).

With the project's configuration and the partition's three views, the synthesized netlist
passes every item that an early run judges:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 151 s
   PASS  constrained  19 of 19 items passed, 151 s
   PASS  sdc          38 of 38 items passed, 155 s
   SIGNOFF PARTIAL lubina_rob (not signed off): 4 passed; not applicable: placement

The run on the placed database, with the scratch configuration and the slow view as typical,
reads:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 18 s
   PASS  exceptions   3 of 3 items passed, 315 s
   PASS  constrained  19 of 19 items passed, 316 s
   FAIL  sdc          36 of 38 items passed, 319 s
           fail derate/func: u_port0, u_port1, u_port2 and 5 more: derated 5%, with a typical view only (at least 10% each way)
   figures: timed_endpoints=66015 exceptions=22 excepted_endpoints=240 max_delays_ns=12.25

With the project's configuration, which has the shift entry below but not yet the func entry
for ``scan_out``, the placed database fails that one item only:

::

   FAIL  sdc          37 of 38 items passed, 310 s
           fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 32 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.625] ns as written at SS)

The entries that the top's configuration needs, since the locked limits budget ports in func
only and give none for ``scan_out``:

::

   [[timing.port]]
   name = ["*_rst_n", "scan_in", "scan_out", "p*_rx_*", "p*_tx_*", "fab_*", "apb_*"]
   modes = ["shift"]
   input_ns = [0.0, 5.0]
   output_ns = [0.0, 5.0]

   [[timing.port]]
   name = ["scan_out"]
   modes = ["func"]
   output_ns = [0.0, 0.625]

The flow's own check of unconstrained endpoints (``check_constraints.tcl``) passes in func and
fails in shift on 1,104 partition pins: the receive clock pins, which S3 holds at 0, and the
receive data pins that the partition's func-mode timing model times against them. Sign-off's
'constrained' check passes the same mode. Not judged by an early run: slack, clock latencies,
and what a port delay counts from.

Clock tree database
-------------------

The project's configuration now has the func entry for ``scan_out`` and names the partition's
views and layout by two variables. An early run on the clock tree database of ``cts_trunk``,
with the routed partition's views, passes every item that it judges:

::

   signoff run signoff/lubina_rob.toml --early <cts database> -j 4 \
     -D partition_views=<routed views> -D partition_gds=<routed layout>

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 42 s
   PASS  exceptions   3 of 3 items passed, 624 s
   PASS  constrained  19 of 19 items passed, 625 s
   PASS  sdc          38 of 38 items passed, 632 s
   figures: timed_endpoints=62389 exceptions=22 excepted_endpoints=192 max_delays_ns=12.25
