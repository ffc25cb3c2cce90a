Early sign-off of the rob_port constraints
==========================================

The first ``signoff run --early`` on the partition's global placement read both
modes and failed the check ``constrained``. The SDC budgets, derates and
exceptions already passed. Every failure was a port without a delay in one of
the two modes::

  FAIL  constrained  15 of 19 items passed
    fail input_delay/func: 4 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3]
    fail output_delay/func: 4 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    fail input_delay/shift: 464 inputs have no set_input_delay: cfg_port_id[0], cfg_port_id[1], cfg_port_id[2], core_rst_n, ing_np_hold[0] and 459 more
    fail output_delay/shift: 598 outputs have no set_output_delay: ing_data[0], ing_data[100], ing_data[101], ing_data[102], ing_data[103] and 593 more

Cause
-----

Once the chains are stitched, ``scan_in`` drives the SI pin of each chain head
and ``scan_out`` is driven by each chain end. Case analysis on ``scan_en``
does not remove these paths, because OpenSTA keeps the SI and D setup checks of
the scan flop whatever SE holds. For the same reason every functional input
still reaches a D pin in shift mode, and every output is still launched by a
register clocked by ``scan_clk``.

Fix
---

In functional mode the scan ports take half the period of the clock of their
chain: 625 ps on ``core_clk`` for chains 0 and 1, and 499.85 ps on
``rx_a_clk`` and ``rx_b_clk`` for chains 2 and 3. Each chain stays inside its
own clock, so no scan port starts a crossing. In shift mode every data port
takes 5 ns on ``scan_clk``, half the shift period, as the scan ports do. No
exception was added. The signoff configuration needs ``[[timing.port]]``
entries for both, listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Ports
     - Mode
     - input_ns
     - output_ns
   * - ``scan_in[0..1]``, ``scan_out[0..1]``
     - func
     - [0, 0.625]
     - [0, 0.625]
   * - ``scan_in[2..3]``, ``scan_out[2..3]``
     - func
     - [0, 0.49985]
     - [0, 0.49985]
   * - every port
     - shift
     - [0, 5.0]
     - [0, 5.0]

Result
------

The same run on the placed database of the first placement::

  PASS  lock         1 of 1 items passed
  PASS  placement    2 of 2 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          23 of 23 items passed
  figures: timed_endpoints=49922 exceptions=26 excepted_endpoints=890 max_delays_ns=2.8497
  SIGNOFF PARTIAL rob_port_early (not signed off): 5 passed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Check
     - Before
     - After
   * - constrained
     - 15 of 19
     - 19 of 19
   * - sdc
     - 23 of 23
     - 23 of 23
   * - exceptions
     - 3 of 3
     - 3 of 3

The reset inputs are timed by ``set_max_delay`` alone, which the run notes and
accepts. The early run judges neither slack nor whether a budget counts from
the mean clock arrival, and it ran with a scratch configuration, since the
partition's own sign-off configuration did not exist yet.
