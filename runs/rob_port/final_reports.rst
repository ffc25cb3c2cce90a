Final reports of the partition
==============================

``make rob_port-reports`` writes the partition's final timing, power and IR drop reports under
``build/rob_port/reports/final/`` and the flat clock tree report under ``build/reports/``. The
figures below come from that target on the partition's final database of ``route_groups``,
rebuilt on an empty build folder from the RTL of commit 40e735f and the partition flow of
commit f1f10b9. The rebuild reproduced ``route_groups`` exactly (final stage: setup +17.1 ps at
SS, hold +6.2 ps at FF, 0 router violations), and its whole ``signoff`` run on the same database
gave SIGNOFF PASS with 28 checks passed (about 30 minutes at ``-j 4``).

Timing
------

One session per mode and corner, each with its own corner's libraries and the extracted
parasitics. The reference register of the port budgets is chosen at the one corner loaded, so
setup at SS reads 1.0 ps below the final stage's figure, which loads SS and FF together.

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
     - +16.1
     - 0
     - +21.3
     - 0
     - 0, 0
   * - func TT
     - +131.4
     - 0
     - +17.0
     - 0
     - 0, 0
   * - func FF
     - +185.3
     - 0
     - +6.2
     - 0
     - 0, 0
   * - shift SS
     - +4,111.1
     - 0
     - +34.1
     - 0
     - 0, 0
   * - shift TT
     - +4,283.7
     - 0
     - +24.9
     - 0
     - 0, 0
   * - shift FF
     - +4,381.0
     - 0
     - +11.4
     - 0
     - 0, 0

The worst core_clk setup path at SS runs from the input ``ing_np_hold[1]``, whose budget counts
from the mean clock arrival (186.3 ps), through the ingress queue's push decode to
``u_ingress.ing_data[36]_reg/D``::

    186.3  186.3   clock network delay (propagated)
    750.0  936.3 ^ input external delay
     47.4 1123.5 ^ _34193_/Y (AND5x2_ASAP7_75t_SL)
     43.6 1231.7 ^ place1264/Y (BUFx6f_ASAP7_75t_L)
     66.7 1315.6 ^ _37440_/Y (AO33x2_ASAP7_75t_R)
          1315.8   data arrival time

Clock trees
-----------

From ``build/reports/clock_tree_rob_port.txt`` (``checks/clock_tree.py``, flat on the final
netlist and parasitics)::

    pass  ss core_clk: 9760 sinks, insertion 200.6 ps (at most 600), skew 27.4 ps (at most 100)
    pass  ss rx_a_clk: 1185 sinks, insertion 175.5 ps (at most 350), skew 17.2 ps (at most 80)
    pass  ss rx_b_clk: 1185 sinks, insertion 190.2 ps (at most 350), skew 23.3 ps (at most 80)
    pass  ff core_clk: 9760 sinks, insertion 131.2 ps (at most 600), skew 23.6 ps (at most 100)

Power and IR drop
-----------------

The flow's own drop analysis sets 0.5 transitions per cycle on every input and lets the timer
carry it through the logic. It reads 48.8 mW at TT and a worst static drop of 20.9 mV (2.99%)
on VDD and 17.0 mV (2.44%) on VSS, near the CRC logic at (88, 29) um. This is not the sign-off
figure. The ``signoff`` run takes its activity from the bench's workload (6.8 mW) and reads
0.32% on VDD and 0.22% on VSS against the 0.5% share. The drop per milliwatt of the two
analyses is close (0.43 and 0.32 mV/mW), so the gap is in the power. Why the set activity gives
seven times the workload's power was not traced; the flow's figure stays an upper estimate.
