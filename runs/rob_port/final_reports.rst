Final reports of the partition
==============================

``make rob_port-reports`` writes the partition's final timing, power and IR drop reports under
``build/rob_port/reports/final/`` and the flat clock tree report under ``build/reports/``. The
figures below come from that target on the partition's final database of ``route_chain_ends``
(``runs/rob_port/route_chain_ends.rst``), built on an empty build folder from the RTL of commit
40e735f and the flow of commit 78cda76, whose whole ``signoff`` run gave SIGNOFF PASS with 27
checks (about 62 minutes at ``-j 4`` beside the top's placement). The figures of
``route_groups`` that stood here before are in that run's row of ``runs/runs.csv``.

Timing
------

One session per mode and corner, each with its own corner's libraries and the extracted
parasitics. The reference register of the port budgets is chosen at the one corner loaded, so
setup at SS reads 0.2 ps below the final stage's figure, which loads SS and FF together.

.. list-table:: Worst slack by mode and corner, ps (``timing_<mode>_<corner>.txt``)
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Slew, capacitance misses
   * - func SS
     - +6.5
     - 0
     - +31.1
     - 0
     - 0, 0
   * - func TT
     - +34.3
     - 0
     - +16.2
     - 0
     - 0, 0
   * - func FF
     - +49.2
     - 0
     - +5.8
     - 0
     - 0, 0
   * - shift SS
     - +4,107.7
     - 0
     - +35.2
     - 0
     - 0, 0
   * - shift TT
     - +4,280.8
     - 0
     - +13.0
     - 0
     - 0, 0
   * - shift FF
     - +4,376.8
     - 0
     - +0.2
     - 0
     - 0, 0

The worst setup path at SS is the receive chain's output, from
``u_buffer_b.entries[7].data[6]_reg`` to ``scan_out[3]`` under its budget derived from the
top's (847 ps from the mean receive arrival): 294.9 ps from the clock pin in the final stage.
The worst hold, +0.2 ps in shift at FF, is a Gray pointer of ``u_buffer_a`` into its
synchronizer, both registers on ``scan_clk`` through the core and receive trees.

Clock trees
-----------

From ``build/reports/clock_tree_rob_port.txt`` (``checks/clock_tree.py``, flat on the final
netlist and parasitics)::

    pass  ss core_clk: 9760 sinks, insertion 201.4 ps (at most 600), skew 26.8 ps (at most 100)
    pass  ss rx_a_clk: 1185 sinks, insertion 173.8 ps (at most 350), skew 14.8 ps (at most 80)
    pass  ss rx_b_clk: 1185 sinks, insertion 186.5 ps (at most 350), skew 18.5 ps (at most 80)
    pass  ff core_clk: 9760 sinks, insertion 132.2 ps (at most 600), skew 23.5 ps (at most 100)

Power and IR drop
-----------------

The flow's own drop analysis sets 0.5 transitions per cycle on every input and lets the timer
carry it through the logic. It reads 48.8 mW at TT and a worst static drop of 20.9 mV (2.99%)
on VDD and 17.0 mV (2.43%) on VSS, near the CRC logic at (88, 29) um. This is not the sign-off
figure. The ``signoff`` run takes its activity from the bench's workload (6.8 mW) and reads
0.313% on VDD and 0.223% on VSS against the 0.5% share. The drop per milliwatt of the two
analyses is close (0.43 and 0.32 mV/mW), so the gap is in the power. Why the set activity gives
seven times the workload's power was not traced; the flow's figure stays an upper estimate.
