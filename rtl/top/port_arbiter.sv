module port_arbiter #(
  parameter  int ENTRIES_PER_PORT = 48,
  parameter  int CREDIT_W = 3,
  localparam int SLOT_W = $clog2(ENTRIES_PER_PORT)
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
  input  logic [CREDIT_W-1:0]         credits,
  output logic                        credit_take,
  output logic                        credit_refund,
  output logic [7:0]                  slot_take,

  // merged beat
  output logic                        beat_valid,
  output logic [2:0]                  beat_port,
  output logic [SLOT_W-1:0]           beat_slot,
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
  logic [7:0]             ready_previous;
  logic [7:0]             extend;
  logic [7:0]             middle;
  logic [7:0][SLOT_W-1:0] transaction_slot;
  logic [2:0]             round_robin;
  logic [7:0]             transfer;
  logic [7:0]             granted_read;

  assign transfer = ing_ready & ing_valid;

  // admission rules
  logic [7:0] pair_busy;
  logic [7:0] fresh;
  logic [7:0] type_ok;
  logic [7:0] eligible;
  logic [7:0] owed;
  logic       any_ready;
  logic       any_extend;
  logic       any_owed;

  for (genvar p = 0; p < 8; p++) begin : rules
    logic is_read;

    assign pair_busy[p] = ing_ready[p & 6] | ing_ready[p | 1];
    assign fresh[p] = ~ing_ready[p] & ~ready_previous[p];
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

    assign eligible[p] = view_valid[p] & fresh[p] & ~middle[p] & ~pair_busy[p] & port_enable[p] & slot_valid[p] & type_ok[p] & synced;
    assign owed[p] = middle[p] & ~ing_ready[p];
    assign read_seen[p] = view_valid[p] & fresh[p] & ~middle[p] & is_read;
    assign read_taken[p] = ing_ready[p] & granted_read[p];
  end

  assign any_ready = |ing_ready;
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
  logic [2:0] visit_index;

  for (genvar i = 0; i < 8; i++) begin : visits
    assign visit_request[i] = eligible[(i % 4) * 2 + i / 4];
  end

  round_robin #(
    .WIDTH (8)
  ) u_round_robin (
    .request (visit_request),
    .first   (round_robin),
    .found   (new_found),
    .index   (visit_index)
  );

  assign new_port = {visit_index[1:0], visit_index[2]};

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

  // every beat takes a request queue credit when it is granted
  logic has_credit;

  assign has_credit = credits != '0;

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
  assign credit_take = |ready_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_ready <= '0;
      ready_previous <= '0;
      extend <= '0;
      middle <= '0;
      round_robin <= '0;
      granted_read <= '0;
      slot_take <= '0;
      credit_refund <= 1'b0;
    end else begin
      ing_ready <= ready_next;
      ready_previous <= ing_ready;
      extend <= new_grant & view_two_beats;
      for (int p = 0; p < 8; p++) begin
        if (transfer[p]) begin
          middle[p] <= ~ing_last[p];
        end
      end
      if (new_found && !any_extend && !any_owed && has_credit) begin
        round_robin <= 3'(visit_index + 3'd1);
      end
      // the view of a port under grant still shows the granted header, so its type
      // needs no copy of the grant
      for (int p = 0; p < 8; p++) begin
        granted_read[p] <= view_type[p] == lubina_pkg::TYPE_READ;
      end
      slot_take <= transfer & ~middle;
      credit_refund <= |(ing_ready & ~ing_valid);
    end
  end

  // The slot is copied while the first beat is on offer, from the port's own ready, so
  // that the grant does not fan out to these registers. The next slot holds until the
  // transfer is counted.
  for (genvar p = 0; p < 8; p++) begin : slots
    always_ff @(posedge clk) begin
      if (ing_ready[p] && !middle[p]) begin
        transaction_slot[p] <= next_slot[p];
      end
    end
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
  logic [3:0]             stage_out;

  for (genvar k = 0; k < 4; k++) begin : pairs
    logic capture;
    logic from_odd;
    logic release_first;
    logic stage_clock;
    logic second;
    logic first;
    logic [63:0] hdr;
    logic [255:0] data;
    logic last;

    assign capture = transfer[2 * k] | transfer[2 * k + 1];
    assign from_odd = ing_ready[2 * k + 1];
    assign release_first = ~stage_last[k] & ing_ready[{2'(k), stage_second[k]}];
    assign stage_out[k] = stage_valid[k] & (stage_last[k] | release_first);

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
    end

    assign stage_second[k] = second;
    assign stage_first[k] = first;
    assign stage_hdr[k] = hdr;
    assign stage_data[k] = data;
    assign stage_last[k] = last;
  end

  // merge along the strip: pairs 0 and 1 west, 2 and 3 east
  logic [63:0]  west_hdr;
  logic [255:0] west_data;
  logic [63:0]  east_hdr;
  logic [255:0] east_data;
  logic [1:0]   out_pair;

  assign west_hdr = ({64{stage_out[0]}} & stage_hdr[0]) | ({64{stage_out[1]}} & stage_hdr[1]);
  assign west_data = ({256{stage_out[0]}} & stage_data[0]) | ({256{stage_out[1]}} & stage_data[1]);
  assign east_hdr = ({64{stage_out[2]}} & stage_hdr[2]) | ({64{stage_out[3]}} & stage_hdr[3]);
  assign east_data = ({256{stage_out[2]}} & stage_data[2]) | ({256{stage_out[3]}} & stage_data[3]);

  assign out_pair[1] = stage_out[2] | stage_out[3];
  assign out_pair[0] = stage_out[1] | stage_out[3];

  assign beat_valid = |stage_out;
  assign beat_hdr = west_hdr | east_hdr;
  assign beat_data = west_data | east_data;
  assign beat_port = {out_pair, stage_second[out_pair]};
  assign beat_first = stage_first[out_pair];
  assign beat_last = stage_last[out_pair];
  assign beat_slot = transaction_slot[beat_port];

  // checks wait for two edges in reset, because a random start can show rst_n high
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_edges = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= {reset_edges[0], 1'b1};
    end
  end

  // checks
  one_beat_per_cycle : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((stage_out & (stage_out - 1'b1)) == '0));
  one_ready_per_cycle : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((ing_ready & (ing_ready - 1'b1)) == '0));
  granted_slot_present : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((new_grant & ~slot_valid) == '0));
  second_beat_offered : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((ing_ready & middle & ~ing_valid) == '0));

  // the hold rule keeps a granted read on offer
  for (genvar p = 0; p < 8; p++) begin : read_checks
    read_still_offered : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !read_taken[p] || (ing_valid[p] && ing_hdr[p][1:0] == lubina_pkg::TYPE_READ));
  end

endmodule
