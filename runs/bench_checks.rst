Bench checks of the arbiter, the APB registers and the buffer exceptions
========================================================================

The bench gained one run and four named checks. The new run test=grants holds
every busy port of a set to a fair share of the request beats and one port alone
to one grant in three cycles (a 64-byte one in four). test=apb now reads and
writes registers with address bits 1 and 0 set and clears a busy port's
``PORT_ENABLE`` bit next to an open copy. Every run checks that ``scan_mode``
and ``scan_en`` stay low outside the bench's two scan windows
(``scan_mode_low``, ``scan_en_low``). Two checks watch the elastic buffers from
inside (``entry_unchanged``, ``overflow_sticky``) and are built only with
``LUBINA_TB_INTERNAL`` defined, because sign-off's bench may not name signals
inside the design and a netlist does not keep them. These four checks are the
evidence that the Exception register of rob_port cites.

Runs
----

Sign-off's bench, from the checkout root::

   signoff run signoff/lubina_rob.toml --only design,bench -j 4 --out build/bench_checks/signoff

The same runs by hand, and the build with the internal checks::

   verilator --binary --timing -j 4 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
     --x-assign unique --top-module lubina_rob_tb --Mdir build/bench_checks/obj -o bench [-DLUBINA_TB_INTERNAL] \
     rtl/common/lubina_pkg.sv rtl/common/[!l]*.sv rtl/mem/*.sv rtl/port/*.sv rtl/top/*.sv sim/macros/*.v \
     sim/cells/clock_gates.v tb/lubina_tb_pkg.sv tb/die_model.sv tb/fabric_model.sv tb/lubina_rob_tb.sv
   build/bench_checks/obj/bench +test=NAME [+internal_checks] +period_ns=1.25

Each broken input is a plusarg of the bench: ``+stray_scan_mode=1000`` and
``+stray_scan_en=1000`` in test=workload, ``+early_write_pointer=1000`` in
test=workload and ``+clear_overflow`` in test=rx_errors, the last two with the
internal checks built. A run given ``+internal_checks`` on a bench built
without them fails.

On the RTL of commit 1070084, sign-off's design check passes (14 of 14 items,
twelve runs, no reference inside the design) and its bench check fails on
test=apb and test=grants alone, 31 of 33 items, with 21.8 s of simulation for
the twelve runs. Built with the internal checks, ``entry_unchanged`` and
``overflow_sticky`` hold in all twelve runs, the same ten runs pass, and each
broken input fails its check first::

   ERROR 1251.250 ns cycle 1001: scan_mode_low: scan_mode is not 0 outside a scan window
   ERROR 1251.250 ns cycle 1001: scan_en_low: scan_en is not 0 outside a scan window
   ERROR 1267.420 ns cycle 1013: entry_unchanged: entry 0 of port 0 group a changed between its write and its read
   ERROR 515.145 ns cycle 412: overflow_sticky: the overflow flag of port 4 group a fell without a reset of its write side
   ERROR 4883.100 ns cycle 3906: entry_unchanged and overflow_sticky need the bench built with LUBINA_TB_INTERNAL defined

The early write pointer fails nothing but ``entry_unchanged``, because in a
simulation without delays its entry is still written before the core side reads
it.

Failures on the RTL of 1070084
------------------------------

test=grants starves one port in every busy set and spaces one port's grants a
cycle too far apart::

   grants: completions on ports 01010111, PORT_ENABLE ff: request beats of ports 0 to 7: 0 100 100 0 100 0 100 0
   ERROR 851.250 ns cycle 680: grants: busy port 0 issued 0 of 400 request beats in 400 cycles, under half its share
   grants: 64-byte writes on ports 11010100, PORT_ENABLE ff: request beats of ports 0 to 7: 0 0 134 0 133 0 133 0
   ERROR 7811.250 ns cycle 6248: grants: busy port 7 issued 0 of 400 request beats in 400 cycles, under half its share
   ERROR 10887.500 ns cycle 8709: grants: port 5 alone was granted 4 cycles apart with its queue full, not every 3
   ERROR 11067.500 ns cycle 8853: grants: port 2 alone was granted 4 cycles apart with its queue full, not every 3
   ERROR 11286.250 ns cycle 9028: grants: port 7 alone was granted 5 cycles apart with its queue full, not every 4

test=apb answers the unaligned addresses as unmapped and uses a cleared enable
bit 50 to 60 ns after the write's end::

   ERROR 503.100 ns cycle 402: apb read of 001 gave 00000000 error 1, expected 4c524f42 (mask ffffffff) error 0
   ERROR 653.100 ns cycle 522: apb read of 10a gave 00000000 error 1, expected 00000001 (mask 0000ffff) error 0
   ERROR 853.100 ns cycle 682: apb: a PORT_ENABLE write right after another ended after 0 wait states with error 0, while the first one's copy was open
   ERROR 927.500 ns cycle 741: apb: a write right after another, port 5 was still taken on ing in a cycle that began 52.52 ns after the write's end
   ERROR 1177.500 ns cycle 941: apb: a write in apb cycle 1 after apb_rst_n rose, port 5 was still taken on ing in a cycle that began 50.03 ns after the write's end
   ERROR 1667.500 ns cycle 1333: apb: a write 1 apb cycles after a core reset 32 cycles long, port 5 was still taken on ing in a cycle that began 60.03 ns after the write's end

The bench sees an ``ing`` transfer only at ``fab_req``. With ``fab_req_ready``
high a first beat leaves ``fab_req`` exactly three edges after ``ing`` takes
it, which held for all 4,727 transfers of port 5 in test=apb on this RTL.

.. list-table:: Each check before and after the fixes
   :header-rows: 1
   :widths: 24 16 36 24

   * - Check
     - Run
     - RTL of 1070084
     - RTL of 4f7e367 with the partitions' scan_clk pins on the muxed core clock
   * - Share of every busy port, 12 sets (10 of the plain sets, 2 chosen by
       ``PORT_ENABLE``)
     - test=grants
     - one port with 0 of 400 beats in each of the 12 sets
     - equal shares in every set (80 or 100 beats each)
   * - One port alone with a full queue
     - test=grants
     - reads and completions 4 cycles apart, 64-byte writes 5
     - reads and completions 3 cycles apart, 64-byte writes 4
   * - Address bits 1 and 0 ignored (0x001, 0x005, 0x00A, 0x00F, 0x10A;
       0x10E stays unmapped)
     - test=apb
     - 6 errors, every unaligned access answered as unmapped
     - as at the aligned address; 0x10E unmapped
   * - ``PORT_ENABLE`` in use within 40 ns of the write's end
     - test=apb
     - 52.52 ns with no wait state after a write with no idle cycle, 50.03 ns
       in the first and second apb cycles after ``apb_rst_n``, 50.03 to
       60.03 ns in 8 of 12 writes after a core reset
     - 12.52 ns after a write with no idle cycle (it waits), 12.53 ns after
       ``apb_rst_n``, at most 13.78 ns after a core reset
   * - ``scan_mode_low``, ``scan_en_low``
     - all twelve
     - hold (510 to 40,938 functional cycles a run)
     - hold (up to 41,186 functional cycles a run)
   * - ``entry_unchanged``
     - all twelve, internal build
     - holds (6 to 72,128 entries a run)
     - holds (up to 72,264 entries a run)
   * - ``overflow_sticky``
     - all twelve, internal build
     - holds (16 flags set and cleared by a reset in test=resets, 2 in
       test=rx_errors, none elsewhere)
     - holds (the same 16 and 2 flags)

Not checked
-----------

The internal checks run in no sign-off step. ``make bench-internal`` builds the
bench with them and makes every run of the bench list with ``+internal_checks``,
in continuous integration; on the RTL of 1070084 it fails on test=apb and
test=grants, and on the RTL of the "after" column all twelve runs pass. Sign-off's bench at the top, ``--only lock,design,bench``
on the same RTL, passes 33 of 33 items with issue rate 1.000, retire
rate 1.083 and latency 13.
Only test=resets and test=rx_errors set an overflow flag, so
``overflow_sticky`` judges 18 flags in all. The fairness run covers 12 of the
40 sets of busy ports that starve a port on this RTL, and a longer run of all
40 starved one port in each. One port's read rate of 0.33 per cycle with the
die keeping its queue full depends on the die's turnaround and was not
measured, since the burst from a full queue measures the arbiter's spacing
alone.
The wait state required of a ``PORT_ENABLE`` write right after another assumes
that the first write's copy opens on the edge after it ends. None of the new
runs was made on a netlist. test=apb now ends at 51 us of simulated time
against the bench's 60 us watchdog.
