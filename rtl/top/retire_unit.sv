module retire_unit #(
  parameter  int ENTRIES_PER_PORT = 48,
  localparam int SLOT_W = $clog2(ENTRIES_PER_PORT),
  localparam int SLICES = ENTRIES_PER_PORT / 16,
  localparam int SLICE_W = $clog2(SLICES),
  localparam int E = ENTRIES_PER_PORT
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [3:0]                 window_rst_n,
  input  logic                       scan_en,

  // stream list append
  input  logic                       append_valid,
  input  logic [3:0]                 append_stream,
  input  logic [SLOT_W-1:0]          append_slot,
  input  logic                       append_posted,
  input  logic [3:0]                 append_bucket,

  // fabric events
  input  logic                       pc_done_valid,
  input  logic [SLOT_W+2:0]          pc_done_tag,
  input  logic                       confirm_valid,
  input  logic [SLOT_W+2:0]          confirm_tag,
  input  logic                       ack_ready,
  output logic                       ack_push,
  output logic [9:0]                 ack_tag,

  // ordering counters
  output logic                       posted_confirm_valid,
  output logic [2:0]                 posted_confirm_port,
  output logic [3:0]                 posted_confirm_bucket,

  // free list
  output logic [15:0]                stream_free_valid,
  output logic [15:0][SLOT_W-1:0]    stream_free_slot,
  input  logic [15:0]                stream_free_ack,
  output logic                       read_free_valid,
  output logic [2:0]                 read_free_port,
  output logic [SLOT_W-1:0]          read_free_slot,

  // link register files and done lookup
  output logic                       link_write_valid,
  output logic [SLICE_W-1:0]         link_write_slice,
  output logic [6:0]                 link_write_row,
  output logic [63:0]                link_write_data,
  output logic                       link_read_valid,
  output logic [SLICE_W-1:0]         link_read_slice,
  output logic [6:0]                 link_read_row,
  input  logic [SLICES-1:0][63:0]    link_read_data,
  output logic [2:0]                 lookup_port,
  output logic                       lookup_valid,
  output logic [SLOT_W-1:0]          lookup_slot,
  input  logic                       lookup_done,

  // read retirement
  input  logic [7:0][E-1:0]          read_done,
  input  logic [SLICES-1:0]          slice_ok,
  input  logic [7:0]                 credit_ok,
  output logic                       read_clear_valid,
  output logic [2:0]                 read_clear_port,
  output logic [SLOT_W-1:0]          read_clear_slot,
  output logic                       bank_read_valid,
  output logic [SLICE_W-1:0]         bank_read_slice,
  output logic [7:0]                 bank_read_row,
  output logic                       attr_read_valid,
  output logic [SLICE_W-1:0]         attr_read_slice,
  output logic [6:0]                 attr_read_row,
  output logic                       return_valid,
  output logic [2:0]                 return_port,
  output logic [SLICE_W-1:0]         return_slice,
  output logic                       return_last
);

  // Done events reach the windows a cycle later, each half of the strip from registers of its
  // own, since the fabric registers sit in the middle of the die. The tracker takes them at
  // once, and a link word's done flag from the tracker covers the cycle that the windows miss.
  logic [1:0]              half_done_valid;
  logic [1:0][2:0]         half_done_port;
  logic [1:0][SLOT_W-1:0]  half_done_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_done_valid <= '0;
    end else begin
      half_done_valid <= {2{pc_done_valid}};
    end
  end

  always_ff @(posedge clk) begin
    half_done_port <= {2{pc_done_tag[SLOT_W +: 3]}};
    half_done_slot <= {2{pc_done_tag[SLOT_W-1:0]}};
  end

  // confirmations arrive from the fabric field, so they are registered here first
  logic [7:0]        confirm_port_hot;
  logic [2:0]        confirm_port;
  logic [SLOT_W-1:0] confirm_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirm_port_hot <= '0;
    end else begin
      confirm_port_hot <= confirm_valid ? 8'(1) << confirm_tag[SLOT_W +: 3] : '0;
    end
  end

  always_ff @(posedge clk) begin
    confirm_port <= confirm_tag[SLOT_W +: 3];
    confirm_slot <= confirm_tag[SLOT_W-1:0];
  end

  // streams
  logic [15:0]              ack_valid;
  logic [15:0][SLOT_W-1:0]  ack_slot;
  logic [15:0]              ack_grant;
  logic [15:0]              confirm_match;
  logic [15:0]              confirm_posted;
  logic [15:0][3:0]         confirm_bucket;
  logic [15:0]              refill_request;
  logic [15:0]              refill_grant;
  logic [15:0]              stream_link_read;
  logic [15:0][SLOT_W-1:0]  stream_link_read_slot;
  logic [15:0]              stream_link_write;
  logic [15:0]              link_return;
  logic [SLOT_W-1:0]        return_slot;
  logic                     return_posted;
  logic [3:0]               return_bucket;
  logic                     return_done;

  for (genvar s = 0; s < 16; s++) begin : streams
    stream_window #(
      .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
    ) u_window (
      .clk                (clk),
      .rst_n              (window_rst_n[s / 4]),
      .scan_en            (scan_en),
      .append_valid       (append_valid & (append_stream == 4'(s))),
      .append_slot        (append_slot),
      .append_posted      (append_posted),
      .append_bucket      (append_bucket),
      .done_valid         (half_done_valid[s / 8] & (half_done_port[s / 8] == 3'(s / 2))),
      .done_slot          (half_done_slot[s / 8]),
      .confirm_valid      (confirm_port_hot[s / 2]),
      .confirm_slot       (confirm_slot),
      .confirm_match      (confirm_match[s]),
      .confirm_posted     (confirm_posted[s]),
      .confirm_bucket     (confirm_bucket[s]),
      .ack_valid          (ack_valid[s]),
      .ack_slot           (ack_slot[s]),
      .ack_grant          (ack_grant[s]),
      .free_valid         (stream_free_valid[s]),
      .free_slot          (stream_free_slot[s]),
      .free_ack           (stream_free_ack[s]),
      .refill_request     (refill_request[s]),
      .refill_grant       (refill_grant[s]),
      .link_read_valid    (stream_link_read[s]),
      .link_read_slot     (stream_link_read_slot[s]),
      .link_return_valid  (link_return[s]),
      .link_return_slot   (return_slot),
      .link_return_posted (return_posted),
      .link_return_bucket (return_bucket),
      .link_return_done   (return_done),
      .link_write_valid   (stream_link_write[s])
    );
  end

  // one acknowledgement per cycle, round robin over the streams
  // The round robin works from last cycle's requests, so that the scan of sixteen windows
  // and the choice among them fall in different cycles. Each window registers its choice of
  // position and slot with the request. An eligible position stays eligible until it is
  // acknowledged, so a request seen last cycle still holds, and the stream chosen last cycle
  // is left out once because its request may be the one just granted.
  // Each half of the strip (streams 0 to 7 west, 8 to 15 east) chooses on its own and
  // queues its choice in two entries beside its windows. The two queue heads then merge
  // into a two-entry queue whose head alone travels to the fabric registers. Every queue
  // takes its room from its own state, so the fabric's ready never reaches the window scan.
  logic [15:0]                 ack_request;
  logic [1:0]                  half_valid;
  logic [1:0][SLOT_W+2:0]      half_tag;
  logic [1:0]                  half_pop;
  logic [1:0]                  queue_valid;
  logic [1:0][SLOT_W+2:0]      queue_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_request <= '0;
    end else begin
      ack_request <= ack_valid & ~ack_grant;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : halves
    logic [2:0]             round_robin_first;
    logic [2:0]             stream;
    logic                   found;
    logic                   take;
    logic [1:0]             held;
    logic [1:0][SLOT_W+2:0] tag;
    logic [SLOT_W+2:0]      chosen;
    logic                   keep_head;
    logic                   keep_tail;

    round_robin #(
      .WIDTH (8)
    ) u_round_robin (
      .request (ack_request[8 * h +: 8]),
      .first   (round_robin_first),
      .found   (found),
      .index   (stream)
    );

    assign take = found & ~held[1];
    assign chosen = {1'(h), stream[2:1], ack_slot[8 * h + 32'(stream)]};

    assign ack_grant[8 * h +: 8] = take ? 8'(1) << stream : '0;

    assign keep_head = half_pop[h] ? held[1] : held[0];
    assign keep_tail = held[1] & ~half_pop[h];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        round_robin_first <= '0;
        held <= '0;
      end else begin
        if (take) begin
          round_robin_first <= 3'(stream + 3'd1);
        end
        held[0] <= keep_head | take;
        held[1] <= keep_tail | (keep_head & take);
      end
    end

    always_ff @(posedge clk) begin
      if (half_pop[h]) begin
        tag[0] <= held[1] ? tag[1] : chosen;
      end else if (!held[0]) begin
        tag[0] <= chosen;
      end
      if (!keep_tail) begin
        tag[1] <= chosen;
      end
    end

    assign half_valid[h] = held[0];
    assign half_tag[h] = tag[0];
  end

  // merge of the two halves, alternating when both wait
  logic              merge_east_first;
  logic              merge_take;
  logic              merge_east;
  logic [SLOT_W+2:0] merge_tag;

  assign merge_take = (|half_valid) & ~queue_valid[1];
  assign merge_east = half_valid[1] & (merge_east_first | ~half_valid[0]);
  assign merge_tag = merge_east ? half_tag[1] : half_tag[0];
  assign half_pop[0] = merge_take & ~merge_east;
  assign half_pop[1] = merge_take & merge_east;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_east_first <= 1'b0;
    end else if (merge_take) begin
      merge_east_first <= ~merge_east;
    end
  end

  // acknowledgement queue, position 0 is the head
  logic       queue_pop;
  logic       keep_head;
  logic       keep_tail;

  assign queue_pop = queue_valid[0] & ack_ready;
  assign keep_head = queue_pop ? queue_valid[1] : queue_valid[0];
  assign keep_tail = queue_valid[1] & ~queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid[0] <= keep_head | merge_take;
      queue_valid[1] <= keep_tail | (keep_head & merge_take);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_tag[0] <= queue_valid[1] ? queue_tag[1] : merge_tag;
    end else if (!queue_valid[0]) begin
      queue_tag[0] <= merge_tag;
    end
    if (!keep_tail) begin
      queue_tag[1] <= merge_tag;
    end
  end

  assign ack_push = queue_pop;
  assign ack_tag = 10'(queue_tag[0]);

  // confirmations release the hazard buckets one cycle later
  // Each window registers its own match, and the sixteen are merged after the register, so
  // the compare in every window and the merge across the strip fall in different paths. At
  // most one window holds the confirmed slot, so its bucket alone is nonzero.
  logic [15:0]      match_posted;
  logic [15:0][3:0] match_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_posted <= '0;
    end else begin
      match_posted <= confirm_match & confirm_posted;
    end
  end

  always_ff @(posedge clk) begin
    match_bucket <= confirm_bucket;
    posted_confirm_port <= confirm_port;
  end

  always_comb begin
    posted_confirm_bucket = '0;
    for (int s = 0; s < 16; s++) begin
      posted_confirm_bucket = posted_confirm_bucket | match_bucket[s];
    end
  end

  assign posted_confirm_valid = |match_posted;

  // refill from the link register files, one read per cycle
  logic [3:0]         refill_round_robin;
  logic [3:0]         refill_choice;
  logic [3:0]         refill_stream;
  logic               refill_found;
  logic               return_pending;
  logic [3:0]         return_stream;
  logic [SLICE_W-1:0] return_slice_q;
  logic [63:0]        return_word;
  logic               bypass;
  logic [63:0]        bypass_word;

  // The choice is registered, and the grant acts in the next cycle. The stream granted in
  // this cycle is left out of the choice, since its request is only now being taken. Any
  // other request stays until it is taken, so a grant always finds its request.
  // The choice reads its own copy of the grants. refill_grant drives the sixteen windows
  // along the strip and is placed towards them, so it stays off the one-cycle choice loop.
  logic [15:0] refill_granted;

  round_robin #(
    .WIDTH (16)
  ) u_refill_round_robin (
    .request (refill_request & ~refill_granted),
    .first   (refill_round_robin),
    .found   (refill_found),
    .index   (refill_choice)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_grant <= '0;
      refill_granted <= '0;
    end else begin
      refill_grant <= refill_found ? 16'(1) << refill_choice : '0;
      refill_granted <= refill_found ? 16'(1) << refill_choice : '0;
    end
  end

  always_ff @(posedge clk) begin
    refill_stream <= refill_choice;
  end

  // each stream's list head is mapped on its own, so the map does not follow the select
  logic [15:0][SLICE_W-1:0] stream_read_slice;
  logic [15:0][6:0]         stream_read_row;

  for (genvar s = 0; s < 16; s++) begin : read_maps
    entry_map #(
      .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
    ) u_read_map (
      .port  (3'(s / 2)),
      .slot  (stream_link_read_slot[s]),
      .slice (stream_read_slice[s]),
      .row   (stream_read_row[s])
    );
  end

  assign link_read_slice = stream_read_slice[refill_stream];
  assign link_read_row = stream_read_row[refill_stream];

  assign link_read_valid = |stream_link_read;

  // Each stream compares its own read row with the row written, so the compare does not
  // follow the select of the read row.
  logic [15:0] stream_write_hit;

  for (genvar s = 0; s < 16; s++) begin : write_hits
    assign stream_write_hit[s] = (stream_read_slice[s] == link_write_slice) & (stream_read_row[s] == link_write_row);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_round_robin <= '0;
      return_pending <= 1'b0;
    end else begin
      if (refill_found) begin
        refill_round_robin <= 4'(refill_choice + 4'd1);
      end
      return_pending <= link_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_stream <= refill_stream;
    return_slice_q <= link_read_slice;
  end

  // link word: [SLOT_W-1:0] next slot, [SLOT_W] posted, [SLOT_W+4:SLOT_W+1] bucket
  assign return_word = bypass ? bypass_word : link_read_data[return_slice_q];
  assign return_slot = return_word[SLOT_W-1:0];
  assign return_posted = return_word[SLOT_W];
  assign return_bucket = return_word[SLOT_W + 1 +: 4];
  // the tracker takes the port's row of done flags with the link read, and the slot from
  // the link word picks from that row in the next cycle
  assign lookup_port = refill_stream[3:1];
  assign lookup_valid = return_pending;
  assign lookup_slot = return_slot;

  // the done flag reaches the windows one cycle after the link word
  always_ff @(posedge clk) begin
    return_done <= lookup_done;
  end

  always_comb begin
    link_return = '0;
    link_return[return_stream] = return_pending;
  end

  // link write for the stream that appends beyond its window
  // The link goes into the row of the stream's previous append, which is its list tail
  // whenever a write is due. Each stream keeps that row mapped from its last append, so the
  // address is selected by the appending stream alone and not by the window's refill.
  logic [SLICE_W-1:0]        append_slice;
  logic [6:0]                append_row;
  logic [15:0][SLICE_W-1:0]  tail_slice;
  logic [15:0][6:0]          tail_row;

  entry_map #(
    .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
  ) u_append_map (
    .port  (append_stream[3:1]),
    .slot  (append_slot),
    .slice (append_slice),
    .row   (append_row)
  );

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (append_valid && append_stream == 4'(s)) begin
        tail_slice[s] <= append_slice;
        tail_row[s] <= append_row;
      end
    end
  end

  // the write reaches the register file one cycle later; a read of that row in the
  // same cycle takes the data from here instead

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_write_valid <= 1'b0;
    end else begin
      link_write_valid <= |stream_link_write;
    end
  end

  always_ff @(posedge clk) begin
    link_write_slice <= tail_slice[append_stream];
    link_write_row <= tail_row[append_stream];
    link_write_data <= 64'({append_bucket, append_posted, append_slot});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass <= 1'b0;
    end else begin
      bypass <= link_read_valid & link_write_valid & stream_write_hit[refill_stream];
    end
  end

  always_ff @(posedge clk) begin
    bypass_word <= link_write_data;
  end

  // read retirement: select, beat 0 read, beat 1 read
  logic               select_valid;
  logic [2:0]         select_port;
  logic [SLOT_W-1:0]  select_slot;
  logic [SLICE_W-1:0] select_slice;
  logic [6:0]         select_row;
  logic               second_valid;
  logic [2:0]         second_port;
  logic [SLOT_W-1:0]  second_slot;
  logic [SLICE_W-1:0] second_slice;
  logic [6:0]         second_row;
  logic               third_valid;
  logic [2:0]         third_port;
  logic [SLICE_W-1:0] third_slice;

  read_select #(
    .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
  ) u_read_select (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_done    (read_done),
    .slice_ok     (slice_ok),
    .credit_ok    (credit_ok),
    .select_valid (select_valid),
    .select_port  (select_port),
    .select_slot  (select_slot),
    .select_slice (select_slice),
    .select_row   (select_row)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      second_valid <= select_valid;
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_port <= select_port;
    second_slot <= select_slot;
    second_slice <= select_slice;
    second_row <= select_row;
    third_port <= second_port;
    third_slice <= second_slice;
  end

  assign read_clear_valid = select_valid;
  assign read_clear_port = select_port;
  assign read_clear_slot = select_slot;

  assign bank_read_valid = select_valid | second_valid;
  assign bank_read_slice = select_valid ? select_slice : second_slice;
  assign bank_read_row = select_valid ? {select_row, 1'b0} : {second_row, 1'b1};
  assign attr_read_valid = select_valid;
  assign attr_read_slice = select_slice;
  assign attr_read_row = select_row;

  // the slot is free once its second beat has been read
  assign read_free_valid = second_valid;
  assign read_free_port = second_port;
  assign read_free_slot = second_slot;

  // bank outputs in the cycle after each read
  assign return_valid = second_valid | third_valid;
  assign return_port = second_valid ? second_port : third_port;
  assign return_slice = second_valid ? second_slice : third_slice;
  assign return_last = third_valid;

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
  requested_ack_eligible : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((ack_request & ~ack_valid) == '0));
  one_link_write : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((stream_link_write & (stream_link_write - 1'b1)) == '0));
  reads_apart : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !(select_valid && second_valid));

endmodule
