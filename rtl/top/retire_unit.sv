module retire_unit #(
  parameter  int ENTRIES_PER_PORT = 48,
  localparam int SLOT_W = $clog2(ENTRIES_PER_PORT),
  localparam int SLICES = ENTRIES_PER_PORT / 16,
  localparam int SLICE_W = $clog2(SLICES),
  localparam int E = ENTRIES_PER_PORT
) (
  input  logic                       clk,
  input  logic                       rst_n,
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

  // event decode
  logic [2:0]        done_port;
  logic [SLOT_W-1:0] done_slot;

  assign done_port = pc_done_tag[SLOT_W +: 3];
  assign done_slot = pc_done_tag[SLOT_W-1:0];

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
  logic [15:0][SLOT_W-1:0]  stream_link_write_slot;
  logic [15:0]              link_return;
  logic [SLOT_W-1:0]        return_slot;
  logic                     return_posted;
  logic [3:0]               return_bucket;

  for (genvar s = 0; s < 16; s++) begin : streams
    stream_window #(
      .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
    ) u_window (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .append_valid       (append_valid & (append_stream == 4'(s))),
      .append_slot        (append_slot),
      .append_posted      (append_posted),
      .append_bucket      (append_bucket),
      .done_valid         (pc_done_valid & (done_port == 3'(s / 2))),
      .done_slot          (done_slot),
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
      .link_return_done   (lookup_done),
      .link_write_valid   (stream_link_write[s]),
      .link_write_slot    (stream_link_write_slot[s])
    );
  end

  // one acknowledgement per cycle, round robin over the streams
  // The choice goes into a two-entry queue here, and only the queue head travels to the
  // fabric registers. Room is taken from the queue's own state, so that the fabric's ready
  // never reaches the window scan.
  logic [3:0]             ack_round_robin;
  logic [3:0]             ack_stream;
  logic                   ack_found;
  logic                   ack_take;
  logic [1:0]             queue_valid;
  logic [1:0][SLOT_W+2:0] queue_tag;
  logic [SLOT_W+2:0]      chosen_tag;

  round_robin #(
    .WIDTH (16)
  ) u_ack_round_robin (
    .request (ack_valid),
    .first   (ack_round_robin),
    .found   (ack_found),
    .index   (ack_stream)
  );

  assign ack_take = ack_found & ~queue_valid[1];
  assign chosen_tag = {ack_stream[3:1], ack_slot[ack_stream]};

  always_comb begin
    ack_grant = '0;
    ack_grant[ack_stream] = ack_take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_round_robin <= '0;
    end else if (ack_take) begin
      ack_round_robin <= 4'(ack_stream + 4'd1);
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
      queue_valid[0] <= keep_head | ack_take;
      queue_valid[1] <= keep_tail | (keep_head & ack_take);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_tag[0] <= queue_valid[1] ? queue_tag[1] : chosen_tag;
    end else if (!queue_valid[0]) begin
      queue_tag[0] <= chosen_tag;
    end
    if (!keep_tail) begin
      queue_tag[1] <= chosen_tag;
    end
  end

  assign ack_push = queue_pop;
  assign ack_tag = 10'(queue_tag[0]);

  // confirmations release the hazard buckets one cycle later
  // at most one window holds the confirmed slot, so its bucket alone is nonzero
  logic [3:0] match_bucket;

  always_comb begin
    match_bucket = '0;
    for (int s = 0; s < 16; s++) begin
      match_bucket = match_bucket | confirm_bucket[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_confirm_valid <= 1'b0;
    end else begin
      posted_confirm_valid <= |(confirm_match & confirm_posted);
    end
  end

  always_ff @(posedge clk) begin
    posted_confirm_port <= confirm_port;
    posted_confirm_bucket <= match_bucket;
  end

  // refill from the link register files, one read per cycle
  logic [3:0]         refill_round_robin;
  logic [3:0]         refill_stream;
  logic               refill_found;
  logic               return_pending;
  logic [3:0]         return_stream;
  logic [SLICE_W-1:0] return_slice_q;
  logic [63:0]        return_word;
  logic               bypass;
  logic [63:0]        bypass_word;

  // the choice works from last cycle's requests, and a stream whose request has
  // gone since then lets its grant pass unused
  logic [15:0] refill_request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_request_q <= '0;
    end else begin
      refill_request_q <= refill_request & ~refill_grant;
    end
  end

  round_robin #(
    .WIDTH (16)
  ) u_refill_round_robin (
    .request (refill_request_q),
    .first   (refill_round_robin),
    .found   (refill_found),
    .index   (refill_stream)
  );

  always_comb begin
    refill_grant = '0;
    refill_grant[refill_stream] = refill_found;
  end

  entry_map #(
    .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
  ) u_read_map (
    .port  (refill_stream[3:1]),
    .slot  (stream_link_read_slot[refill_stream]),
    .slice (link_read_slice),
    .row   (link_read_row)
  );

  assign link_read_valid = |stream_link_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_round_robin <= '0;
      return_pending <= 1'b0;
    end else begin
      if (refill_found) begin
        refill_round_robin <= 4'(refill_stream + 4'd1);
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
  assign lookup_port = return_stream[3:1];
  assign lookup_slot = return_slot;

  always_comb begin
    link_return = '0;
    link_return[return_stream] = return_pending;
  end

  // link write for the stream that appends beyond its window
  logic [SLOT_W-1:0] write_owner;

  always_comb begin
    write_owner = '0;
    for (int s = 0; s < 16; s++) begin
      if (stream_link_write[s]) begin
        write_owner = write_owner | stream_link_write_slot[s];
      end
    end
  end

  logic [SLICE_W-1:0] write_slice;
  logic [6:0]         write_row;

  entry_map #(
    .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
  ) u_write_map (
    .port  (append_stream[3:1]),
    .slot  (write_owner),
    .slice (write_slice),
    .row   (write_row)
  );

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
    link_write_slice <= write_slice;
    link_write_row <= write_row;
    link_write_data <= 64'({append_bucket, append_posted, append_slot});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass <= 1'b0;
    end else begin
      bypass <= link_read_valid & link_write_valid & (link_read_slice == link_write_slice) & (link_read_row == link_write_row);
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
    .select_slot  (select_slot)
  );

  entry_map #(
    .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
  ) u_select_map (
    .port  (select_port),
    .slot  (select_slot),
    .slice (select_slice),
    .row   (select_row)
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
  one_link_write : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((stream_link_write & (stream_link_write - 1'b1)) == '0));
  reads_apart : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !(select_valid && second_valid));

endmodule
