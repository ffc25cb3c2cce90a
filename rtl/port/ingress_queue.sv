module ingress_queue
  import lubina_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         pc_push,
  input  logic         np_push,
  input  logic [63:0]  push_hdr,
  input  logic [511:0] push_data,
  output logic         pc_full,
  output logic         np_full,

  output logic         ing_valid,
  output logic [63:0]  ing_hdr,
  output logic [255:0] ing_data,
  output logic         ing_last,
  input  logic         ing_ready,
  input  logic [1:0]   ing_np_hold,

  output logic         pc_freed,
  output logic         np_freed,
  output logic [3:0]   pc_free_count,
  output logic [3:0]   np_free_count
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int PC_W = 512 + 64;

  logic [2:0]      pc_write;
  logic [2:0]      pc_read;
  logic [3:0]      pc_count;
  logic [2:0]      np_write;
  logic [2:0]      np_read;
  logic [3:0]      np_count;
  logic [PC_W-1:0] pc_entry_out [DEPTH];
  logic [63:0]     np_entry_out [DEPTH];
  logic [PC_W-1:0] pc_head;
  logic [63:0]     np_head;
  logic [DEPTH-1:0] np_clear;
  logic            pc_ready;
  logic            np_ready;
  logic            pc_held;
  logic            select_np;
  logic            head_ready;
  logic            taken;
  logic            offer_np;
  logic            offer_second;
  logic            second_next;
  logic            upper_next;
  logic            head_has_data;
  logic            pc_pop;
  logic            np_pop;

  // p/c entries
  for (genvar i = 0; i < DEPTH; i++) begin : pc_entries
    logic            entry_clock;
    logic [PC_W-1:0] data;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (pc_push & (pc_write == 3'(i))),
      .scan_en   (scan_en),
      .clk_gated (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= {push_data, push_hdr};
    end

    assign pc_entry_out[i] = data;
  end

  // np entries
  for (genvar i = 0; i < DEPTH; i++) begin : np_entries
    logic        entry_clock;
    logic [63:0] data;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (np_push & (np_write == 3'(i))),
      .scan_en   (scan_en),
      .clk_gated (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= push_hdr;
    end

    assign np_entry_out[i] = data;
  end

  assign pc_head = pc_entry_out[pc_read];
  assign np_head = np_entry_out[np_read];

  // p/c transactions older than each read
  // a count per read of the p/c transactions still queued that arrived before it. unlike an
  // arrival stamp it stays exact however many p/c transactions pass a held read.
  for (genvar i = 0; i < DEPTH; i++) begin : np_order
    logic [3:0] ahead;

    always_ff @(posedge clk) begin
      if (np_push && np_write == 3'(i)) begin
        ahead <= pc_count - {3'd0, pc_pop};
      end else if (pc_pop && ahead != 4'd0) begin
        ahead <= ahead - 4'd1;
      end
    end

    assign np_clear[i] = ahead == 4'd0;
  end

  // pointers
  assign taken = ing_valid & ing_ready;
  assign pc_pop = taken & ing_last & ~offer_np;
  assign np_pop = taken & ing_last & offer_np;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pc_write <= '0;
      pc_read <= '0;
      pc_count <= '0;
      np_write <= '0;
      np_read <= '0;
      np_count <= '0;
    end else begin
      if (pc_push) begin
        pc_write <= pc_write + 3'd1;
      end
      if (pc_pop) begin
        pc_read <= pc_read + 3'd1;
      end
      if (pc_push != pc_pop) begin
        pc_count <= pc_push ? pc_count + 4'd1 : pc_count - 4'd1;
      end
      if (np_push) begin
        np_write <= np_write + 3'd1;
      end
      if (np_pop) begin
        np_read <= np_read + 3'd1;
      end
      if (np_push != np_pop) begin
        np_count <= np_push ? np_count + 4'd1 : np_count - 4'd1;
      end
    end
  end

  assign pc_full = pc_count[3];
  assign np_full = np_count[3];
  assign pc_free_count = 4'(DEPTH) - pc_count;
  assign np_free_count = 4'(DEPTH) - np_count;
  assign pc_freed = pc_pop;
  assign np_freed = np_pop;

  // head selection, older head first
  // a read that is not held goes ahead of the p/c head once no older p/c transaction is left.
  // a p/c offer still standing is kept until taken, because the top may have granted it in
  // this cycle and a read has stricter issue rules.
  assign pc_ready = pc_count != 4'd0;
  assign np_ready = (np_count != 4'd0) & np_clear[np_read] & ~ing_np_hold[np_head[2]];
  assign pc_held = ing_valid & ~offer_np;
  assign select_np = np_ready & ~pc_held;
  assign head_ready = pc_ready | select_np;

  // offer register
  // ing_ready arrives late, so data and last use it in one gate only. after a last beat
  // the offer is left empty for a cycle, which the top's grant rule never uses, and its
  // contents are free.
  assign second_next = offer_second ? ~taken : (taken & ~ing_last);
  assign head_has_data = pc_ready & ~select_np & pc_head[3];
  assign upper_next = offer_second | (ing_valid & ing_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ing_valid <= 1'b0;
      offer_second <= 1'b0;
    end else begin
      ing_valid <= taken ? (~offer_second & ~ing_last) : (offer_second | head_ready);
      offer_second <= second_next;
    end
  end

  always_ff @(posedge clk) begin
    offer_np <= select_np;
    ing_hdr <= select_np ? np_head : pc_head[63:0];
    ing_last <= upper_next | ~head_has_data;
    ing_data <= upper_next ? pc_head[575:320] : (head_has_data ? pc_head[319:64] : '0);
  end

  // checks wait for two edges in reset, because a random start can show reset_n high
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_edges = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_edges <= {reset_edges[0], 1'b1};
    end
  end

  // the top grants from the offer of the cycle before, so without a transfer the offer
  // stays, falls, or turns from a read into a p/c transaction
  offer_kept : assert property (@(posedge clk) disable iff (!reset_n || !reset_edges[1]) !($past(ing_valid) && !$past(taken)) || !ing_valid || ($past(offer_np) && !offer_np) || (offer_np == $past(offer_np) && ing_hdr == $past(ing_hdr) && ing_data == $past(ing_data) && ing_last == $past(ing_last)));

endmodule
