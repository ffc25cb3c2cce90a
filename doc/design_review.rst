Lubina-ROB design review
========================

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding below comes with the case that fails, and the plan was
changed for each except where the reason for no change is given. Findings R1
to R15 come from the first review. S1 to S6 come from a second review of the
fabric protocol, the retirement order and the resets. The specification and
the interface document describe the design after both.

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
     - A run of 64-byte reads from all ports counting cycles with
       ``fab_rsp_ready`` low, and test=workload
   * - R2
     - With R0 at the head and R1 answered first, advancing the head on R1
       drops R0, waiting for the head stops on a retired R1, and freeing a
       slot at retirement lets a reused slot look done.
     - high
     - Each window position has its own state, the head moves past the leading
       run of confirmed positions, and slots are freed as the head passes
       them. Reads no longer enter the windows (S2).
     - A stream of eight P/C entries confirmed in reverse order, each
       acknowledged once and every slot free at the end, and the retirement
       pipeline model
   * - R3
     - A posted write to A and then a read of A in one stream reach unordered
       homes, the read is performed first and stale data retires in order.
       Data and flag written to two homes can become visible flag first.
     - high
     - A posted write or completion takes effect only when its acknowledgement
       reaches the home, and acknowledgements follow stream order (S1). Reads
       wait at issue for their stream's P/C entries (S6) and for the port's
       hazard filter.
     - The message model with one stream, two homes and a consumer, and a run
       whose fabric answers reads ahead of older writes
   * - R4
     - Two response beats and three transmit flits on a single-beat budget of
       12 cycles give 15, over the limit of 14.
     - medium
     - Latency counts from the first response beat to the last transmit flit,
       done is set on the edge that writes the last beat, and pack and CRC are
       one stage. The first budget is 13 cycles.
     - test=latency
   * - R5
     - Port 3's die holds ``tx_ready`` low, port 3's entries fill, and the
       round-robin grants port 3, whose issue then waits and stops the fabric
       for all ports.
     - medium
     - A port is eligible only with a free slot after the grants in flight
       (more than eight for a read) and an offer that its issue rules allow.
     - Port 3's ``tx_ready`` held low for 10,000 cycles under full traffic
       while the other seven keep their rate
   * - R6
     - A flit holding a read and the first part of a write fails its CRC and is
       dropped. The read does not complete, the remainder is parsed as a header
       and the credits do not return.
     - high
     - Link retry belongs to the PHY adapter. A CRC, marker, overflow or
       malformed error stops the port's link until a receive-group reset, the
       cause is reported over APB, entries keep retiring and a credit
       initialization flit follows the reset.
     - Bad-CRC and start-marker injection in mid-traffic, checking that
       nothing after the error is accepted and that traffic resumes after the
       retrain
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
     - Core, ``rx_a`` and ``rx_b`` resets alone in mid-traffic, each with a
       transfer in the first cycle after release
   * - R8
     - One upset on ``rx_a_start`` stops both pops for good, the buffers
       overflow and the port hangs. Group resets released one cycle apart leave
       the groups one entry apart.
     - high
     - After any reset each group discards words up to its first start marker.
       A later mismatch or an overflow puts the port into its receive error
       state.
     - A run that flips one start bit, a run that releases the ``rx_b`` reset
       one cycle after ``rx_a``, and test=ppm
   * - R9
     - ``set_clock_groups -asynchronous`` cuts every ``set_max_delay`` on the
       crossings, leaving the 32 Gray buses and the APB handshake without a
       timed path.
     - medium
     - Groups are declared with ``-allow_paths``, and every crossing gets
       ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` in
       the func SDC.
     - ``signoff run --early`` on each level in CI, the constrained check of
       the first full run, and the Gray-bus report
   * - R10
     - After a core reset the core copy holds defaults while APB reads back the
       written value. An APB reset mid-handshake changes the held data, and a
       status read during a core reset never gets ``apb_pready``.
     - medium
     - Configuration lives in the APB domain and is copied again after either
       domain leaves reset, with its data held while a copy is open. A core-side
       access during a core reset ends at once with ``apb_pslverr``.
     - An APB write, a core reset alone and a readback with traffic checked
       against the enable mask, an APB reset alone mid-handshake, and a status
       read while ``core_rst_n`` is held
   * - R11
     - 600 ps of insertion on a launching register appears to break the 500 ps
       and 625 ps port budgets.
     - low
     - No change to the budgets, which count from the mean clock arrival at the
       registers, where the insertion cancels. The 5% derate on a long clock path
       remains and calls for hold padding on the 0 ps hold inputs. The fabric
       I/O registers sit at the pins.
     - Top timing after the clock tree at both corners, and the port budgets in
       the sign-off SDC check
   * - R12
     - 48 mW from about 13,500 um2 is 3.6 W/mm2 and reads about 2.9% of drop
       at the top, over a 1.5% top share.
     - medium
     - The limit is split into 0.5% for a partition and 2.0% for the top, with
       a denser mesh and bump pitch over the macros and M5 straps onto their M4
       supply pins.
     - The sign-off IR check at both levels with bump sources
   * - R13
     - 48 entries give three pairs while the map indexes four, 96 entries need
       512 rows of 256-row macros, and 56 gives an odd bank count.
     - medium
     - Slices of 128 entries, slice ``(slot + port) mod P``, rows
       ``{port, slot div P, beat}``, and the parameter limited to 48, 64, 80
       or 96. It changes only the top.
     - Synthesis at the chosen value and at one other, with address-width
       assertions in the memory wrappers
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
   * - S1
     - Data and flag are written in one stream to two homes. The flag's
       acknowledgement follows the data's at once, the flag's home performs
       first, and a consumer reads the flag and then stale data.
     - high
     - Each home confirms every acknowledgement on ``fab_done``. A posted write
       stays a blocking predecessor, and keeps its slot and hazard bucket,
       until its confirmation arrives. Acknowledgements of different streams
       overlap.
     - The message model with data and flag at two homes, and a run whose
       fabric delays and reorders confirmations
   * - S2
     - A read heads its stream's window while its die holds ``tx_ready`` low,
       and the posted writes and completions behind it, which PCIe lets pass,
       wait with it. One ingress queue blocks them the same way at the link.
     - high
     - Reads leave the windows and retire when done and their port has return
       credit, in any order. P/C and NP have their own ingress queues and link
       credits, and eight slots per port are kept for P/C.
     - One port's ``tx_ready`` held low with reads outstanding while its posted
       writes and completions are still acknowledged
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
     - A core reset alone with responses and confirmations held in the fabric
       model, then a request in the first cycle after the handshake
   * - S5
     - After a core reset alone the die keeps its credits and continues in the
       middle of a transaction, and since it sends a start marker only after
       training, the port waits for a marker that never comes.
     - high
     - Each reset is followed by a credit initialization flit. The die drops
       its credits, takes the new counts and marks its next flit, and the port
       discards every word up to the marker.
     - A core reset alone in mid-traffic with the die still sending, checking
       that the first transaction after the marker is accepted and none before
       it
   * - S6
     - A die writes data to A and then reads B to flush it. The hazard filter
       does not hold the read, B's home performs it before the write's
       acknowledgement reaches A's home, and the flush completes with the
       write not yet visible.
     - high
     - A read is held at issue while its stream has any unconfirmed P/C entry.
       The hazard filter still holds a read whose bucket matches an unconfirmed
       posted write in the other stream of its port.
     - A run in which the die writes and then reads another line while the
       fabric delays the write's confirmation, checking that the read issues
       only after it
