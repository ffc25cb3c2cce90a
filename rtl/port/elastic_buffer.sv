module elastic_buffer (
  input  logic         scan_en,

  // receive side
  input  logic         write_clk,
  input  logic         write_reset_n,
  input  logic         write_core_reset_n,
  input  logic [63:0]  word_data,
  input  logic         word_valid,
  input  logic         word_start,

  // core side
  input  logic         read_clk,
  input  logic         read_reset_n,
  input  logic         read_hold_n,
  input  logic         read_flush,
  input  logic         pop,
  output logic         read_valid,
  output logic [127:0] read_data,
  output logic         read_start,
  output logic         overflow_synced
);

  localparam int DEPTH = 8;
  localparam int ENTRY_W = 129;

  logic        write_active;
  logic [63:0] word_q;
  logic        valid_q;
  logic        start_q;
  logic        aligned;
  logic        second_word;
  logic        opens_entry;
  logic        accept_word;
  logic        write_entry;
  logic        full;
  logic [63:0] first_word;
  logic        first_start;
  logic        first_clock;
  logic [2:0]  write_index;
  logic [3:0]  write_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_synced;
  logic        overflow;
  logic [ENTRY_W-1:0] entry_in;
  logic [ENTRY_W-1:0] entry_out [DEPTH];
  logic [2:0]  read_index;
  logic [3:0]  read_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_synced;
  logic        read_step;

  assign write_active = write_reset_n & write_core_reset_n;

  // input register
  always_ff @(posedge write_clk) begin
    word_q <= word_data;
  end

  always_ff @(posedge write_clk) begin
    if (!write_active) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= word_valid;
      start_q <= word_start;
    end
  end

  // word pairing
  // pairing starts at a start marker after every reset of this side. a marked word always
  // opens a new entry and drops any half entry held, since a reset of the other group alone
  // does not reset this side, which may still hold the first word of an old entry.
  assign accept_word = valid_q & (aligned | start_q);
  assign opens_entry = start_q | ~second_word;
  assign write_entry = accept_word & ~opens_entry;
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};

  // the top bit of each binary pointer is kept only in its gray register. a copy would be
  // merged with it in synthesis and the gray register would lose the name that the crossing
  // constraints find it by.
  assign write_next = {write_gray[3], write_index} + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_active) begin
      aligned <= 1'b0;
      second_word <= 1'b0;
      write_index <= '0;
      write_gray <= '0;
      overflow <= 1'b0;
    end else begin
      if (valid_q && start_q) begin
        aligned <= 1'b1;
      end
      if (accept_word) begin
        second_word <= opens_entry;
      end
      if (write_entry && !full) begin
        write_index <= write_next[2:0];
        write_gray <= write_next ^ (write_next >> 1);
      end
      if (write_entry && full) begin
        overflow <= 1'b1;
      end
    end
  end

  // first word of a pair
  clock_gate u_first_gate (
    .clk       (write_clk),
    .enable    (accept_word & opens_entry),
    .scan_en   (scan_en),
    .clk_gated (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_word <= word_q;
    first_start <= start_q;
  end

  // entry storage
  assign entry_in = {first_start, word_q, first_word};

  for (genvar i = 0; i < DEPTH; i++) begin : entries
    logic               entry_clock;
    logic [ENTRY_W-1:0] data;

    clock_gate u_entry_gate (
      .clk       (write_clk),
      .enable    (write_entry & ~full & (write_index == 3'(i))),
      .scan_en   (scan_en),
      .clk_gated (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= entry_in;
    end

    assign entry_out[i] = data;
  end

  // pointer crossings
  sync_2ff #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk      (read_clk),
    .rst_n    (read_reset_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk      (write_clk),
    .rst_n    (write_reset_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk      (read_clk),
    .rst_n    (read_reset_n),
    .async_in (overflow),
    .sync_out (overflow_synced)
  );

  // read side
  // a flush steps the read pointer one entry a cycle, so that the gray read pointer still
  // changes one bit at a time while the write side keeps running.
  assign read_valid = read_gray != write_gray_synced;
  assign read_step = read_valid & (pop | read_flush);
  assign read_next = {read_gray[3], read_index} + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_hold_n) begin
      read_index <= '0;
      read_gray <= '0;
    end else if (read_step) begin
      read_index <= read_next[2:0];
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign read_data = entry_out[read_index][127:0];
  assign read_start = entry_out[read_index][128];

  // checks wait for two edges in reset on their own side, because a random start can show a reset high
  // verilator lint_off PROCASSINIT
  logic [1:0] write_reset_edges = '0;
  logic [1:0] read_reset_edges = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge write_clk) begin
    if (!write_active) begin
      write_reset_edges <= {write_reset_edges[0], 1'b1};
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_hold_n) begin
      read_reset_edges <= {read_reset_edges[0], 1'b1};
    end
  end

  // gray pointers move one bit at a time
  write_gray_step : assert property (@(posedge write_clk) disable iff (!write_active || !write_reset_edges[1]) $countones(write_gray ^ $past(write_gray)) <= 1);
  read_gray_step : assert property (@(posedge read_clk) disable iff (!read_hold_n || !read_reset_edges[1]) $countones(read_gray ^ $past(read_gray)) <= 1);

endmodule
