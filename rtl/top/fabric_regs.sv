module fabric_regs #(
  parameter  int REQUEST_DEPTH = 5,
  parameter  int TAG_USED = 9,
  localparam int CREDIT_W = $clog2(REQUEST_DEPTH + 1)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // fabric pins
  output logic                fab_req_valid,
  output logic [63:0]         fab_req_hdr,
  output logic [9:0]          fab_req_tag,
  output logic [255:0]        fab_req_data,
  output logic                fab_req_last,
  input  logic                fab_req_ready,
  output logic                fab_ack_valid,
  output logic [9:0]          fab_ack_tag,
  input  logic                fab_ack_ready,
  input  logic                fab_rsp_valid,
  // verilator lint_off UNUSEDSIGNAL
  // tag bits above the port and slot are zero
  input  logic [9:0]          fab_rsp_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]          fab_rsp_status,
  input  logic [255:0]        fab_rsp_data,
  input  logic                fab_rsp_last,
  output logic                fab_rsp_ready,
  input  logic                fab_done_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]          fab_done_tag,
  // verilator lint_on UNUSEDSIGNAL
  output logic                fab_sync_req,
  input  logic                fab_sync_ack,

  // request queue
  input  logic                req_push,
  input  logic [63:0]         req_push_hdr,
  input  logic [9:0]          req_push_tag,
  input  logic [255:0]        req_push_data,
  input  logic                req_push_last,
  input  logic                credit_take,
  input  logic                credit_refund,
  output logic [CREDIT_W-1:0] credits,

  // acknowledgements
  input  logic                ack_push,
  input  logic [9:0]          ack_push_tag,
  output logic                ack_ready,

  // responses
  output logic                rsp_valid,
  output logic [TAG_USED-1:0] rsp_tag,
  output logic [3:0]          rsp_status,
  output logic [255:0]        rsp_data,
  output logic                rsp_beat,
  input  logic                rsp_store_accept,
  output logic                pc_done_valid,
  output logic [TAG_USED-1:0] pc_done_tag,

  // confirmations
  output logic                confirm_valid,
  output logic [TAG_USED-1:0] confirm_tag,

  output logic                synced
);

  localparam int RING = REQUEST_DEPTH - 1;
  localparam int RING_W = $clog2(RING);
  localparam int REQ_W = 64 + 10 + 256 + 1;
  localparam int RSP_W = TAG_USED + 4 + 256 + 1;

  typedef enum logic [1:0] {
    SYNC_RAISE,
    SYNC_DROP,
    SYNC_DONE
  } sync_state_t;

  // request ring and output register
  // Every beat lands in the ring and never passes it, so the merge from the arbiter along the
  // strip ends at a register here. The write position takes the incoming word in every cycle
  // while the ring has room, so req_push moves only the pointers and no clock gate.
  // fab_req_ready reaches only the clock gate of the output register, the ring read
  // pointer and the credit count. Every other use waits for a registered copy.
  logic [REQ_W-1:0]  ring [RING];
  logic              out_clock;
  logic [RING_W-1:0] ring_read;
  logic [RING_W-1:0] ring_write;
  logic [RING_W:0]   ring_count;
  logic [REQ_W-1:0]  req_push_word;
  logic [REQ_W-1:1]  req_out;
  logic              req_consumed;
  logic              req_out_free;
  logic              ring_empty;
  logic              ring_full;
  logic              ring_pop;

  assign req_push_word = {req_push_hdr, req_push_tag, req_push_data, req_push_last};
  assign req_consumed = fab_req_valid & fab_req_ready;
  assign req_out_free = ~fab_req_valid | req_consumed;
  assign ring_empty = ring_count == '0;
  assign ring_full = ring_count == (RING_W + 1)'(RING);
  assign ring_pop = req_out_free & ~ring_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_valid <= 1'b0;
      ring_read <= '0;
      ring_write <= '0;
      ring_count <= '0;
    end else begin
      if (req_out_free) begin
        fab_req_valid <= ~ring_empty;
      end
      if (ring_pop) begin
        ring_read <= (ring_read == RING_W'(RING - 1)) ? '0 : ring_read + 1'b1;
      end
      if (req_push) begin
        ring_write <= (ring_write == RING_W'(RING - 1)) ? '0 : ring_write + 1'b1;
      end
      ring_count <= ring_count + (RING_W + 1)'(req_push) - (RING_W + 1)'(ring_pop);
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (req_out_free),
    .scan_en   (scan_en),
    .clk_gated (out_clock)
  );

  always_ff @(posedge out_clock) begin
    req_out <= ring[ring_read][REQ_W-1:1];
  end

  // last is a control output, so unlike the data it is reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_last <= 1'b0;
    end else if (req_out_free) begin
      fab_req_last <= ~ring_empty & ring[ring_read][0];
    end
  end

  for (genvar i = 0; i < RING; i++) begin : ring_entries
    logic             entry_clock;
    logic [REQ_W-1:0] word;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (~ring_full & (ring_write == RING_W'(i))),
      .scan_en   (scan_en),
      .clk_gated (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= req_push_word;
    end

    assign ring[i] = word;
  end

  assign fab_req_hdr = req_out[REQ_W-1 -: 64];
  assign fab_req_tag = req_out[257 +: 10];
  assign fab_req_data = req_out[1 +: 256];

  // request credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(REQUEST_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(credit_take) + CREDIT_W'(credit_refund) + CREDIT_W'(req_consumed);
    end
  end

  // acknowledgement output register and skid
  logic       ack_skid_valid;
  logic [9:0] ack_skid_tag;
  logic       ack_out_free;

  assign ack_out_free = ~fab_ack_valid | fab_ack_ready;
  assign ack_ready = ~ack_skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_ack_valid <= 1'b0;
      ack_skid_valid <= 1'b0;
    end else begin
      if (ack_out_free) begin
        fab_ack_valid <= ack_skid_valid | ack_push;
        ack_skid_valid <= 1'b0;
      end else if (ack_push) begin
        ack_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ack_out_free) begin
      fab_ack_tag <= ack_skid_valid ? ack_skid_tag : ack_push_tag;
    end else if (ack_push) begin
      ack_skid_tag <= ack_push_tag;
    end
  end

  // response input register and hold register
  logic             input_valid;
  logic [RSP_W-1:0] input_word;
  logic             hold_valid;
  logic [RSP_W-1:0] hold_word;
  logic [RSP_W-1:0] head_word;
  logic             head_last;
  logic             rsp_accept;
  logic             hold_take;
  logic             input_take;
  logic             input_to_hold;
  logic             hold_valid_next;
  logic             second_beat;
  logic             rsp_posted;

  assign head_word = hold_valid ? hold_word : input_word;
  assign rsp_valid = (hold_valid | input_valid) & synced & ~rsp_posted;
  assign rsp_tag = head_word[RSP_W-1 -: TAG_USED];
  assign rsp_status = head_word[257 +: 4];
  assign rsp_data = head_word[1 +: 256];
  assign head_last = head_word[0];
  assign rsp_beat = second_beat;

  // a single-beat answer is a posted write or a completion: done at once, nothing stored
  assign rsp_posted = ~second_beat & head_last;

  // discarded while the fabric sync is open
  assign rsp_accept = ~synced | rsp_posted | rsp_store_accept;
  assign hold_take = hold_valid & rsp_accept;
  assign input_take = ~hold_valid & input_valid & rsp_accept;
  assign input_to_hold = input_valid & ~input_take & (~hold_valid | hold_take);
  assign hold_valid_next = (hold_valid & ~hold_take) | input_to_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      hold_valid <= 1'b0;
      fab_rsp_ready <= 1'b0;
      second_beat <= 1'b0;
      pc_done_valid <= 1'b0;
    end else begin
      if (fab_rsp_ready) begin
        input_valid <= fab_rsp_valid;
      end else if (input_to_hold | input_take) begin
        input_valid <= 1'b0;
      end
      hold_valid <= hold_valid_next;
      fab_rsp_ready <= ~hold_valid_next;
      if ((hold_take | input_take) & synced) begin
        second_beat <= ~second_beat & ~head_last;
      end
      pc_done_valid <= (hold_take | input_take) & synced & rsp_posted;
    end
  end

  logic input_clock;
  logic hold_clock;

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (fab_rsp_ready),
    .scan_en   (scan_en),
    .clk_gated (input_clock)
  );

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (input_to_hold),
    .scan_en   (scan_en),
    .clk_gated (hold_clock)
  );

  always_ff @(posedge input_clock) begin
    input_word <= {fab_rsp_tag[TAG_USED-1:0], fab_rsp_status, fab_rsp_data, fab_rsp_last};
  end

  always_ff @(posedge hold_clock) begin
    hold_word <= input_word;
  end

  always_ff @(posedge clk) begin
    pc_done_tag <= rsp_tag;
  end

  // confirmations
  logic       done_valid_q;
  logic [TAG_USED-1:0] done_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= fab_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_tag_q <= fab_done_tag[TAG_USED-1:0];
  end

  assign confirm_valid = done_valid_q & synced;
  assign confirm_tag = done_tag_q;

  // sync handshake after core reset
  sync_state_t sync_state;
  sync_state_t sync_state_next;
  logic        sync_ack_q;

  always_comb begin
    sync_state_next = sync_state;
    case (sync_state)
      SYNC_RAISE: begin
        if (sync_ack_q) begin
          sync_state_next = SYNC_DROP;
        end
      end
      SYNC_DROP: begin
        if (!sync_ack_q) begin
          sync_state_next = SYNC_DONE;
        end
      end
      default: begin
        sync_state_next = SYNC_DONE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_state <= SYNC_RAISE;
      sync_ack_q <= 1'b0;
      fab_sync_req <= 1'b0;
    end else begin
      sync_state <= sync_state_next;
      sync_ack_q <= fab_sync_ack;
      fab_sync_req <= sync_state_next == SYNC_RAISE;
    end
  end

  assign synced = sync_state == SYNC_DONE;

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
  ring_no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !req_push || !ring_full);
  ack_push_with_room : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !ack_push || !ack_skid_valid);

endmodule
