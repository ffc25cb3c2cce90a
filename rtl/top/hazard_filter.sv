module hazard_filter #(
  parameter  int ENTRIES_PER_PORT = 48,
  localparam int COUNT_W = $clog2(ENTRIES_PER_PORT + 1)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      port_rst_n,

  // posted writes by bucket
  input  logic [7:0]      posted_taken,
  input  logic [7:0][3:0] taken_bucket,
  input  logic            posted_confirm_valid,
  input  logic [2:0]      posted_confirm_port,
  input  logic [3:0]      posted_confirm_bucket,

  // posted writes and completions in each stream's list
  input  logic [7:0]      pc_taken,
  input  logic [7:0]      taken_stream,
  input  logic [15:0]     stream_leave,

  // offered reads
  input  logic [7:0]      read_seen,
  input  logic [7:0]      view_stream,
  input  logic [7:0][3:0] view_bucket,
  input  logic [7:0]      read_taken,
  input  logic [7:0]      reserve_ok,
  input  logic [7:0]      port_enable,
  input  logic            issue_open,

  output logic [7:0]      hazard_full,
  output logic [7:0]      read_ok,
  output logic [7:0][1:0] np_hold
);

  // checks wait for two edges in reset, because a random start can show rst_n high
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_edges = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= {reset_edges[0], 1'b1};
    end
  end

  // bucket counters saturate at 15: a port with a full bucket takes no posted write
  // until one is confirmed
  logic [7:0][15:0][3:0] bucket_count;
  logic [7:0][15:0]      bucket_busy;
  logic [7:0][15:0]      bucket_top;
  logic [7:0][15:0]      busy_next;
  logic [7:0][15:0]      top_next;
  logic [7:0]            down_port;
  logic [15:0]           down_bucket;

  // A confirmation is registered here, beside the counters, before it releases its bucket,
  // since it arrives as a merge of the sixteen windows' matches.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_port <= '0;
    end else begin
      down_port <= posted_confirm_valid ? 8'(1) << posted_confirm_port : '0;
    end
  end

  always_ff @(posedge clk) begin
    down_bucket <= 16'(1) << posted_confirm_bucket;
  end

  for (genvar p = 0; p < 8; p++) begin : ports
    for (genvar b = 0; b < 16; b++) begin : buckets
      logic up;
      logic down;

      assign up = posted_taken[p] & (taken_bucket[p] == 4'(b));
      assign down = down_port[p] & down_bucket[b];

      always_ff @(posedge clk) begin
        if (!port_rst_n[p]) begin
          bucket_count[p][b] <= '0;
        end else if (up != down) begin
          bucket_count[p][b] <= up ? bucket_count[p][b] + 4'd1 : bucket_count[p][b] - 4'd1;
        end
      end

      assign bucket_busy[p][b] = bucket_count[p][b] != '0;
      assign bucket_top[p][b] = bucket_count[p][b] == 4'd15;

      // the count after this edge, for the registered flags below
      always_comb begin
        busy_next[p][b] = bucket_busy[p][b];
        top_next[p][b] = bucket_top[p][b];
        if (up && !down) begin
          busy_next[p][b] = 1'b1;
          top_next[p][b] = bucket_count[p][b] == 4'd14;
        end else if (down && !up) begin
          busy_next[p][b] = bucket_count[p][b] != 4'd1;
          top_next[p][b] = 1'b0;
        end
      end
    end

    // a full bucket holds the port's posted writes and reads, registered from the next
    // counts so that it equals the present counts' flag
    always_ff @(posedge clk) begin
      if (!port_rst_n[p]) begin
        hazard_full[p] <= 1'b0;
      end else begin
        hazard_full[p] <= |top_next[p];
      end
    end

    full_exact : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) hazard_full[p] == |bucket_top[p]);
  end

  // p/c entries per stream, from allocation until the head passes them
  logic [15:0][COUNT_W-1:0] in_list;

  for (genvar s = 0; s < 16; s++) begin : streams
    logic up;

    assign up = pc_taken[s / 2] & (taken_stream[s / 2] == 1'(s % 2));

    always_ff @(posedge clk) begin
      if (!port_rst_n[s / 2]) begin
        in_list[s] <= '0;
      end else begin
        in_list[s] <= in_list[s] + COUNT_W'(up) - COUNT_W'(stream_leave[s]);
      end
    end
  end

  // Enables registered here as in the arbiter, so that both see the same value and the
  // configuration registers stay off the grant path.
  logic [7:0] admit;

  for (genvar p = 0; p < 8; p++) begin : admits
    always_ff @(posedge clk) begin
      if (!port_rst_n[p]) begin
        admit[p] <= 1'b0;
      end else begin
        admit[p] <= port_enable[p] & issue_open;
      end
    end
  end

  // held read of each port
  // only the head of a port's np queue is ever offered, and it stays the head until it is
  // taken, so one record per port follows it through every hold. The record counts the p/c
  // entries of the read's stream that are older than the read: every one of them has been
  // allocated before the read is first seen, and they leave the stream's head in order.
  for (genvar p = 0; p < 8; p++) begin : reads
    logic               record_valid;
    logic               record_stream;
    logic [3:0]         record_bucket;
    logic [COUNT_W-1:0] older;
    logic               create;
    logic               record_busy;
    logic               common;
    logic               block;
    logic               block_seen;
    logic [1:0]         hold;
    logic               hold_sent;
    logic               hold_sent_previous;
    logic [3:0]         seen_stream;
    logic [3:0]         own_stream;

    assign create = read_seen[p] & ~record_valid;
    assign seen_stream = {3'(p), view_stream[p]};
    assign own_stream = {3'(p), record_stream};

    always_ff @(posedge clk) begin
      if (!port_rst_n[p]) begin
        record_valid <= 1'b0;
      end else if (read_taken[p]) begin
        record_valid <= 1'b0;
      end else if (create) begin
        record_valid <= 1'b1;
      end
    end

    // The held read's bucket flag is registered from the next counts and the next record,
    // so it equals the present bucket's flag without the bucket select on the grant path.
    always_ff @(posedge clk) begin
      if (!port_rst_n[p]) begin
        record_busy <= 1'b0;
      end else begin
        record_busy <= create ? busy_next[p][view_bucket[p]] : busy_next[p][record_bucket];
      end
    end

    always_ff @(posedge clk) begin
      if (create) begin
        record_stream <= view_stream[p];
        record_bucket <= view_bucket[p];
        older <= in_list[seen_stream] - COUNT_W'(stream_leave[seen_stream]);
      end else if (stream_leave[own_stream] && older != '0) begin
        older <= older - 1'b1;
      end
    end

    // in the cycle the read is first seen, its rules are taken from the offer itself
    assign common = hazard_full[p] | ~reserve_ok[p] | ~admit[p];
    assign block = (older != '0) | record_busy | common;
    assign block_seen = (in_list[seen_stream] != '0) | bucket_busy[p][view_bucket[p]] | common;

    // The hold leaves through a second register beside the partition, so the partition sees
    // it one cycle after it is decided here. A read is granted only when the holds that the
    // partition saw in this cycle and the last were low, so that it still offers the read
    // when ing_ready arrives.
    always_ff @(posedge clk) begin
      if (!port_rst_n[p]) begin
        hold <= '0;
        np_hold[p] <= '0;
        hold_sent <= 1'b0;
        hold_sent_previous <= 1'b0;
      end else begin
        hold[0] <= record_valid & ~read_taken[p] & block & ~record_stream;
        hold[1] <= record_valid & ~read_taken[p] & block & record_stream;
        np_hold[p] <= hold;
        hold_sent <= |hold;
        hold_sent_previous <= hold_sent;
      end
    end

    // A read is granted only while the arbiter sees it as a fresh offer, which is read_seen, so
    // read_ok leaves that term out. The arbiter's readies then stay out of this unit's logic.
    assign read_ok[p] = (record_valid ? ~block : ~block_seen) & ~hold_sent & ~hold_sent_previous;

    record_busy_exact : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !record_valid || record_busy == bucket_busy[p][record_bucket]);
  end

  // checks
  for (genvar p = 0; p < 8; p++) begin : port_checks
    no_bucket_wrap : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !posted_taken[p] || !bucket_top[p][taken_bucket[p]]);
  end

  for (genvar s = 0; s < 16; s++) begin : stream_checks
    leave_only_listed : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !stream_leave[s] || (in_list[s] != '0));
  end

endmodule
