Clock trees of rob_port
=======================

The partition has three trees. ``core_clk`` enters at the middle of the north
edge and reaches 9,785 registers, most of them behind the 31 clock gates of the
queues, the return buffer and the flit registers. ``rx_a_clk`` and ``rx_b_clk``
enter in the middle of their groups on the south edge, pass the receive clock
muxes and reach 1,185 registers each, behind nine gates. Clock wires are
estimated at the resistance of M5 (19 ohm/um, against the platform's 51), on
which the trees are routed together with M4.

First tree
----------

The first tree used LVT buffers, the synthesized ``ICGx1`` gates and the
``AO21x1`` cells that the receive muxes map to. Its insertion at SS was over
the specification's estimate of 250 ps for ``core_clk``, and the receive trees
were far over the plan of 150 ps, which each receive input must match with hold
padding::

  cts: core_clk ss registers 9785 insertion 261.8 to 313.1 mean 303.7 skew 51.3
  cts: rx_b_clk ss registers 1185 insertion 272.8 to 286.5 mean 281.0 skew 13.7
  [INFO RSZ-0046] Found 3724 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2769 hold buffers.

The receive path shows where the time goes. The mux alone took 55 to 68 ps
driving the root buffer, and delay buffers balanced the ungated registers
against the gated ones::

  10.5   10.5 ^ rx_a_clk (in)
  55.3   65.8 ^ _57636_/Y (AO21x1_ASAP7_75t_R)
  21.8   87.6 ^ clkbuf_0_rx_a_clock/Y (BUFx12f_ASAP7_75t_SL)

Changes
-------

Each change was tried on the same placement, without timing repair.

.. list-table:: Insertion and skew at SS before repair (ps)
   :header-rows: 1
   :widths: 40 18 18 12 12

   * - Tree
     - ``core_clk``, latest and skew
     - ``rx_b_clk``, latest
     - Clock buffers
     - Decision
   * - LVT buffers, ``ICGx1``, ``AO21x1``
     - 315.7, 50.3
     - 288.5
     - 2,160
     - first tree
   * - SLVT buffers
     - 275.8, 38.3
     - 262.2
     - 2,129
     - kept
   * - and ``ICGx3`` gates in SLVT
     - 255.2, 53.8
     - 236.6
     - 2,125
     - kept
   * - and sink clusters of 30 within 15 um
     - 245.9, 49.2
     - 236.9
     - 1,288
     - kept
   * - and ``AO21x2`` receive muxes in SLVT
     - 245.9, 49.2
     - 193.1
     - 1,288
     - kept
   * - LVT, no insertion delay for balancing
     - 352.0, 187.6
     - 277.2
     - 2,122
     - rejected
   * - kept tree with buffers at branching points every 10 um
     - 317.4, 59.2 (after global routing)
     - 222.7
     - 1,635
     - rejected

The repair commands never size a cell on a clock path, so the flow sizes the
gates and the receive muxes before the tree is built. SLVT clock cells count
4.3% of all cells, against the specification's 25% for SLVT.

Hold at SS, before repair, fell into three groups:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Paths
     - Endpoints
     - Worst (ps)
   * - Receive inputs to the elastic buffers' input registers
     - 132
     - -137.0
   * - Other paths, 1,862 of them from ``ret_data`` and ``ret_hdr`` to the
       return buffer
     - 2,205
     - -41.5
   * - Scan links
     - 2
     - -21.7

The receive inputs are held 100 ps after their clock edge at the pin, so each
needs padding equal to the receive insertion, less 92 ps, at the slow corner.
The return inputs have 0 ps of hold budget against the mean arrival, and their
gated registers sit late in the tree, behind 5% of clock derate. Hold repair
may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the
platform's list of unused cells bars with every other ``*xp*`` cell.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First tree
     - Kept tree
   * - ``core_clk`` insertion at SS (ps)
     - 261.8 to 313.1
     - 196.2 to 243.5
   * - ``core_clk`` skew at SS and FF (ps)
     - 51.3 and 36.1
     - 47.3 and 33.0
   * - ``rx_a_clk`` insertion at SS (ps)
     - 249.5 to 264.0
     - 170.8 to 180.1
   * - ``rx_b_clk`` insertion at SS (ps)
     - 272.8 to 286.5
     - 184.5 to 194.3
   * - Hold buffers
     - 2,769
     - 697
   * - Cells
     - 43,137
     - 39,622
   * - Utilization
     - 67.2%
     - 64.2%
   * - Setup WNS at SS, hold WNS at FF (ps)
     - +4.3, +3.3
     - +5.4, +4.0

The earliest ``core_clk`` registers are the 238 transmit registers behind their
own gate, about 35 ps before the mean, which sets the skew of 47 ps against the
estimate of 40 ps. They stay within the sign-off bar for registers at ports
(5% of the period, 62.5 ps, from the mean). The Gray pointer bits take 136 to
165 ps from clock pin to the first synchronizer stage, with at most 27 ps
between the bits of one bus.
