module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // assertion and release both pass the two stages, so every register sees a synchronous reset
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // held inactive in scan so that shift never resets a chain
  assign rst_n_out = stage2 | scan_mode;

endmodule
