module tx_pack
  import lubina_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         link_reset,
  input  logic         receive_idle,
  input  logic [2:0]   port_id,
  output logic [1:0]   session,

  input  logic         ret_valid,
  input  logic [63:0]  ret_hdr,
  input  logic [255:0] ret_data,
  input  logic         ret_last,
  output logic         ret_credit,

  input  logic         pc_freed,
  input  logic         np_freed,
  input  logic [3:0]   pc_free_count,
  input  logic [3:0]   np_free_count,

  input  logic         advance,
  output logic         flit_valid,
  output logic [239:0] flit_body,

  input  logic         tx_valid,
  input  logic         tx_ready,
  input  logic         tx_init,
  input  logic [1:0]   tx_session
);

  localparam int DEPTH = RETURN_CREDITS;
  localparam int BEAT_ENTRY_W = 1 + 64 + 256;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    SECOND = 2'd1,
    TAIL   = 2'd2
  } pack_t;

  logic [2:0]   ret_write;
  logic [2:0]   read_after;
  logic [3:0]   held;
  logic [3:0]   held_next;
  logic         single_beat;
  logic [BEAT_ENTRY_W-1:0] beat_out [DEPTH];
  logic [BEAT_ENTRY_W-1:0] head;
  logic         head_valid;
  logic         head_clock;
  logic         head_last;
  logic [63:0]  head_hdr;
  logic [255:0] head_data;
  pack_t        pack_state;
  logic [159:0] carry;
  logic         carry_clock;
  logic         init_pending;
  logic [3:0]   pc_pending;
  logic [3:0]   np_pending;
  logic         credits_pending;
  logic         send_init;
  logic         send_first;
  logic         send_control;
  logic         send_second;
  logic         send_tail;
  logic         fire;
  logic         consume;
  logic [7:0]   kind;
  logic [23:0]  control;
  logic [207:0] payload;
  logic [2:0]   port_id_q;
  logic         port_reset;
  logic         port_reset_q;
  logic         episode_start;
  logic         init_offered;
  logic         init_transferred;
  logic         session_taken;
  logic [1:0]   sent_session;

  // return buffer, written from the pins
  for (genvar i = 0; i < DEPTH; i++) begin : beats
    logic                    entry_clock;
    logic [BEAT_ENTRY_W-1:0] data;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (ret_valid & (ret_write == 3'(i))),
      .scan_en   (scan_en),
      .clk_gated (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= {ret_last, ret_hdr, ret_data};
    end

    assign beat_out[i] = data;
  end

  // head register
  // a copy of the oldest beat, so that the flit and its crc start from a register and not
  // from the eight-way read mux. a beat that reaches an empty buffer goes straight in. the
  // late tx_ready reaches only the gate enable.
  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (consume | ~head_valid),
    .scan_en   (scan_en),
    .clk_gated (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= (head_valid & ~single_beat) ? beat_out[read_after] : {ret_last, ret_hdr, ret_data};
  end

  assign head_last = head[320];
  assign head_hdr = head[319:256];
  assign head_data = head[255:0];

  // static, but registered like every other port
  always_ff @(posedge clk) begin
    port_id_q <= port_id;
  end

  // flit choice
  // after a reset the credit initialization flit goes first. a result already begun is
  // finished before it, since the die takes its three flits as one transaction. its counts
  // are formed only with the receive path empty, so that no older transaction can still
  // land in a queue after them.
  assign credits_pending = (pc_pending != 4'd0) | (np_pending != 4'd0);
  assign send_init = (pack_state == IDLE) & init_pending & ~link_reset & receive_idle;
  assign send_first = (pack_state == IDLE) & ~init_pending & head_valid;
  assign send_control = (pack_state == IDLE) & ~init_pending & ~head_valid & credits_pending;
  assign send_second = (pack_state == SECOND) & head_valid;
  assign send_tail = pack_state == TAIL;
  assign flit_valid = send_init | send_first | send_control | send_second | send_tail;
  assign fire = flit_valid & advance;
  assign consume = fire & (send_first | send_second);

  // flit fields
  always_comb begin
    if (send_first) begin
      kind = KIND_START;
    end else if (send_second || send_tail) begin
      kind = KIND_DATA;
    end else begin
      kind = KIND_CONTROL;
    end
  end

  assign control = send_init ? {port_id_q, 1'b1, pc_free_count, np_free_count, 10'd0, session} : {port_id_q, 1'b0, pc_pending, np_pending, 10'd0, sent_session};

  assign payload = send_first ? {head_data[143:0], head_hdr} : send_second ? {head_data[95:0], carry[111:0]} : send_tail ? {48'd0, carry} : '0;

  assign flit_body = {kind, control, payload};

  // pack state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pack_state <= IDLE;
      ret_credit <= 1'b0;
    end else begin
      ret_credit <= consume;
      if (fire) begin
        if (send_first && !head_last) begin
          pack_state <= SECOND;
        end else if (send_second) begin
          pack_state <= TAIL;
        end else begin
          pack_state <= IDLE;
        end
      end
    end
  end

  // buffer pointers
  // the occupancy flags are registers, to keep pointer compares off the flit and head paths
  assign held_next = held + {3'd0, ret_valid} - {3'd0, consume};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret_write <= '0;
      read_after <= 3'd1;
      held <= '0;
      head_valid <= 1'b0;
      single_beat <= 1'b0;
    end else begin
      if (ret_valid) begin
        ret_write <= ret_write + 3'd1;
      end
      if (consume) begin
        read_after <= read_after + 3'd1;
      end
      held <= held_next;
      head_valid <= held_next != 4'd0;
      single_beat <= held_next == 4'd1;
    end
  end

  // upper part of each beat waits for the next flit
  clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (consume),
    .scan_en   (scan_en),
    .clk_gated (carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    carry[159:112] <= head_data[255:208];
    carry[111:0] <= (pack_state == SECOND) ? head_data[207:96] : head_data[255:144];
  end

  // credits
  // the initialization flit carries the free counts instead of the pending credits, which
  // are dropped with it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_pending <= 1'b1;
      pc_pending <= '0;
      np_pending <= '0;
    end else begin
      if (link_reset) begin
        init_pending <= 1'b1;
      end else if (fire && send_init) begin
        init_pending <= 1'b0;
      end
      pc_pending <= (fire ? 4'd0 : pc_pending) + {3'd0, pc_freed};
      np_pending <= (fire ? 4'd0 : np_pending) + {3'd0, np_freed};
    end
  end

  // link session
  // the session moves on at a reset only once the die can hold it. that is when its initialization flit has crossed
  // the pins, or at a receive reset also while it is still offered, since the transmit path runs on and the die may
  // still take it. a die that holds tx_ready low through any number of resets then never sees the count wrap.
  assign port_reset = ~reset_n | link_reset;
  assign episode_start = port_reset & ~port_reset_q;
  assign init_offered = tx_valid & tx_init & (tx_session == session);
  assign session_taken = init_transferred | (init_offered & (tx_ready | reset_n));

  // a core reset alone must not clear the session or the flag, because the die's flits in flight still carry the
  // old session and a cleared count could repeat it. with a receive reset also asserted the link is retrained and
  // nothing old can follow, so the count restarts there.
  always_ff @(posedge clk) begin
    port_reset_q <= port_reset;
    if (!reset_n && link_reset) begin
      session <= 2'd0;
      init_transferred <= 1'b0;
    end else if (episode_start && session_taken) begin
      session <= session + 2'd1;
      init_transferred <= 1'b0;
    end else if (init_offered && tx_ready) begin
      init_transferred <= 1'b1;
    end
  end

  // every other flit repeats the session of the last initialization flit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_session <= 2'd0;
    end else if (fire && send_init) begin
      sent_session <= session;
    end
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

  // the top sends a beat only with a credit
  return_buffer_bound : assert property (@(posedge clk) disable iff (!reset_n || !reset_edges[1]) !ret_valid || (held != 4'(DEPTH)));

endmodule
