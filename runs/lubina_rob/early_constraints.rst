Early sign-off of the top's constraints
=======================================

The early run holds both SDC files to the locked limits on the synthesized netlist, with the
partition's placed views as the hard block's Liberty. It was run from a scratch configuration
(``design.json``, the locked limits, both modes, the memories and ``rob_port``):

::

   signoff run <scratch configuration> --early build/lubina_rob/synth.v

Four faults were found and fixed in three runs.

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
       model has no arc for them. Both SDC files set those 144 partition pins to 0.
   * - ``derate/func``, ``derate/shift``
     - u_port0 ... derated 5%, with a typical view only
     - Open. The partition writes slow and fast views only, and the scratch configuration
       names the slow one as typical too. A typical view from the partition flow removes it.

The remaining run reads:

::

   PASS  lock         2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  sdc          36 of 38 items passed
           fail derate/func: u_port0, u_port1, u_port2 and 5 more: derated 5%, with a typical view only
   figures: timed_endpoints=40338 exceptions=22 excepted_endpoints=240 max_delays_ns=12.25

The shift entry that the top's configuration needs, since the locked limits give budgets in
func only:

::

   [[timing.port]]
   name = ["*_rst_n", "scan_in", "scan_out", "p*_rx_*", "p*_tx_*", "fab_*", "apb_*"]
   modes = ["shift"]
   input_ns = [0.0, 5.0]
   output_ns = [0.0, 5.0]

Not judged by an early run: slack, clock latencies, and whether the exceptions match paths
once the top's own chains are stitched.
