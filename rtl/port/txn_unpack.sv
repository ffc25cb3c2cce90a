module txn_unpack
  import lubina_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         flit_valid,
  input  logic [7:0]   flit_kind,
  input  logic [207:0] flit_payload,
  input  logic         flit_crc_error,
  input  logic         flit_mismatch,
  input  logic         flit_stale,

  input  logic         error_state,
  input  logic         pc_full,
  input  logic         np_full,

  output logic         pc_push,
  output logic         np_push,
  output logic [63:0]  push_hdr,
  output logic [511:0] push_data,
  output logic         flit_error,
  output logic [2:0]   flit_cause,
  output logic         idle
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    FIRST  = 2'd1,
    SECOND = 2'd2
  } open_t;

  open_t       open_state;
  logic [63:0] header;
  logic [1:0]  header_type;
  logic        has_data;
  logic        is_start;
  logic        is_data;
  logic        header_bad;
  logic        malformed;
  logic        active;
  logic        good;
  logic        complete;
  logic        read_request;
  logic        queue_overflow;
  logic        open_first;
  logic        open_second;
  logic [63:0]  assembled_hdr;
  logic [143:0] assembled_first;
  logic [207:0] assembled_middle;
  logic        head_clock;
  logic        middle_clock;

  // decode
  // header bits [17:16] carry the die's copy of the session for the marker search, and are cleared here because
  // the top expects them zero
  assign header = {flit_payload[63:18], 2'b00, flit_payload[15:0]};
  assign header_type = header[1:0];
  assign has_data = header[3];
  assign is_start = flit_kind == KIND_START;
  assign is_data = flit_kind == KIND_DATA;
  assign header_bad = (header_type == 2'd3) | ((header_type == TYPE_READ) & has_data) | ((header_type == TYPE_POSTED) & ~has_data);

  // malformed flits
  // the marker search has dropped every flit of an older session ahead of the port's marker, so one seen here is
  // an error
  assign malformed = (~is_start & ~is_data) | (is_start & (open_state != IDLE)) | (is_start & header_bad) | (is_data & (open_state == IDLE)) | flit_stale;

  assign complete = (is_start & ~has_data) | (is_data & (open_state == SECOND));
  assign read_request = (open_state == IDLE) & (header_type == TYPE_READ);
  assign queue_overflow = complete & ~malformed & (read_request ? np_full : pc_full);

  // no push while a link reset is seen here, so a receive reset keeps exactly the
  // transactions completed before it reached the core side
  assign active = reset_n & flit_valid & ~error_state;
  assign good = active & ~flit_crc_error & ~flit_mismatch & ~malformed & ~queue_overflow;
  assign pc_push = good & complete & ~read_request;
  assign np_push = good & complete & read_request;

  // error cause, lowest code first
  assign flit_error = active & (flit_crc_error | flit_mismatch | malformed | queue_overflow);

  always_comb begin
    if (flit_crc_error) begin
      flit_cause = CAUSE_CRC;
    end else if (flit_mismatch) begin
      flit_cause = CAUSE_MARKER;
    end else if (queue_overflow) begin
      flit_cause = CAUSE_OVERFLOW;
    end else begin
      flit_cause = CAUSE_MALFORMED;
    end
  end

  // transaction state
  assign open_first = good & is_start & has_data;
  assign open_second = good & is_data & (open_state == FIRST);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_state <= IDLE;
    end else if (good) begin
      if (open_first) begin
        open_state <= FIRST;
      end else if (open_second) begin
        open_state <= SECOND;
      end else begin
        open_state <= IDLE;
      end
    end
  end

  assign idle = open_state == IDLE;

  // assembly registers
  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (open_first),
    .scan_en   (scan_en),
    .clk_gated (head_clock)
  );

  always_ff @(posedge head_clock) begin
    assembled_hdr <= header;
    assembled_first <= flit_payload[207:64];
  end

  clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (open_second),
    .scan_en   (scan_en),
    .clk_gated (middle_clock)
  );

  always_ff @(posedge middle_clock) begin
    assembled_middle <= flit_payload;
  end

  // queue write data
  assign push_hdr = (open_state == IDLE) ? header : assembled_hdr;
  assign push_data = {flit_payload[159:0], assembled_middle, assembled_first};

endmodule
