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
  rows_fit_macro : assert property (@(posedge clk) ROWS <= 128);
  read_address_in_rows : assert property (@(posedge clk) !read_enable || (32'(read_address) < ROWS));
  write_address_in_rows : assert property (@(posedge clk) !write_enable || (32'(write_address) < ROWS));

endmodule
