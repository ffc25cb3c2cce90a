module rf_128x64 #(
  parameter int ROWS = 128
) (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // the caller's row map must fit the macro
  if (ROWS > 128) begin : rows_check
    $error("rf_128x64: a map of %0d rows does not fit 128", ROWS);
  end

endmodule
