module stream_window #(
  parameter  int ENTRIES_PER_PORT = 48,
  localparam int SLOT_W = $clog2(ENTRIES_PER_PORT),
  localparam int COUNT_W = $clog2(ENTRIES_PER_PORT + 1)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // new posted write or completion of this stream
  input  logic              append_valid,
  input  logic [SLOT_W-1:0] append_slot,
  input  logic              append_posted,
  input  logic [3:0]        append_bucket,

  // responses and confirmations of this port
  input  logic              done_valid,
  input  logic [SLOT_W-1:0] done_slot,
  input  logic              confirm_valid,
  input  logic [SLOT_W-1:0] confirm_slot,
  output logic              confirm_match,
  output logic              confirm_posted,
  output logic [3:0]        confirm_bucket,

  // acknowledgement
  output logic              ack_valid,
  output logic [SLOT_W-1:0] ack_slot,
  input  logic              ack_grant,

  // slot return
  output logic              free_valid,
  output logic [SLOT_W-1:0] free_slot,
  input  logic              free_ack,

  // list beyond the window
  output logic              refill_request,
  input  logic              refill_grant,
  output logic              link_read_valid,
  output logic [SLOT_W-1:0] link_read_slot,
  input  logic              link_return_valid,
  input  logic [SLOT_W-1:0] link_return_slot,
  input  logic              link_return_posted,
  input  logic [3:0]        link_return_bucket,
  input  logic              link_return_done,
  output logic              link_write_valid
);

  localparam int W = 8;

  // window positions in age order, position 0 is the head
  logic [W-1:0][SLOT_W-1:0] slot;
  logic [W-1:0][3:0]        bucket;
  logic [W-1:0]             posted;
  logic [W-1:0][1:0]        state;
  logic [W-1:0]             filled;

  // position state, each step taken once: waiting, done, acknowledged, confirmed
  localparam logic [1:0] WAITING = 2'd0;
  localparam logic [1:0] DONE = 2'd1;
  localparam logic [1:0] ACKED = 2'd2;
  localparam logic [1:0] CONFIRMED = 2'd3;

  logic [W-1:0] done;
  logic [W-1:0] confirmed;

  for (genvar i = 0; i < W; i++) begin : flags
    assign done[i] = state[i] == DONE;
    assign confirmed[i] = state[i] == CONFIRMED;
  end

  // scan
  logic [W-1:0] live;
  logic [W-1:0] blocking;
  logic [W-1:0] blocked;
  logic [W-1:0] eligible;
  logic [2:0]   ack_place;

  for (genvar i = 0; i < W; i++) begin : order
    assign live[i] = filled[i];

    // an entry waits for every older posted write of the window to be confirmed
    assign blocked[i] = (blocking & W'((1 << i) - 1)) != '0;
  end

  assign blocking = live & posted & ~confirmed;
  assign eligible = live & done & ~blocked;

  always_comb begin
    ack_place = '0;
    for (int i = W - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        ack_place = 3'(i);
      end
    end
  end

  assign ack_valid = |eligible;

  // head advance: a confirmed head leaves in the cycle its slot goes back to the free list
  // The free list takes every offer in the cycle it is made, so the head moves on its own
  // offer and free_ack, which comes back from the far end of the strip, only checks it.
  logic shift;

  assign free_valid = live[0] & confirmed[0];
  assign free_slot = slot[0];
  assign shift = free_valid;

  // The choice over the streams is made from last cycle's requests, so the position and slot
  // are registered with them. The position follows a head advance. It stays eligible until
  // it is acknowledged, since positions only fill behind the youngest entry.
  logic [2:0] chosen_place;

  always_ff @(posedge clk) begin
    chosen_place <= ack_place - 3'(shift);
    ack_slot <= slot[ack_place];
  end

  // list beyond the window
  logic [COUNT_W-1:0] list_count;
  logic [SLOT_W-1:0]  list_head_slot;
  logic               list_head_posted;
  logic [3:0]         list_head_bucket;
  logic               list_head_done;
  logic               list_head_loaded;
  logic               room;
  logic               direct;
  logic               to_list;
  logic               take;
  logic               list_single;
  logic               list_empty;
  logic               new_head;

  assign room = ~filled[W-1];
  assign list_empty = list_count == '0;
  assign list_single = list_count == COUNT_W'(1);
  assign refill_request = room & list_head_loaded & ~list_empty;
  assign take = refill_grant;
  assign direct = append_valid & list_empty & room;
  assign to_list = append_valid & ~direct;
  assign new_head = to_list & (list_empty | (take & list_single));
  assign link_read_valid = take & ~list_single;
  assign link_read_slot = list_head_slot;
  assign link_write_valid = to_list & ~new_head;

  // window write behind the youngest entry
  logic              write;
  logic [SLOT_W-1:0] write_slot;
  logic              write_posted;
  logic [3:0]        write_bucket;
  logic              write_done;

  assign write = direct | take;
  assign write_slot = direct ? append_slot : list_head_slot;
  assign write_posted = direct ? append_posted : list_head_posted;
  assign write_bucket = direct ? append_bucket : list_head_bucket;
  assign write_done = (done_valid & (done_slot == write_slot)) | (take & list_head_done);

  // events on the present positions
  logic [W-1:0][1:0] state_now;
  logic [W-1:0]      confirm_hit;

  for (genvar i = 0; i < W; i++) begin : events
    logic done_hit;
    logic ack_hit;

    assign done_hit = done_valid & live[i] & (state[i] == WAITING) & (slot[i] == done_slot);
    assign ack_hit = ack_grant & (chosen_place == 3'(i));
    assign confirm_hit[i] = confirm_valid & live[i] & (state[i] == ACKED) & (slot[i] == confirm_slot);

    always_comb begin
      state_now[i] = state[i];
      if (done_hit) begin
        state_now[i] = DONE;
      end
      if (ack_hit) begin
        state_now[i] = ACKED;
      end
      if (confirm_hit[i]) begin
        state_now[i] = CONFIRMED;
      end
    end
  end

  // occupancy is kept as a thermometer, so that each position finds the write position
  // with one gate instead of a compare of the count
  logic [W:0] count_is;

  assign count_is[0] = ~filled[0];
  assign count_is[W] = filled[W-1];

  for (genvar i = 1; i < W; i++) begin : counts
    assign count_is[i] = filled[i-1] & ~filled[i];
  end

  for (genvar i = 0; i < W; i++) begin : places
    localparam int NEXT = (i + 1) % W;

    logic              written;
    logic              moved;
    logic              place_clock;
    logic [SLOT_W-1:0] place_slot;
    logic              place_posted;
    logic [3:0]        place_bucket;

    assign written = write & (shift ? count_is[i + 1] : count_is[i]);
    assign moved = shift & (i != W - 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i] <= WAITING;
      end else if (written) begin
        state[i] <= write_done ? DONE : WAITING;
      end else if (moved) begin
        state[i] <= state_now[NEXT];
      end else begin
        state[i] <= state_now[i];
      end
    end

    clock_gate u_place_gate (
      .clk       (clk),
      .enable    (written | moved),
      .scan_en   (scan_en),
      .clk_gated (place_clock)
    );

    always_ff @(posedge place_clock) begin
      place_slot <= written ? write_slot : slot[NEXT];
      place_posted <= written ? write_posted : posted[NEXT];
      place_bucket <= written ? write_bucket : bucket[NEXT];
    end

    assign slot[i] = place_slot;
    assign posted[i] = place_posted;
    assign bucket[i] = place_bucket;
  end

  always_comb begin
    confirm_posted = 1'b0;
    confirm_bucket = '0;
    for (int i = 0; i < W; i++) begin
      if (confirm_hit[i]) begin
        confirm_posted = confirm_posted | posted[i];
        confirm_bucket = confirm_bucket | bucket[i];
      end
    end
  end

  assign confirm_match = |confirm_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      if (write && !shift) begin
        filled <= {filled[W-2:0], 1'b1};
      end else if (shift && !write) begin
        filled <= {1'b0, filled[W-1:1]};
      end
    end
  end

  // list registers
  // The tracker's done flag for a returned link word comes one cycle after the word, and the
  // head takes it then. A returned head is not taken in that cycle: its refill request rises
  // with list_head_loaded, and the grant follows the request by a cycle.
  logic return_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count <= '0;
      list_head_loaded <= 1'b1;
      return_seen <= 1'b0;
    end else begin
      list_count <= list_count + COUNT_W'(to_list) - COUNT_W'(take);
      return_seen <= link_return_valid;
      if (link_read_valid) begin
        list_head_loaded <= 1'b0;
      end else if (link_return_valid) begin
        list_head_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_head) begin
      list_head_slot <= append_slot;
      list_head_posted <= append_posted;
      list_head_bucket <= append_bucket;
      list_head_done <= done_valid & (done_slot == append_slot);
    end else if (link_return_valid) begin
      list_head_slot <= link_return_slot;
      list_head_posted <= link_return_posted;
      list_head_bucket <= link_return_bucket;
      list_head_done <= done_valid & (done_slot == link_return_slot);
    end else if ((return_seen && link_return_done) || (done_valid && done_slot == list_head_slot)) begin
      list_head_done <= 1'b1;
    end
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
  chosen_eligible : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !ack_grant || eligible[chosen_place]);
  window_fits : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((filled & (filled + 1'b1)) == '0) && !(write && !shift && filled[W-1]));
  grant_finds_request : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !refill_grant || refill_request);
  free_offer_taken : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) free_ack == free_valid);
  one_confirm_match : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((confirm_hit & (confirm_hit - 1'b1)) == '0));
  done_before_take : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !return_seen || !(take || new_head || link_return_valid));
  return_only_pending : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !link_return_valid || !list_head_loaded);

endmodule
