module hazard_filter #(
  parameter  int ENTRIES_PER_PORT = 64,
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

  // unconfirmed posted writes and completions by stream
  input  logic            pc_issue_valid,
  input  logic [3:0]      pc_issue_stream,
  input  logic            pc_confirm_valid,
  input  logic [3:0]      pc_confirm_stream,

  input  logic [7:0][3:0] view_bucket,
  output logic [7:0]      hazard_hit,
  output logic [7:0]      hazard_full,
  output logic [15:0]     stream_clear,
  output logic [7:0][1:0] np_hold
);

  // bucket counters saturate at 15: a port with a full bucket takes no read or posted
  // write until one is confirmed, so a read that turns into a posted write still fits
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

    assign hazard_hit[p] = bucket_busy[p][view_bucket[p]];
    assign hazard_full[p] = |bucket_top[p];
  end

  // per stream
  logic [15:0][COUNT_W-1:0] unconfirmed;
  logic [15:0][COUNT_W-1:0] unconfirmed_next;

  for (genvar s = 0; s < 16; s++) begin : streams
    logic up;
    logic down;

    assign up = pc_issue_valid & (pc_issue_stream == 4'(s));
    assign down = pc_confirm_valid & (pc_confirm_stream == 4'(s));
    assign unconfirmed_next[s] = (up == down) ? unconfirmed[s] : (up ? unconfirmed[s] + 1'b1 : unconfirmed[s] - 1'b1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unconfirmed[s] <= '0;
        np_hold[s / 2][s % 2] <= 1'b0;
      end else begin
        unconfirmed[s] <= unconfirmed_next[s];
        np_hold[s / 2][s % 2] <= unconfirmed_next[s] != '0;
      end
    end

    assign stream_clear[s] = unconfirmed[s] == '0;
  end

  // checks
  no_bucket_wrap : assert property (@(posedge clk) !rst_n || !posted_issue_valid || !bucket_top[posted_issue_port][posted_issue_bucket]);

endmodule
