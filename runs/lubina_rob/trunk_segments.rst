Trunk routes read back at global routing
========================================

Global routing of the top (``global_route_trunk``) reads the trunk's routes back with
``read_global_route_segments`` after routing every net, and the balance of the leaves in the
same session then read the register trees about 240 ps early. Two short probes on the
signed-off partition's ``shift_hold.odb`` (``route_groups``, four threads, outside the chain)
found the cause, and a probe on the top's ``global_route.odb`` found why a balance in a
session of its own cannot route its changes.

Cause
-----

``read_global_route_segments`` replaces the router's routes in the session with those in the
file. Read with one net's segments after a full global route, every other net lost its
routes, and the core clock pins read 132.5 to 144.4 ps at SS against 205.1 to 212.5 ps on the
full routes. Read with a file of all nets' segments, written by
``write_global_route_segments`` just before, the same pins read exactly the full-route
figures again.

.. list-table:: Clock arrival at SS on the partition, ps (estimate_parasitics -global_routing)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pin
     - After global_route
     - One net read back
     - All nets read back
   * - ``u_deskew.flit[208]_reg/CLK``
     - 205.1
     - 132.5
     - 205.1
   * - ``u_ingress.pc_count[1]_reg/CLK``
     - 212.5
     - 144.4
     - 212.5
   * - ``u_buffer_a.aligned_reg/CLK`` (rx_a_clk)
     - 176.9
     - 145.9
     - 176.9

An incremental pass after the full read (``global_route -start_incremental``, one buffer by
``insert_buffer`` after ``detailed_placement``, ``-end_incremental``) routed the buffer's nets
and moved only that register (195.9 to 217.3 ps behind its new buffer). In a session of its
own, started from the saved database, the guides gave the same figures, and after reading
the file of all nets the same incremental pass ran as well.

On the top's saved ``global_route.odb``, a session of its own that opened an incremental pass
without reading any segments stopped with signal 11 in ``grt::GlobalRouter::removeNet`` under
``remove_buffers``, since the router holds no routes then.

Fix, not yet in the flow
------------------------

Global routing writes every net's segments after its full route, replaces the trunk's nets
in that file with the trunk stage's segments, and reads the merged file back, so that the
balance and the repairs after it see every route. The tree stage's delay buffers
(``core_balance_*``, 447 of them in ``global_route_trunk``) come out before that balance,
since the routes make some of their branches the latest sinks (``u_xbar.ret_data`` behind
five of them at 727.4 ps). This change was not made or run in this session.

Not checked
-----------

No top run used the change. The top's register trees without the tree stage's delay
buffers were not measured in full (a probe that traced them was stopped unfinished; its
first 47 registers, in ``u_apb_regs``, read about 155 ps earlier without their six delay
buffers).
