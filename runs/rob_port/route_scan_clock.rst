Partition with core_clk on both clock pins
==========================================

``route_port_faults`` failed sign-off's power check: the top drives the partition's
``scan_clk`` pin from the tap of its ``core_clk`` pin, so in func that pin toggles at 800 MHz,
while the partition's func constraints named no clock there ("the workload test=workload runs
scan_clk at 1.25 ns, and the mode func signs it off at 10 ns"), and the IR check, which needs
that power, did not run. From commit c00c225 the func constraints start core_clk at both clock
pins. This run lays the partition out again with them, on the RTL of commit 7d8f8b2 and the
flow of commit 341911c.

Run
---

Command, from the project's root, into a build folder of its own (``build/rob_port`` then
became a link to it, and ``route_port_faults`` moved to ``build/rob_port_port_faults``)::

    make PORT=build/rob_port_next rob_port-handoff

Synthesis, floorplan and global placement match ``route_port_faults`` (36,648 cells after
placement, the same setup and hold). The tree stage finds the ``scan_clk`` net as a clock net
of core_clk with one sink behind the port's input buffer and builds nothing on it
(``CTS-0041``). Three of the four routing runs were stopped by the kernel for memory while the
top's sign-off ran beside them; the fourth ran alone (2,186 s, 16.2 GB at 8 threads) and ended
with 0 violations after 7 rounds.

.. list-table:: Stages (setup at SS, hold at FF, each stage's own report)
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS
     - Hold WNS
     - Utilization
   * - place
     - 36,648
     - +5.1 ps
     - -0.4 ps (ideal clocks)
     - 59.3%
   * - cts
     - 40,101
     - +2.7 ps
     - +7.9 ps
     - 64.1%
   * - global_route
     - 41,467
     - +1.6 ps
     - +10.0 ps
     - 65.1%
   * - final
     - 41,467
     - +8.1 ps
     - +7.7 ps
     - 65.1%

The routes take 258,701 um; SLVT cells are 3.3%.

Project checks on the final netlist and parasitics (``make check-clock-tree-rob_port
check-gray-bus-rob_port check-flat-timing-rob_port CHECK_PORT=build/rob_port_next
CHECK_FINAL=1``), all passing:

- core_clk 175.8 to 201.0 ps at SS with 25.1 ps of skew, 108.3 to 131.6 ps at FF;
- the receive trees reach 172.2 and 184.1 ps at SS with 64.0 and 66.6 ps of skew, against
  350 and 80 ps. ``route_port_faults`` had 13.3 and 25.1 ps of skew: the earliest sinks are
  now the ``entry_in`` registers of each buffer (``u_buffer_a.entry_in[111]_reg``). Read at SS
  on the final parasitics (``report_checks -format full_clock_expanded`` in a session of its
  own), their clock runs from the clock mux through three BUFx12f levels of the tree for the
  free registers and arrives at 108.2 ps, while the entry registers take their ICG and two more
  levels and arrive at up to 172.2 ps (``u_buffer_a.entries[6].data[122]_reg``). The tree
  builder did not delay the free branch to the gated ones in this run, as it did in
  ``route_port_faults``; why the two runs differ was not traced, and ``rx_b_clk`` was not
  read;
- the Gray pointer buses at most 207.8 ps per bit and 19.3 ps of spread at SS;
- flat timing of the partition alone: func setup +8.6 ps at SS, hold +7.7 ps at FF in func and
  +7.0 ps in shift.

Sign-off
--------

``signoff run signoff/rob_port.toml -j 8 --record`` on this database first gave SIGNOFF FAIL
with 25 checks passing, power and ir failing only on their pending rows, which no miss sat
under any more (1,301 s, 7.1 GB). With those rows removed, the second whole run (commit
341911c and the removal) gives::

    SIGNOFF PASS rob_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
      faults, record

- power: 6.588 mW on test=workload at TT, ``period/scan_clk`` 1.25 ns against 1.25 ns;
- IR drop: VDD 0.330% (2.31 mV), VSS 0.216% (1.51 mV), against 0.5%;
- slack: setup +8.6 ps at SS in func, hold +7.7 ps at FF in func and +7.0 ps in shift;
- clocks 19 of 19, sdc 23 of 23, routing, DRC (36 of 121 windows, as the tool draws them),
  LVS, equivalence, crossings, bench, coverage and gate-level simulation pass.
