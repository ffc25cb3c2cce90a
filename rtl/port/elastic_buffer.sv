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
  output logic [1:0]   read_start,
  output logic         overflow_synced
);

  localparam int DEPTH = 8;
  localparam int ENTRY_W = 130;

  logic        write_active;
  logic [63:0] word_q;
  logic        valid_q;
  logic        start_q;
  logic        aligned;
  logic        second_word;
  logic        accept_word;
  logic        write_entry;
  logic        full;
  logic [63:0] first_word;
  logic        first_start;
  logic        first_clock;
  logic [3:0]  write_bin;
  logic [3:0]  write_bin_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_synced;
  logic        overflow;
  logic [ENTRY_W-1:0] entry_in;
  logic [ENTRY_W-1:0] entry_out [DEPTH];
  logic [3:0]  read_bin;
  logic [3:0]  read_bin_next;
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
  // pairing starts at a start marker after every reset of this side. a reset that ends in
  // the middle of a flit would otherwise pair words across two flits for good.
  assign accept_word = valid_q & (aligned | start_q);
  assign write_entry = accept_word & second_word;
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_active) begin
      aligned <= 1'b0;
      second_word <= 1'b0;
      write_bin <= '0;
      write_gray <= '0;
      overflow <= 1'b0;
    end else begin
      if (valid_q && start_q) begin
        aligned <= 1'b1;
      end
      if (accept_word) begin
        second_word <= ~second_word;
      end
      if (write_entry && !full) begin
        write_bin <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end
      if (write_entry && full) begin
        overflow <= 1'b1;
      end
    end
  end

  // first word of a pair
  clock_gate u_first_gate (
    .clk       (write_clk),
    .enable    (accept_word & ~second_word),
    .scan_en   (scan_en),
    .clk_gated (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_word <= word_q;
    first_start <= start_q;
  end

  // entry storage
  assign entry_in = {start_q, first_start, word_q, first_word};

  for (genvar i = 0; i < DEPTH; i++) begin : entries
    logic               entry_clock;
    logic [ENTRY_W-1:0] data;

    clock_gate u_entry_gate (
      .clk       (write_clk),
      .enable    (write_entry & ~full & (write_bin[2:0] == 3'(i))),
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
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_hold_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read_step) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  assign read_data = entry_out[read_bin[2:0]][127:0];
  assign read_start = entry_out[read_bin[2:0]][129:128];

  // gray pointers move one bit at a time
  write_gray_step : assert property (@(posedge write_clk) disable iff (!write_active) $countones(write_gray ^ $past(write_gray)) <= 1);
  read_gray_step : assert property (@(posedge read_clk) disable iff (!read_hold_n) $countones(read_gray ^ $past(read_gray)) <= 1);

endmodule
