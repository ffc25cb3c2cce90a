module sram_256x128 #(
  parameter int ROWS = 256
) (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .rd_out  (read_data),
    .we_in   (write_enable),
    .ce_in   (chip_enable),
    .addr_in (address),
    .wd_in   (write_data)
  );

  // the caller's row map must fit the macro
  if (ROWS > 256) begin : rows_check
    $error("sram_256x128: a map of %0d rows does not fit 256", ROWS);
  end

endmodule
