module return_xbar #(
  parameter  int ENTRIES_PER_PORT = 48,
  localparam int SLICES = ENTRIES_PER_PORT / 16,
  localparam int SLICE_W = $clog2(SLICES),
  localparam int HDR_VAR_W = 59
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // beats leaving the banks
  input  logic                     beat_valid,
  input  logic [2:0]               beat_port,
  input  logic [SLICE_W-1:0]       beat_slice,
  input  logic                     beat_last,
  input  logic [SLICES-1:0][255:0] bank_data,
  // verilator lint_off UNUSEDSIGNAL
  // the type field and spare bits are not needed for a read result
  input  logic [SLICES-1:0][63:0]  attr_data,
  // verilator lint_on UNUSEDSIGNAL

  // return credits
  input  logic                     select_valid,
  input  logic [2:0]               select_port,
  input  logic [7:0]               ret_credit,
  output logic [7:0]               credit_ok,

  // bus to the partitions, one copy per pair of ports
  output logic [7:0]               ret_valid,
  output logic [3:0][63:0]         ret_hdr,
  output logic [3:0][255:0]        ret_data,
  output logic [3:0]               ret_last
);

  // checks wait for two edges in reset, because a random start can show rst_n high
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_edges = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= {reset_edges[0], 1'b1};
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] attributes;
  // verilator lint_on UNUSEDSIGNAL
  logic [HDR_VAR_W-1:0] result_header;

  // Completion header: type 2, 64 bytes, read status. Only its 59 variable bits are
  // registered; the constant fields (type in bits 1:0, bit 3, bits 17:16) are driven
  // straight onto ret_hdr, so that no register holds a constant.
  assign attributes = attr_data[beat_slice];
  assign result_header = {attributes[45:0], attributes[60:57], attributes[53:46], attributes[54]};

  // central bus register beside the banks
  logic         bus_valid;
  logic [2:0]   bus_port;
  logic [HDR_VAR_W-1:0] bus_hdr;
  logic [255:0] bus_data;
  logic         bus_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_port <= beat_port;
  end

  logic data_clock;
  logic header_clock;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .clk_gated (data_clock)
  );

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (beat_valid & ~beat_last),
    .scan_en   (scan_en),
    .clk_gated (header_clock)
  );

  always_ff @(posedge data_clock) begin
    bus_data <= bank_data[beat_slice];
    bus_last <= beat_last;
  end

  always_ff @(posedge header_clock) begin
    bus_hdr <= result_header;
  end

  // One register copy beside each pair of partitions drives their ret pins. A single
  // driver across the strip missed the partitions' input budget at the far ends.
  for (genvar k = 0; k < 4; k++) begin : pairs
    logic         mine;
    logic         pair_data_clock;
    logic         pair_header_clock;
    logic [HDR_VAR_W-1:0] hdr;
    logic [255:0] data;
    logic         last;

    assign mine = bus_valid & (bus_port[2:1] == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ret_valid[2 * k] <= 1'b0;
        ret_valid[2 * k + 1] <= 1'b0;
      end else begin
        ret_valid[2 * k] <= mine & ~bus_port[0];
        ret_valid[2 * k + 1] <= mine & bus_port[0];
      end
    end

    clock_gate u_pair_data_gate (
      .clk       (clk),
      .enable    (mine),
      .scan_en   (scan_en),
      .clk_gated (pair_data_clock)
    );

    clock_gate u_pair_header_gate (
      .clk       (clk),
      .enable    (mine & ~bus_last),
      .scan_en   (scan_en),
      .clk_gated (pair_header_clock)
    );

    always_ff @(posedge pair_data_clock) begin
      data <= bus_data;
      last <= bus_last;
    end

    always_ff @(posedge pair_header_clock) begin
      hdr <= bus_hdr;
    end

    assign ret_hdr[k] = {hdr[58:13], 2'b00, hdr[12:9], hdr[8:1], 1'b1, hdr[0], lubina_pkg::TYPE_COMPLETION};
    assign ret_data[k] = data;
    assign ret_last[k] = last;
  end

  // a read is started only with room for both beats in its port's return buffer
  logic [7:0]      credit_in;
  logic [7:0][3:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= ret_credit;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : ports
    logic spend;

    assign spend = select_valid & (select_port == 3'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[p] <= 4'(lubina_pkg::RETURN_CREDITS);
      end else begin
        credits[p] <= credits[p] + 4'(credit_in[p]) - (spend ? 4'd2 : 4'd0);
      end
    end

    assign credit_ok[p] = credits[p] >= 4'd2;

    credit_bound : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) (credits[p] <= 4'(lubina_pkg::RETURN_CREDITS)));
  end

endmodule
