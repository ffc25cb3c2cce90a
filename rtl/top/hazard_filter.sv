module hazard_filter #(
  parameter  int ENTRIES_PER_PORT = 48,
  localparam int COUNT_W = $clog2(ENTRIES_PER_PORT + 1)
) (
  input  logic            clk,
  input  logic            rst_n,

  // posted writes by bucket
  input  logic            posted_issue_valid,
  input  logic [2:0]      posted_issue_port,
  input  logic [3:0]      posted_issue_bucket,
  input  logic            posted_confirm_valid,
  input  logic [2:0]      posted_confirm_port,
  input  logic [3:0]      posted_confirm_bucket,

  // posted writes and completions in each stream's list
  input  logic            pc_issue_valid,
  input  logic [3:0]      pc_issue_stream,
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

  // bucket counters saturate at 15: a port with a full bucket takes no posted write
  // until one is confirmed
  logic [7:0][15:0][3:0] bucket_count;
  logic [7:0][15:0]      bucket_busy;
  logic [7:0][15:0]      bucket_top;
  logic [7:0]            up_port;
  logic [15:0]           up_bucket;
  logic [7:0]            down_port;
  logic [15:0]           down_bucket;

  assign up_port = posted_issue_valid ? 8'(1) << posted_issue_port : '0;
  assign up_bucket = 16'(1) << posted_issue_bucket;
  assign down_port = posted_confirm_valid ? 8'(1) << posted_confirm_port : '0;
  assign down_bucket = 16'(1) << posted_confirm_bucket;

  for (genvar p = 0; p < 8; p++) begin : ports
    for (genvar b = 0; b < 16; b++) begin : buckets
      logic up;
      logic down;

      assign up = up_port[p] & up_bucket[b];
      assign down = down_port[p] & down_bucket[b];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          bucket_count[p][b] <= '0;
        end else if (up != down) begin
          bucket_count[p][b] <= up ? bucket_count[p][b] + 4'd1 : bucket_count[p][b] - 4'd1;
        end
      end

      assign bucket_busy[p][b] = bucket_count[p][b] != '0;
      assign bucket_top[p][b] = bucket_count[p][b] == 4'd15;
    end

    assign hazard_full[p] = |bucket_top[p];
  end

  // p/c entries per stream, from allocation until the head passes them
  logic [15:0][COUNT_W-1:0] in_list;

  for (genvar s = 0; s < 16; s++) begin : streams
    logic up;

    assign up = pc_issue_valid & (pc_issue_stream == 4'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_list[s] <= '0;
      end else begin
        in_list[s] <= in_list[s] + COUNT_W'(up) - COUNT_W'(stream_leave[s]);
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
    logic               common;
    logic               block;
    logic               block_seen;
    logic               hold_previous;
    logic [3:0]         seen_stream;
    logic [3:0]         own_stream;

    assign create = read_seen[p] & ~record_valid;
    assign seen_stream = {3'(p), view_stream[p]};
    assign own_stream = {3'(p), record_stream};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_valid <= 1'b0;
      end else if (read_taken[p]) begin
        record_valid <= 1'b0;
      end else if (create) begin
        record_valid <= 1'b1;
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
    assign common = hazard_full[p] | ~reserve_ok[p] | ~port_enable[p] | ~issue_open;
    assign block = (older != '0) | bucket_busy[p][record_bucket] | common;
    assign block_seen = (in_list[seen_stream] != '0) | bucket_busy[p][view_bucket[p]] | common;

    // a read is granted only with its hold low in this cycle and the last, so that the
    // partition still offers it when ing_ready arrives
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        np_hold[p] <= '0;
        hold_previous <= 1'b0;
      end else begin
        np_hold[p][0] <= record_valid & ~read_taken[p] & block & ~record_stream;
        np_hold[p][1] <= record_valid & ~read_taken[p] & block & record_stream;
        hold_previous <= |np_hold[p];
      end
    end

    assign read_ok[p] = (record_valid ? ~block : read_seen[p] & ~block_seen) & ~(|np_hold[p]) & ~hold_previous;
  end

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
  no_bucket_wrap : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !posted_issue_valid || !bucket_top[posted_issue_port][posted_issue_bucket]);

  for (genvar s = 0; s < 16; s++) begin : stream_checks
    leave_only_listed : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !stream_leave[s] || (in_list[s] != '0));
  end

endmodule
