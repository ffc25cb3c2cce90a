Lubina-ROB design review
========================

The plan was reviewed three times by reviewers who had no part in it, each time
against the requirements and the plan as it then stood, and its core_clk budget,
the link session field and the partitions' shift clocking once more after the
first full pass. Each finding comes with
the case that fails, and the plan was changed for each except where the reason
for no change is given. The specification and the interface document describe
the design after all three. A bench run is named by its test (test=order is the
testbench run with ``+test=order``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 33 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - All eight ports send 64-byte reads from reset with free lists starting
       at slot 0. The slot-0 entries then land in one single-port bank pair, and
       the response rate falls to one transfer in four cycles.
     - high
     - Entry (port, slot) uses slice ``(slot + port) mod P``. Each slice has a
       four-beat write queue, retirement reads win only while it has room, and
       ``fab_rsp_ready`` falls only when the target queue is full.
     - test=fill, test=workload
   * - R2
     - With R0 at the head and R1 answered first, advancing the head on R1
       drops R0, waiting for the head stops on a retired R1, and freeing a
       slot at retirement lets a reused slot look done.
     - high
     - Each window position has its own state, the head moves past confirmed
       positions, and slots are freed as the head passes them. Reads no longer
       enter the windows (S2).
     - test=order, and the retire pipeline model
   * - R3
     - A posted write to A and then a read of A in one stream reach unordered
       homes, the read is performed first and stale data retires in order.
       Data and flag written to two homes can become visible flag first.
     - high
     - A posted write or completion takes effect only when its acknowledgement
       reaches the home, and acknowledgements follow stream order (S1). Reads
       wait at issue for the older P/C entries of their stream (S6) and for
       the port's hazard filter.
     - test=order, and the message model
   * - R4
     - Two response beats and three transmit flits on a single-beat budget of
       12 cycles give 15, over the limit of 14.
     - medium
     - Latency counts from the first response beat to the last transmit flit,
       done is set on the edge that writes the last beat, and pack and CRC are
       one stage. The budget is 13 cycles.
     - test=latency
   * - R5
     - Port 3's die holds ``tx_ready`` low, port 3's entries fill, and the
       round-robin grants port 3, whose issue then waits and stops the fabric
       for all ports.
     - medium
     - A port is eligible only with a free slot (more than eight for a read)
       and an offer that its issue rules allow.
     - test=stall
   * - R6
     - A flit holding a read and the first part of a write fails its CRC and is
       dropped. The read does not complete, the remainder is parsed as a header
       and the credits do not return.
     - high
     - Link retry belongs to the PHY adapter. A CRC, marker, overflow or
       malformed error stops the port's link until a reset, the cause is
       reported over APB, entries keep retiring and a credit initialization
       flit follows the reset.
     - test=rx_errors
   * - R7
     - With both pointers at 6, a core reset of 100 cycles while the die keeps
       sending leaves the write pointer at 10 and the read pointer at 0, so
       stale entries are read. A receive reset reverses the case, and
       in-flight responses return with reused tags.
     - high
     - Each side of each buffer sees the other side's reset through a
       synchronizer and holds its pointers at zero, the receive side discards
       words while the core is in reset, a credit initialization flit follows
       every reset, and the fabric stop shares ``core_rst_n``.
     - test=resets
   * - R8
     - One upset on ``rx_a_start`` stops both pops for good, the buffers
       overflow and the port hangs. Group resets released one cycle apart leave
       the groups one entry apart.
     - high
     - After any reset each group discards words up to its first start marker.
       A later mismatch or an overflow puts the port into its receive error
       state.
     - test=rx_errors, test=ppm
   * - R9
     - ``set_clock_groups -asynchronous`` cuts every ``set_max_delay`` on the
       crossings, leaving the 32 Gray buses and the APB handshake without a
       timed path.
     - medium
     - Groups are declared with ``-allow_paths``, and every crossing gets
       ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` in
       the func SDC.
     - ``signoff run --early`` on each level in CI, the sign-off checks
       'constrained' and 'crossings', and the Gray-bus report
   * - R10
     - After a core reset the core copy holds defaults while APB reads back the
       written value. An APB reset mid-handshake changes the held data, and a
       status read during a core reset never gets ``apb_pready``.
     - medium
     - Configuration lives in the APB domain and is copied again after either
       domain leaves reset, with its data held while a copy is open. A core-side
       access during a core reset ends at once with ``apb_pslverr``.
     - test=apb
   * - R11
     - 600 ps of insertion on a launching register appears to break the 500 ps
       and 625 ps port budgets.
     - low
     - No change to the budgets, which count from the mean clock arrival at the
       registers, where the insertion cancels. The 5% derate on a long clock
       path remains and calls for hold padding on the 0 ps hold inputs. The
       fabric I/O registers sit at the pins.
     - Top timing after the clock tree at both corners, and the sign-off check
       'sdc'
   * - R12
     - At 64 entries, 48 mW from about 13,500 um2 is 3.6 W/mm2 and reads about
       2.9% of drop at the top, over a 1.5% top share.
     - medium
     - The limit is split into 0.5% for a partition and 2.0% for the top, with
       a denser mesh and bump pitch over the macros and M5 straps onto their M4
       supply pins. At 48 entries the density is the same.
     - The sign-off IR check at both levels with bump sources
   * - R13
     - 48 entries give three pairs while the map indexes four, 96 entries need
       512 rows of 256-row macros, and 56 gives an odd bank count.
     - medium
     - Slices of 128 entries, slice ``(slot + port) mod P``, rows
       ``{port, slot div P, beat}``, and the parameter limited to 48, 64, 80
       or 96. It changes only the top.
     - Synthesis at 48 and at 64 entries, with address-width assertions in the
       memory wrappers
   * - R14
     - About 600 fabric pins need about 35 um of south edge between
       ``u_port3`` and ``u_port4``, wider than the 10 um channel limit.
     - medium
     - The field is a placement region of the top that holds the fabric I/O
       registers, not a channel. The channel limit covers the gaps between
       partitions and between a partition and the die edge.
     - The channel-width check and global-route congestion over the field
   * - R15
     - The 14-cycle budget was counted for a single beat, the same fault as R4
       found by recomputing the budget.
     - high
     - As R4
     - test=latency

Second review
-------------

The second review covered the fabric protocol, the retirement order and the
resets.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 33 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Data and flag are written in one stream to two homes. The flag's
       acknowledgement follows the data's at once, the flag's home performs
       first, and a consumer reads the flag and then stale data.
     - high
     - Each home confirms every acknowledgement on ``fab_done``. A posted write
       stays a blocking predecessor, and keeps its slot and hazard bucket,
       until its confirmation arrives. Acknowledgements of different streams
       overlap.
     - test=order, and the message model
   * - S2
     - A read heads its stream's window while its die holds ``tx_ready`` low,
       and the posted writes and completions behind it, which PCIe lets pass,
       wait with it. One ingress queue blocks them the same way at the link.
     - high
     - Reads leave the windows and retire when done and their port has return
       credit, in any order. P/C and NP have their own ingress queues and link
       credits, and eight slots per port are kept for P/C.
     - test=stall
   * - S3
     - Acknowledgements share ``fab_req`` and take priority. With 64-byte
       posted writes a third of the beats are acknowledgements, and requests
       reach only 0.67 beats per cycle.
     - high
     - Acknowledgements have their own channel ``fab_ack``, and the issue rate
       counts request beats on ``fab_req`` only.
     - test=workload
   * - S4
     - After a core reset alone, a read's response still in the fabric returns
       with a tag that a new read has reused, and its data retires as the new
       read's result.
     - high
     - After each core reset the top runs the ``fab_sync`` handshake, issues
       nothing and discards every response and confirmation until the fabric
       acknowledges, which it does only after its homes have dropped this
       proxy's traffic.
     - test=resets
   * - S5
     - After a core reset alone the die keeps its credits and continues in the
       middle of a transaction, and since it sends a start marker only after
       training, the port waits for a marker that never comes.
     - high
     - Each reset is followed by a credit initialization flit. The die drops
       its credits, takes the new counts and marks its next flit, and the port
       discards every word up to the marker.
     - test=resets
   * - S6
     - A die writes data to A and then reads B to flush it. The hazard filter
       does not hold the read, B's home performs it before the write's
       acknowledgement reaches A's home, and the flush completes with the
       write not yet visible.
     - high
     - A read is held at issue until every older P/C entry of its stream is
       confirmed. The hazard filter still holds a read whose bucket matches an
       unconfirmed posted write in the other stream of its port.
     - test=order

Review of the revised plan
--------------------------

The third review took the plan after the first two, with the fabric channels
``fab_ack``, ``fab_done`` and ``fab_sync`` and the split ingress queues.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 33 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - 600 ps of ``core_clk`` insertion at the launching register appears to
       break the 500 ps and 625 ps budgets of the transmit and fabric ports and
       their 0 ps input hold.
     - high
     - No change to the budgets, which count from the mean clock arrival at
       the registers, so the insertion cancels. What remains is that the
       partition's ``tx`` budget at its own pin, with the top's buffer and wire,
       must fit the top's ``tx`` budget. Open until measured.
     - Top timing after the clock tree, and the flat timing check
   * - V2
     - ``rx_a`` is reset while group b holds the first word of an entry, and
       the die's marked word after the initialization flit lands as the second
       word of b's entry, so a marker error leaves the port dead.
     - high
     - A word with the start bit always begins a new entry, and a first word
       held at that moment is dropped.
     - test=resets
   * - V3
     - A core reset of a few nanoseconds is missed by the APB domain, and a
       short receive reset by the core.
     - high
     - Minimum widths are specified: 40 ns for ``core_rst_n`` and
       ``apb_rst_n`` with their clocks running, and 8 receive clock cycles for
       a receive reset. The testbench keeps them.
     - test=resets, test=apb
   * - V4
     - Stream 0 writes lines M then L and stream 1 writes L then M. A home
       that answers the second write of each line and holds the first until
       that one is confirmed leaves each stream waiting on the other for good.
     - high
     - A home answers every request without waiting for the acknowledgement or
       confirmation of any other request.
     - Every bench run, since the testbench's fabric model answers each
       request after its own delay
   * - V5
     - A receive reset's initialization flit is followed by a marked flit F1,
       then a core reset. F1 arrives after the release and is taken as the
       marker, so the die's flits on the next initialization flit's 8 and 8
       credits overfill an ingress queue by one.
     - medium
     - Every flit carries a two-bit link session, which the port advances at
       each reset and a core reset alone does not clear. After a reset the
       port discards flits of another session and takes only a marked header
       flit of its own as the marker (interface document, Link session). This
       is the one RTL change after the freeze.
     - test=session, and the link session model with its runs no_session,
       session_reset_by_core, advance_on_load and offered_init_uncounted
   * - V6
     - With eight ports sharing ``fab_req`` each port's P/C queue never
       empties, so its NP head is never offered, and a read is also held by
       P/C entries of its stream younger than itself.
     - medium
     - The partition offers the older of its two queue heads, skipping a read
       only while ``ing_np_hold`` is set for its stream. The top holds a read
       only for older P/C entries of its stream and raises ``ing_np_hold`` for
       every condition that blocks a read.
     - test=workload, test=order, test=stall
   * - V7
     - The 750 ps ``ing`` and ``ret`` budgets at a partition pin appear not to
       allow for the partition's own clock insertion.
     - medium
     - Not a fault. The budgets count from the mean clock arrival at the
       registers, so the insertion cancels.
     - Partition and top timing, and the flat timing check
   * - V8
     - The held read index and kind of a core-side APB read cross from
       ``apb_clk`` to ``core_clk`` with no bound in the exception register.
     - medium
     - ``request_read`` and ``request_index`` are held with ``config_hold``
       while a request is open and bound with it at one core period.
     - The sign-off checks 'crossings' and 'exceptions' on the top, and
       test=apb
   * - V9
     - The banks stand in a row, each facing the back of the next, so six of
       eight cannot bring out their 267 M4 signal pins along the 84 um side.
     - medium
     - Macros stand in back-to-back pairs with logic columns between, so that
       every pin edge faces logic or a channel.
     - The floorplan target check in CI (macro orientation) and global-route
       congestion over the band
   * - V10
     - The point at which a transaction received before a receive reset is
       kept or dropped lay inside the partition, and the initialization counts
       could be formed while a transaction was still on its way to a queue.
     - medium
     - The keep and drop boundary is specified at the pins, and the
       initialization flit is formed only once the receive path is empty.
     - test=resets
   * - V11
     - A write to ``PORT_ENABLE`` during a core reset opens a copy that never
       completes, a second write then stalls, and it is not stated whether a
       core-side access waits for the copy or ends with ``apb_pslverr``.
     - medium
     - No copy is opened while the core is seen in reset, an open copy is
       abandoned at a core reset and sent again after it, and a core-side
       access during a core reset ends at once with ``apb_pslverr``.
     - test=apb
   * - V12
     - A core reset cuts a result after its first flit, and the die holds a
       partial result.
     - low
     - The credit initialization flit after the reset cancels any partial
       result at the die.
     - test=resets
   * - V13
     - The placed total cannot reach 209,000 cells at any legal entry count,
       and the plan mixed its estimates with the planned sizes of the size
       check.
     - low
     - ``ENTRIES_PER_PORT`` is 48, the value nearest 209,000, and the
       specification gives the first synthesis counts against the estimates.
     - The sign-off check 'size' on both levels
   * - V14
     - The elastic-buffer budget leaves out the two 600 ps Gray delays, and the
       credit budget assumes one read per two cycles from a port alone.
     - low
     - Recomputed. The buffer keeps 0.9 entries of margin instead of 1.5, and
       a port alone reads at 0.33 per cycle, so the die has 13 cycles to turn
       a credit into a read.
     - test=ppm, the Gray-bus report, and test=workload
   * - V15
     - It was not stated when a P/C entry counts as retired in
       ``retire_rate``, what a read returns after a completion to its line in
       the other stream, or that a clock gate must open in shift mode.
     - low
     - A P/C entry counts at its acknowledgement transfer and a 64-byte read
       twice. The read's order against the completion is free. ``scan_en``
       drives the test enable of every clock gate.
     - test=drain, test=order, and the scan shift simulation

Review of the core_clk budget
-----------------------------

After the first full pass the plan split the core_clk budget between the
levels (specification, Clock tree). The fourth review recomputed that split
across the partition boundary at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 33 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - ``p3_tx_ready`` met setup at SS by 6.0 ps only because the partition's
       transmit registers were clocked 31 ps after the constraints' reference.
       With the partition tree balanced as planned they clock 20 to 46 ps
       before it, and the path fails by 37 to 63 ps with the 5% derate, while
       the top owns only a port buffer and about 10 um of wire.
     - high
     - The partition's transmit pins take 585 ps of input and output delay,
       derived from the top's 500 ps (specification, Transmit budgets), and
       its tree stage brings every gate's registers to within half a buffer
       of the mean of all core registers, so the transmit registers are not
       ahead of the rest.
     - Flat timing of ``pN_tx_ready`` at SS and FF (checks/flat_timing.py),
       and the partition's own sign-off run with the derived budgets
   * - C2
     - Partition pins at 378 ps and partition registers 172 to 200 ps behind
       them, with a top register 40 ps above the partitions' mean, give 606 ps
       of insertion.
     - medium
     - The top's registers are bounded by the partitions' latest register
       rather than by their mean.
     - checks/clock_tree.py flat at SS and FF
   * - C3
     - The 30 ps skew line for the partition was missed by every recorded
       tree (60.6 ps at SS in the signed-off partition), since its 238
       transmit registers sat 35 ps early, and the flat budget does not need
       it.
     - medium
     - The partition keeps at most 60 ps with its transmit registers not ahead
       of the rest, and the top's registers stay inside the partitions'
       register range, which gives at most 80 ps flat.
     - checks/clock_tree.py on each level and flat
   * - C4
     - With 637 top port registers at the mean plus 30 ps and one retire
       window register at the mean minus 40 ps, that register lies 69.9 ps
       from the port registers' own mean, over the 62.5 ps that sign-off's
       port skew allows (the second pass read 62.6 ps).
     - low
     - The top's port registers stay within 55 ps of their own mean.
     - Sign-off's check 'clocks' on the top
   * - C5
     - A trunk 9% slow at 380 ps moves the partitions' registers 34 ps against
       top registers that branch near the root, which uses up the top's band.
     - low
     - The top's leaves are balanced on the trunk's delays from the global
       routes rather than on the tree stage's estimate.
     - The top's global-route and extracted clock figures

Review of the link session field
--------------------------------

The session field that closes V5 changes the flit format, so it was reviewed on
its own against the requirements and the changed interface and specification.
Each failing case below was first worked through on the documents and then
replayed on the partition's RTL in a scratch testbench. The attacks that held
include V5's own sequence, a core or receive reset alone in mid-traffic, resets
of the two groups at different times, an initialization flit waiting or
offered at a reset, the first cycle after each release, the credit counts,
power-on and shift mode.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 33 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The die holds ``tx_ready`` low through four core resets. Each reset's
       initialization flit is loaded but never taken, the session still
       advances each time and returns to its old value, and the die's old
       marked flit is taken as the marker, so the queue overflows.
     - high
     - A reset advances the session only when an initialization flit of the
       present session was transferred at the pins, or, at a receive reset,
       is still offered. A flag that a core reset alone keeps records the
       transfer.
     - test=session, and the link session model's runs advance_on_load and
       offered_init_uncounted
   * - S2
     - A core reset with a short receive reset inside it clears the session
       to 0 while the die's session-0 flits are still on the link.
     - medium
     - A receive reset is a retrain of the port's link, in which the die's
       link layer drops every flit not yet delivered and sends nothing until
       it has an initialization flit. The interface now states this as a
       die-side rule, so no old flit follows a receive reset.
     - Die-side rule, and the link session model, whose receive reset
       empties both channels
   * - S3
     - An old marked flit is split by the core reset's release, since the
       groups run up to four words apart and release at their own instants.
       The die's first marked flit of the new session pairs with the old
       half, and the port ends in a CRC error.
     - medium
     - Every receive header carries a copy of the session in bits
       ``[17:16]``, so both entries of a marked header flit carry it. The
       marker search drops any entry of another session on either group, and
       the copy is cleared before the header enters the ingress queue.
     - test=session, and the link session model's run search_without_session
   * - S4
     - Nothing bounded the resets within one round trip of the link, and the
       two-bit field wraps after four advances.
     - low
     - At most two reset episodes may advance the session within one round
       trip. With core resets of 40 ns and more, a round trip of at most
       100 ns keeps the rule (interface document, Die-side rules).
     - Integration rule, and the link session model's flight bound
   * - S5
     - During a receive reset the transmit path sends no new result or
       control flit until the initialization flit has gone, while the
       documents said that results and credits continue.
     - low
     - The documents now describe what the design does.
     - test=resets

Review of the shift clocking
----------------------------

Each partition's ``scan_clk`` pin was moved onto the tap of its ``core_clk``
pin, with a window of 0 to 50 ps between the pins in the partition's shift
constraints, so that its crossings between the receive domains and the core are
timed in shift. The review worked the change through both modes, the layout
flow and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 33 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - The window was a source latency on the ``scan_clk`` port, which
       sign-off refuses: an early sign-off of the partition's placement
       failed its sdc check (22 of 23 items) in shift.
     - high
     - Each pin has its own clock in shift, ``scan_clk`` on ``core_clk`` and
       ``scan_clk_rx`` on ``scan_clk``, and the window is the source latency
       of ``scan_clk_rx``.
     - Sign-off's sdc check on the partition
   * - K2
     - Both clock ports are driven through their own BUFx4 cell in the
       constraints, which makes the heavily loaded ``core_clk`` port about
       12 ps later than ``scan_clk`` at FF, while the top drives both from
       one net. A weak delay buffer in front of a pair also raised the
       offset to 34 to 38 ps at global routing in a probe, leaving 3 to 5 ps
       of the window.
     - medium
     - The documents state the window as about 38 ps of offset at the pins,
       and the balance drives a pair with a stronger buffer (K3).
     - Clock tree and global routing stage reports of each offset; flat
       shift timing
   * - K3
     - The branch to the ``scan_clk`` pin adds some 20 fF to each tap net.
       With a plain delay buffer in front of the pair, a probe read 87 ps of
       added delay and a 218 ps edge at the ``core_clk`` pin at SS.
     - medium
     - The delay buffer next to the two pins is a BUFx4f cell.
     - Global routing stage of the top
   * - K4
     - The ECO's second round buffers a register clock pin over 70 ps of
       slew and could have split the pair by buffering the ``core_clk`` pin
       alone.
     - low
     - That buffer takes the partition's ``scan_clk`` pin along.
     - ECO stage of the top
   * - K5
     - The clocks table still called the partition's ``scan_clk`` pin a shift
       clock only, and the integration notes gave no rule for it.
     - low
     - The specification and the integration notes state what the pin carries
       and the window that it must keep.
     - Documents
