module flit_check (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [255:0] in_flit,
  input  logic         in_mismatch,
  input  logic [1:0]   session,

  output logic         out_valid,
  output logic [7:0]   out_kind,
  output logic [207:0] out_payload,
  output logic         out_crc_error,
  output logic         out_mismatch,
  output logic         out_stale
);

  logic [15:0] crc;
  logic        crc_error;
  logic        body_clock;

  crc16_parallel u_crc (
    .bits (in_flit[239:0]),
    .crc  (crc)
  );

  assign crc_error = crc != in_flit[255:240];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_crc_error <= 1'b0;
      out_mismatch <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_crc_error <= in_valid & crc_error;
      out_mismatch <= in_mismatch;
    end
  end

  // body register
  clock_gate u_body_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .clk_gated (body_clock)
  );

  // apart from the session, the control field is not checked on receive
  always_ff @(posedge body_clock) begin
    out_kind <= in_flit[239:232];
    out_payload <= in_flit[207:0];
    out_stale <= in_flit[209:208] != session;
  end

endmodule
