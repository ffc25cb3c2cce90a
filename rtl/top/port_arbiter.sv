module port_arbiter #(
  parameter  int ENTRIES_PER_PORT = 48,
  parameter  int CREDIT_W = 3,
  localparam int SLOT_W = $clog2(ENTRIES_PER_PORT),
  localparam int SLICES = ENTRIES_PER_PORT / 16,
  localparam int SLICE_W = $clog2(SLICES)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // partition offers
  input  logic [7:0]                  ing_valid,
  input  logic [7:0][63:0]            ing_hdr,
  input  logic [7:0][255:0]           ing_data,
  input  logic [7:0]                  ing_last,
  output logic [7:0]                  ing_ready,

  // admission
  input  logic                        synced,
  input  logic [7:0]                  port_enable,
  input  logic [7:0]                  slot_valid,
  input  logic [7:0][SLOT_W-1:0]      next_slot,
  input  logic [7:0]                  read_ok,
  input  logic [7:0]                  hazard_full,
  output logic [7:0]                  read_seen,
  output logic [7:0]                  view_stream,
  output logic [7:0][3:0]             view_bucket,
  output logic [7:0]                  read_taken,
  output logic [7:0]                  first_taken,
  output logic [7:0][SLOT_W-1:0]      taken_slot,
  output logic [7:0]                  pc_taken,
  output logic [7:0]                  posted_taken,
  output logic [7:0]                  taken_stream,
  output logic [7:0][3:0]             taken_bucket,
  input  logic [CREDIT_W-1:0]         credits,
  output logic                        credit_take,
  output logic                        credit_refund,
  output logic [7:0]                  slot_claim,
  output logic [7:0]                  slot_take,

  // merged beat
  output logic                        beat_valid,
  output logic [2:0]                  beat_port,
  output logic [SLOT_W-1:0]           beat_slot,
  output logic [SLICE_W-1:0]          beat_slice,
  output logic [6:0]                  beat_row,
  output logic                        beat_first,
  output logic [63:0]                 beat_hdr,
  output logic [255:0]                beat_data,
  output logic                        beat_last
);

  // offer views, sampled every cycle
  logic [7:0]      view_valid;
  logic [7:0][1:0] view_type;
  logic [7:0]      view_two_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_valid <= '0;
    end else begin
      view_valid <= ing_valid;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : views
    always_ff @(posedge clk) begin
      view_type[p] <= ing_hdr[p][1:0];
      view_stream[p] <= ing_hdr[p][2];
      view_two_beats[p] <= ing_hdr[p][3];
      view_bucket[p] <= ing_hdr[p][21:18] ^ ing_hdr[p][25:22];
    end
  end

  // grant state
  logic [7:0]             granted;
  logic [7:0]             ready_previous;
  logic [7:0]             extend;
  logic [7:0]             middle;
  logic [7:0][SLOT_W-1:0] transaction_slot;
  logic [7:0][SLICE_W-1:0] transaction_slice;
  logic [7:0][6:0]        transaction_row;
  logic [2:0]             round_robin;
  logic [7:0]             transfer;
  logic [7:0]             granted_read;

  assign transfer = ing_ready & ing_valid;

  // checks wait for two edges in reset, because a random start can show rst_n high
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_edges = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= {reset_edges[0], 1'b1};
    end
  end

  // Issue enable and port enables are registered here, so that the configuration registers
  // beside the APB block never reach the grant logic. A change takes effect one cycle later.
  logic [7:0] admit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit <= '0;
    end else begin
      admit <= port_enable & {8{synced}};
    end
  end

  // admission rules
  logic [7:0] pair_busy;
  logic [7:0] fresh;
  logic [7:0] type_ok;
  logic [7:0] candidate;
  logic [7:0] eligible;
  logic [7:0] owed;
  logic       any_ready;
  logic       any_extend;
  logic       any_owed;

  for (genvar p = 0; p < 8; p++) begin : rules
    logic is_read;

    assign pair_busy[p] = granted[p & 6] | granted[p | 1];
    assign fresh[p] = ~granted[p] & ~ready_previous[p];
    assign is_read = view_type[p] == lubina_pkg::TYPE_READ;

    // read rules and holds are kept by the hazard filter
    always_comb begin
      case (view_type[p])
        lubina_pkg::TYPE_READ: type_ok[p] = read_ok[p];
        lubina_pkg::TYPE_POSTED: type_ok[p] = ~hazard_full[p];
        lubina_pkg::TYPE_COMPLETION: type_ok[p] = 1'b1;
        default: type_ok[p] = 1'b0;
      endcase
    end

    assign candidate[p] = view_valid[p] & fresh[p] & ~middle[p] & admit[p] & slot_valid[p] & type_ok[p];
    assign eligible[p] = candidate[p] & ~pair_busy[p];
    assign owed[p] = middle[p] & ~granted[p];
    assign read_seen[p] = view_valid[p] & fresh[p] & ~middle[p] & is_read;
    assign read_taken[p] = ing_ready[p] & granted_read[p];

    // the hazard filter's read_ok leaves out read_seen, which eligible already holds
    read_grant_seen : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !(eligible[p] && is_read) || read_seen[p]);
  end

  assign any_ready = |granted;
  assign any_extend = |extend;
  assign any_owed = |owed;

  // grant selection
  // a second beat that finds no request credit is left owed. New grants stop, and each
  // owed beat is granted after an empty cycle, so that the held first beat and the second
  // beat reach the request queue back to back.
  logic [7:0] new_grant;
  logic [7:0] owed_grant;
  logic [7:0] ready_next;
  logic [2:0] new_port;
  logic       new_found;
  logic [2:0] owed_port;
  logic       owed_found;

  // round robin in the order 0 2 4 6 1 3 5 7. A grant keeps the other port of its pair
  // out for a cycle, and in port order that port would always be the next one due.
  logic [7:0] visit_request;
  logic [7:0] visit_candidate;
  logic [2:0] visit_index;
  logic [2:0] turn_index;
  logic       turn_held;
  logic [2:0] resume_index;
  logic       resuming;
  logic [2:0] round_robin_next;
  logic       pointer_moves;

  for (genvar i = 0; i < 8; i++) begin : visits
    assign visit_request[i] = eligible[(i % 4) * 2 + i / 4];
    assign visit_candidate[i] = candidate[(i % 4) * 2 + i / 4];
  end

  round_robin #(
    .WIDTH (8)
  ) u_round_robin (
    .request (visit_request),
    .first   (round_robin),
    .found   (new_found),
    .index   (visit_index)
  );

  // The pair rule hides a port in the cycle after its partner's grant. A second search
  // without that rule finds such a port ahead of the grant, and the pointer stops on it
  // rather than passing it, or a fixed set of busy ports can skip it every round. Once it
  // is granted, the pointer resumes behind the grant that passed it.
  // verilator lint_off PINCONNECTEMPTY
  round_robin #(
    .WIDTH (8)
  ) u_pair_turn (
    .request (visit_candidate),
    .first   (round_robin),
    .found   (),
    .index   (turn_index)
  );
  // verilator lint_on PINCONNECTEMPTY

  assign turn_held = turn_index != visit_index;

  always_comb begin
    if (turn_held) begin
      round_robin_next = turn_index;
    end else if (resuming && visit_index == round_robin) begin
      round_robin_next = resume_index;
    end else begin
      round_robin_next = 3'(visit_index + 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_moves && turn_held) begin
      resume_index <= 3'(visit_index + 3'd1);
    end
  end

  assign new_port = {visit_index[1:0], visit_index[2]};

  // the pointer stops on a port ahead of the grant that only the pair rule holds back
  for (genvar i = 0; i < 8; i++) begin : turn_checks
    pair_turn_kept : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !(pointer_moves && visit_candidate[i] && !visit_request[i] && 3'(i - round_robin) < 3'(visit_index - round_robin)) || round_robin_next == 3'(i));
  end

  always_comb begin
    owed_found = 1'b0;
    owed_port = '0;
    for (int i = 7; i >= 0; i--) begin
      if (owed[i]) begin
        owed_found = 1'b1;
        owed_port = 3'(i);
      end
    end
  end

  // Every beat takes a request queue credit when it is granted. The count in the fabric
  // registers is charged one cycle later, from the registered grant, so that the grant logic
  // here does not reach the fabric field. The grant now on ing_ready is still in the count.
  logic any_granted;
  logic has_credit;

  assign any_granted = |granted;
  assign has_credit = credits > CREDIT_W'(any_granted);

  always_comb begin
    new_grant = '0;
    owed_grant = '0;
    if (!any_extend && has_credit) begin
      if (any_owed) begin
        if (owed_found && !any_ready) begin
          owed_grant[owed_port] = 1'b1;
        end
      end else if (new_found) begin
        new_grant[new_port] = 1'b1;
      end
    end
  end

  assign ready_next = new_grant | owed_grant | (extend & {8{has_credit}});

  // the free list starts its refill from the grant of a first beat, a cycle before the transfer
  assign slot_claim = granted & ~middle;
  assign pointer_moves = new_found & ~any_extend & ~any_owed & has_credit;
  assign credit_take = any_granted;

  // The grant logic reads its own copy of the readies. ing_ready drives the partition pins,
  // the pair stages and the hazard filter along the strip and is placed towards them, so it
  // stays off the one-cycle grant loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_ready <= '0;
      ready_previous <= '0;
      extend <= '0;
      middle <= '0;
      round_robin <= '0;
      resuming <= 1'b0;
      granted_read <= '0;
      slot_take <= '0;
      credit_refund <= 1'b0;
    end else begin
      ing_ready <= ready_next;
      ready_previous <= granted;
      extend <= new_grant & view_two_beats;
      for (int p = 0; p < 8; p++) begin
        if (granted[p] && ing_valid[p]) begin
          middle[p] <= ~ing_last[p];
        end
      end
      if (pointer_moves) begin
        round_robin <= round_robin_next;
        resuming <= turn_held;
      end
      // the view of a port under grant still shows the granted header, so its type
      // needs no copy of the grant
      for (int p = 0; p < 8; p++) begin
        granted_read[p] <= view_type[p] == lubina_pkg::TYPE_READ;
      end
      slot_take <= transfer & ~middle;
      credit_refund <= |(granted & ~ing_valid);
    end
  end

  // allocation and ordering events per port, taken from the transfer itself
  logic [7:0] header_read;
  logic [7:0] header_posted;

  for (genvar p = 0; p < 8; p++) begin : header_types
    assign header_read[p] = ing_hdr[p][1:0] == lubina_pkg::TYPE_READ;
    assign header_posted[p] = ing_hdr[p][1:0] == lubina_pkg::TYPE_POSTED;
  end

  // The tracker and the hazard filter see each port's own register rather than the merged
  // beat, so that the merge tree along the strip does not reach them. The event lands one
  // edge after the transfer, as the merged beat does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_taken <= '0;
      pc_taken <= '0;
      posted_taken <= '0;
    end else begin
      first_taken <= transfer & ~middle;
      pc_taken <= transfer & ~middle & ~header_read;
      posted_taken <= transfer & ~middle & header_posted;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : taken
    always_ff @(posedge clk) begin
      taken_stream[p] <= ing_hdr[p][2];
      taken_bucket[p] <= ing_hdr[p][21:18] ^ ing_hdr[p][25:22];
    end
  end

  // The slot is copied while the first beat is on offer, from the port's own ready, so
  // that the grant does not fan out to these registers. The next slot holds until the
  // transfer is counted. Its slice and row are found here too, ahead of the merge.
  // A beat's slot, slice and row travel with it through the pair's stage.
  logic [7:0][SLOT_W-1:0]  offer_slot;
  logic [7:0][SLICE_W-1:0] offer_slice;
  logic [7:0][6:0]         offer_row;

  for (genvar p = 0; p < 8; p++) begin : slots
    logic [SLICE_W-1:0] slice;
    logic [6:0]         row;

    entry_map #(
      .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
    ) u_map (
      .port  (3'(p)),
      .slot  (next_slot[p]),
      .slice (slice),
      .row   (row)
    );

    // The row's top three bits are the port number, a constant here, so only the
    // slot's quotient in bits 3:0 is registered.
    logic [3:0] row_low;

    always_ff @(posedge clk) begin
      if (ing_ready[p] && !middle[p]) begin
        transaction_slot[p] <= next_slot[p];
        transaction_slice[p] <= slice;
        row_low <= row[3:0];
      end
    end

    assign transaction_row[p] = {3'(p), row_low};
    assign offer_slot[p] = middle[p] ? transaction_slot[p] : next_slot[p];
    assign offer_slice[p] = middle[p] ? transaction_slice[p] : slice;
    assign offer_row[p] = middle[p] ? transaction_row[p] : row;
  end

  // first register stage, one per pair of ports
  // a first beat is held here while its second beat is owed, and leaves in the cycle in
  // which the second beat is taken
  logic [3:0]             stage_valid;
  logic [3:0]             stage_second;
  logic [3:0]             stage_first;
  logic [3:0][63:0]       stage_hdr;
  logic [3:0][255:0]      stage_data;
  logic [3:0]             stage_last;
  logic [3:0][SLOT_W-1:0] stage_slot;
  logic [3:0][SLICE_W-1:0] stage_slice;
  logic [3:0][6:0]        stage_row;
  logic [3:0]             stage_out;
  logic [3:0][4:0]        group_out;

  for (genvar k = 0; k < 4; k++) begin : pairs
    logic capture;
    logic from_odd;
    logic from_even;
    logic release_first;
    logic stage_clock;
    logic second;
    logic first;
    logic [63:0] hdr;
    logic [255:0] data;
    logic last;
    logic [SLOT_W-1:0] slot;
    logic [SLICE_W-1:0] slice;
    logic [3:0] row_low;

    assign capture = transfer[2 * k] | transfer[2 * k + 1];

    // Copies of the pair's two readies steer the stage's 321 bits and its release, so the
    // readies that go to the partitions drive neither the select tree nor the merge.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        from_even <= 1'b0;
        from_odd <= 1'b0;
      end else begin
        from_even <= ready_next[2 * k];
        from_odd <= ready_next[2 * k + 1];
      end
    end

    ready_copies : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) {from_odd, from_even} == ing_ready[2 * k +: 2]);
    assign release_first = ~stage_last[k] & (stage_second[k] ? from_odd : from_even);
    assign stage_out[k] = stage_valid[k] & (stage_last[k] | release_first);

    // The merge takes its own copies of the pair's readies, one per 64-bit group of the stage
    // (four of data, one of header), so that no register drives all 320 bits. While the stage
    // holds a first beat, no grant goes to the other port of the pair, so the OR of the two
    // readies releases it and the stage's port select stays off the merge.
    logic [4:0] merge_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        merge_ready <= '0;
      end else begin
        merge_ready <= {5{ready_next[2 * k] | ready_next[2 * k + 1]}};
      end
    end

    for (genvar g = 0; g < 5; g++) begin : groups
      assign group_out[k][g] = stage_valid[k] & (stage_last[k] | merge_ready[g]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[k] <= 1'b0;
      end else begin
        stage_valid[k] <= capture | (stage_valid[k] & ~stage_out[k]);
      end
    end

    clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (capture),
      .scan_en   (scan_en),
      .clk_gated (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      second <= from_odd;
      first <= ~middle[{2'(k), from_odd}];
      hdr <= from_odd ? ing_hdr[2 * k + 1] : ing_hdr[2 * k];
      data <= from_odd ? ing_data[2 * k + 1] : ing_data[2 * k];
      last <= from_odd ? ing_last[2 * k + 1] : ing_last[2 * k];
      slot <= from_odd ? offer_slot[2 * k + 1] : offer_slot[2 * k];
      slice <= from_odd ? offer_slice[2 * k + 1] : offer_slice[2 * k];
      row_low <= from_odd ? offer_row[2 * k + 1][3:0] : offer_row[2 * k][3:0];
    end

    assign stage_second[k] = second;
    assign stage_first[k] = first;
    assign stage_hdr[k] = hdr;
    assign stage_data[k] = data;
    assign stage_last[k] = last;
    assign stage_slot[k] = slot;
    assign stage_slice[k] = slice;
    // the row's port number is the pair's and the stage's second flag
    assign stage_row[k] = {2'(k), second, row_low};
  end

  // merge along the strip: pairs 0 and 1 west, 2 and 3 east
  logic [63:0]  west_hdr;
  logic [255:0] west_data;
  logic [63:0]  east_hdr;
  logic [255:0] east_data;
  logic [1:0]   out_pair;

  assign west_hdr = ({64{group_out[0][4]}} & stage_hdr[0]) | ({64{group_out[1][4]}} & stage_hdr[1]);
  assign east_hdr = ({64{group_out[2][4]}} & stage_hdr[2]) | ({64{group_out[3][4]}} & stage_hdr[3]);

  for (genvar g = 0; g < 4; g++) begin : data_groups
    assign west_data[64 * g +: 64] = ({64{group_out[0][g]}} & stage_data[0][64 * g +: 64]) | ({64{group_out[1][g]}} & stage_data[1][64 * g +: 64]);
    assign east_data[64 * g +: 64] = ({64{group_out[2][g]}} & stage_data[2][64 * g +: 64]) | ({64{group_out[3][g]}} & stage_data[3][64 * g +: 64]);
  end

  assign out_pair[1] = stage_out[2] | stage_out[3];
  assign out_pair[0] = stage_out[1] | stage_out[3];

  assign beat_valid = |stage_out;
  assign beat_hdr = west_hdr | east_hdr;
  assign beat_data = west_data | east_data;
  assign beat_port = {out_pair, stage_second[out_pair]};
  assign beat_first = stage_first[out_pair];
  assign beat_last = stage_last[out_pair];
  assign taken_slot = transaction_slot;

  logic [3:0] control_out;

  for (genvar k = 0; k < 4; k++) begin : control_groups
    assign control_out[k] = group_out[k][4];
  end

  always_comb begin
    beat_slot = '0;
    beat_slice = '0;
    beat_row = '0;
    for (int k = 0; k < 4; k++) begin
      if (control_out[k]) begin
        beat_slot = beat_slot | stage_slot[k];
        beat_slice = beat_slice | stage_slice[k];
        beat_row = beat_row | stage_row[k];
      end
    end
  end

  beat_slot_exact : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !beat_valid || (beat_slot == transaction_slot[beat_port] && beat_slice == transaction_slice[beat_port] && beat_row == transaction_row[beat_port]));

  // checks
  grant_counted : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) credits >= CREDIT_W'(any_granted));
  for (genvar k = 0; k < 4; k++) begin : merge_checks
    merge_copies : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) group_out[k] == {5{stage_out[k]}});
  end

  one_beat_per_cycle : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((stage_out & (stage_out - 1'b1)) == '0));
  granted_copy : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) granted == ing_ready);
  one_ready_per_cycle : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((ing_ready & (ing_ready - 1'b1)) == '0));
  granted_slot_present : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((new_grant & ~slot_valid) == '0));
  second_beat_offered : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((ing_ready & middle & ~ing_valid) == '0));

  // the hold rule keeps a granted read on offer
  for (genvar p = 0; p < 8; p++) begin : read_checks
    read_still_offered : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !read_taken[p] || (ing_valid[p] && ing_hdr[p][1:0] == lubina_pkg::TYPE_READ));
  end

endmodule
