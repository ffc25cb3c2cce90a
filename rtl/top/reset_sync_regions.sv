module reset_sync_regions #(
  parameter int REGIONS = 2
) (
  input  logic               clk,
  input  logic               rst_n_in,
  input  logic               scan_mode,
  output logic [REGIONS-1:0] rst_n_out
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
  end

  // The second stage is repeated once per region, so that each copy is placed beside the
  // registers it resets and no single flop drives the whole strip. Every copy follows the
  // same first stage, so all regions leave reset on the same edge.
  for (genvar r = 0; r < REGIONS; r++) begin : regions
    logic stage2;

    always_ff @(posedge clk) begin
      stage2 <= stage1;
    end

    // held inactive in scan so that shift never resets a chain
    assign rst_n_out[r] = stage2 | scan_mode;
  end

endmodule
