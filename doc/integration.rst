Lubina-ROB integration notes
============================

``lubina_rob`` is delivered as a hard block for the I/O die. Its south edge
abuts the eight PHY adapters and the fabric stop, and its north edge takes the
clocks, resets, APB and scan. The outline, budgets and limits are in the
Lubina-ROB specification, and the ports, formats and protocols in the
Lubina-ROB interface document.

Placement and pins
------------------

The south edge carries all wide interfaces, in this order from west to east:
port 0, port 1, port 2, port 3, the fabric field, port 4, port 5, port 6 and
port 7. Each port's pins lie within the span of its own partition, opposite its
adapter. Within a port the order from west to east is:

#. Group a, with ``pN_rx_a_rst_n``, ``pN_rx_a_data[0]`` to ``[31]``,
   ``pN_rx_a_valid``, ``pN_rx_a_clk``, ``pN_rx_a_start`` and
   ``pN_rx_a_data[32]`` to ``[63]``, so that the clock sits in the middle of
   its data.
#. Group b, in the same order.
#. Transmit, with ``pN_tx_data[0]`` to ``[127]``, ``pN_tx_valid``,
   ``pN_tx_ready`` and ``pN_tx_data[128]`` to ``[255]``.

The fabric field holds, from west to east, the ``fab_req`` group, the
``fab_ack`` group, ``fab_sync_req`` and ``fab_sync_ack``, the ``fab_done``
group and the ``fab_rsp`` group. Port pins are on M5. Fabric pins alternate
between M5 and M7, because the 631 pins need both layers within the field's
35 um. The pin-order file of the repository (``constraints/pin_order.tcl``)
lists each pin with its position and layer, and both levels and the
adapters' and fabric stop's pin orders follow it.

``core_clk`` enters at the middle of the north edge, with the resets, the APB
and the scan ports beside it. The side edges carry no pins. The supplies
``VDD`` and ``VSS`` are reached on M9, where the block expects bump points at
the pitch given in the specification (Power grid and IR drop).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 26 18 22 34

   * - Clock
     - Frequency
     - Source
     - Delivery
   * - ``core_clk``
     - 800 MHz
     - I/O-die PLL
     - North edge. The block's insertion limit counts from this pin, and the
       chip's tree ends there.
   * - ``pN_rx_a_clk``, ``pN_rx_b_clk``
     - 1.0 GHz within 300 ppm
     - PHY adapter N, forwarded with its lane group
     - South edge in the middle of the group's data, with the data valid in the
       window that the specification gives at the pin
   * - ``apb_clk``
     - 100 MHz
     - Chip APB clock
     - North edge
   * - ``scan_clk``
     - 100 MHz
     - Tester, through a pin
     - North edge, shift mode only

The functional clocks are asynchronous to each other and need no phase
relation. Each clock must run while its domain's reset is asserted and when it
is released.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Reset
     - Timing
     - Use
   * - ``core_rst_n``
     - asynchronous
     - Core domain. The fabric stop must be reset by the same signal.
   * - ``apb_rst_n``
     - asynchronous
     - APB registers only
   * - ``pN_rx_a_rst_n``, ``pN_rx_b_rst_n``
     - asynchronous
     - Link retrain of port N, driven by its PHY adapter

Each reset is synchronized inside the block. Each must stay asserted for at
least the minimum width of the interface document (Resets at the ports), with
the clocks named there running, so that every domain that samples it sees it.
At power-on all resets are asserted. They may be released in any order.

The fabric stop shares ``core_rst_n`` so that neither side keeps state that the
other has dropped. After each core reset the block also runs the ``fab_sync``
handshake, and the fabric side must answer it as the interface document
requires (Synchronization after a core reset). Until the handshake completes
the block issues nothing, and ``CORE_STATUS.SYNC_DONE`` shows when it has.

A core reset voids all transactions in flight. A die then gets no result for
its outstanding reads and must recover them by its own completion timeout.

Fabric stop
-----------

The fabric stop abuts the fabric field. All ``fab_*`` outputs of the block
leave registers at the pins, and all inputs but ``fab_req_ready`` and
``fab_ack_ready`` are registered at the pins. The two ready inputs are used in
the cycle in which they arrive, so the stop must drive them from registers at
its own pins to stay within the 625 ps input budget of the specification. The
fabric must keep the rules of the interface document (Fabric interface). In
particular a home answers every request without waiting for the
acknowledgement or confirmation of any other request, since the block
acknowledges a posted write only after its older ones are confirmed, and a home
that waits can deadlock two streams. The fabric's delay from ``fab_ack`` to
``fab_done`` sets the posted-write rate of each stream (specification,
Acknowledgement loop).

PHY adapters and dies
---------------------

Each die's link layer must keep the die-side rules of the interface document.
The adapter forwards each lane group with its own clock, keeps the two groups
of a port within the skew that those rules allow, and asserts the group reset
for a link retrain.

Link retry belongs to the adapter. A receive error (CRC, marker, overflow or a
malformed flit) stops the port's link until a group reset or a core reset, and
the port shows the cause in ``PORT_STATUS``. Software or the adapter must then
retrain the link. The port keeps returning results and credits while it is in
the error state, and after the retrain it sends a credit initialization flit.
A core reset can cut a result in mid-transfer, and the die must drop such a
partial result when the initialization flit arrives.

Port numbers
------------

The top ties each partition's ``cfg_port_id`` to its index, N for ``u_portN``,
because the hardened partition takes no parameter. The number appears in bits
``[231:229]`` of each transmit flit of that port. The chip must connect die N
to the ``pN_*`` pins for the numbers to match the dies. No chip-level pin
carries the port number.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_mode``
     - Held at 1 in test. It selects ``scan_clk`` on all registers, through
       each domain's clock mux, and holds all resets inactive.
   * - ``scan_en``
     - 1 while shifting
   * - ``scan_clk``
     - Shift clock, at most 100 MHz
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - 35 chains. Four per partition (bits ``4N`` and ``4N+1`` core, ``4N+2``
       group a, ``4N+3`` group b) and three in the top (bits 32 and 33 core,
       bit 34 APB).

Chains never cross a clock domain. ``scan_en`` drives the test enable of every
clock gate, so gated registers shift. Two modes are timed, ``func`` with
``scan_mode`` and ``scan_en`` at 0, and ``shift`` with both at 1. Capture
cycles, with ``scan_en`` at 0 under ``scan_mode``, run at the shift clock and
are not timed as a mode of their own. Chain lengths follow stitching and are
delivered with the netlist. The polarity along a chain must be taken from the
stitched netlist, because the ASAP7 scan flop has an inverting output.

Views delivered
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Layout of the block, the partitions included
   * - LEF
     - Abstract with signal pins on M5 and M7, supply pins on M9, and routing
       blockages on M1 to M7
   * - Liberty
     - Timing models at the slow, typical and fast corners, each written in a
       session of its own
   * - Netlist
     - Final Verilog netlist with the stitched chains
   * - SPEF
     - Parasitics for each corner
   * - SDC
     - ``func`` and ``shift`` constraints with the exception register

The hand-off views have not been built yet. Figures that rest on arcs through
the SRAMs are estimates, because the SRAM models have only a typical view.
