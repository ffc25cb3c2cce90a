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
  logic [DEPTH-1:0] np_clear;
  logic [DEPTH-1:0] np_one_ahead;
  logic [2:0]      pc_next_read;
  logic [2:0]      np_next_read;
  logic [319:0]    pc_next;
  logic [255:0]    pc_upper;
  logic [63:0]     np_next;
  logic            np_next_held;
  logic            pc_offered;
  logic            np_offered;
  logic            read_kept;
  logic            offer_stays;
  logic            pc_ready;
  logic            np_ready;
  logic            head_has_data;
  logic            pc_after_ready;
  logic            np_after_ready;
  logic            after_has_data;
  logic            taken;
  logic            offer_np;
  logic            pc_pop;
  logic            np_pop;
  logic [63:0]     now_hdr;
  logic [63:0]     after_hdr;
  logic [255:0]    now_data;
  logic [255:0]    after_data;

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
    assign np_one_ahead[i] = ahead == 4'd1;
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

  // entry that each queue offers next
  // while a head is on offer, the offer register keeps it and the queue's read moves to the
  // entry behind it, so the next head can be offered in the cycle after a last beat. the
  // upper half of a 64-byte head is read apart for its second beat.
  assign pc_offered = ing_valid & ~offer_np;
  assign np_offered = ing_valid & offer_np;
  assign pc_next_read = pc_read + {2'd0, pc_offered};
  assign np_next_read = np_read + {2'd0, np_offered};
  assign pc_next = pc_entry_out[pc_next_read][319:0];
  assign pc_upper = pc_entry_out[pc_read][575:320];
  assign np_next = np_entry_out[np_next_read];
  assign np_next_held = ing_np_hold[np_next[2]];

  // choice without a transfer, older head first
  // a read that is not held goes ahead of the p/c head once no older p/c transaction is left.
  // a p/c offer still standing is kept until taken, because the top may have granted it in
  // this cycle and a read has stricter issue rules.
  assign read_kept = np_offered & ~ing_np_hold[ing_hdr[2]];
  assign offer_stays = pc_offered | read_kept;
  assign pc_ready = pc_count != 4'd0;
  assign np_ready = ~np_offered & (np_count != 4'd0) & np_clear[np_next_read] & ~np_next_held;
  assign head_has_data = pc_ready & ~np_ready & pc_next[3];

  // choice after a last beat
  assign pc_after_ready = pc_count > {3'd0, pc_offered};
  assign np_after_ready = (np_count > {3'd0, np_offered}) & (np_clear[np_next_read] | (pc_offered & np_one_ahead[np_next_read])) & ~np_next_held;
  assign after_has_data = pc_after_ready & ~np_after_ready & pc_next[3];

  // offer register
  // ing_ready arrives late, so every offer bit uses it in one gate only. an empty offer's
  // contents are free.
  assign now_hdr = offer_stays ? ing_hdr : (np_ready ? np_next : pc_next[63:0]);
  assign after_hdr = ing_last ? (np_after_ready ? np_next : pc_next[63:0]) : ing_hdr;
  assign now_data = offer_stays ? ing_data : (head_has_data ? pc_next[319:64] : '0);
  assign after_data = ing_last ? (after_has_data ? pc_next[319:64] : '0) : pc_upper;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ing_valid <= 1'b0;
    end else begin
      ing_valid <= taken ? (~ing_last | pc_after_ready | np_after_ready) : (offer_stays | pc_ready | np_ready);
    end
  end

  always_ff @(posedge clk) begin
    offer_np <= taken ? (ing_last & np_after_ready) : (read_kept | (~pc_offered & np_ready));
    ing_hdr <= taken ? after_hdr : now_hdr;
    ing_last <= taken ? (~ing_last | ~after_has_data) : (offer_stays ? ing_last : ~head_has_data);
    ing_data <= taken ? after_data : now_data;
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

  // the top grants from its registered view of the offer, so without a transfer the offer
  // stays, falls, or turns from a read into a p/c transaction
  offer_kept : assert property (@(posedge clk) disable iff (!reset_n || !reset_edges[1]) !($past(ing_valid) && !$past(taken)) || !ing_valid || ($past(offer_np) && !offer_np) || (offer_np == $past(offer_np) && ing_hdr == $past(ing_hdr) && ing_data == $past(ing_data) && ing_last == $past(ing_last)));

  // the offer register holds the head of its queue, which the queue's own read no longer shows
  offer_is_head : assert property (@(posedge clk) disable iff (!reset_n || !reset_edges[1]) !ing_valid || (offer_np ? (np_count != 4'd0 && ing_hdr == np_entry_out[np_read] && ing_last && ing_data == '0) : (pc_count != 4'd0 && ing_hdr == pc_entry_out[pc_read][63:0] && (ing_hdr[3] ? ing_data == (ing_last ? pc_entry_out[pc_read][575:320] : pc_entry_out[pc_read][319:64]) : (ing_last && ing_data == '0)))));

endmodule
