module tx_crc (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         flit_valid,
  input  logic [239:0] flit_body,
  output logic         advance,

  output logic         tx_valid,
  output logic [255:0] tx_data,
  input  logic         tx_ready,
  output logic [15:0]  sent_count
);

  logic [15:0] crc;
  logic        flit_clock;

  crc16_parallel u_crc (
    .bits (flit_body),
    .crc  (crc)
  );

  assign advance = ~tx_valid | tx_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_valid <= 1'b0;
    end else if (advance) begin
      tx_valid <= flit_valid;
    end
  end

  // transmit register
  clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (advance & flit_valid),
    .scan_en   (scan_en),
    .clk_gated (flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    tx_data <= {crc, flit_body};
  end

  // sent flits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_count <= '0;
    end else if (tx_valid && tx_ready) begin
      sent_count <= sent_count + 16'd1;
    end
  end

endmodule
