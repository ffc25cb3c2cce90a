module reset_sync_regions #(
  parameter int REGIONS = 2
) (
  input  logic               clk,
  input  logic               rst_n_in,
  input  logic               scan_mode,
  output logic [REGIONS-1:0] rst_n_out
);

  logic stage1;
  logic stage2;

  // a two-stage synchronizer whose first stage feeds only its second
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // The synchronized reset is copied once per region, so that each copy is placed beside
  // the registers it resets and no single flop drives the whole strip. Every copy loads the
  // one synchronized value, so all regions leave reset on the same edge, one cycle after
  // the synchronizer.
  for (genvar r = 0; r < REGIONS; r++) begin : regions
    logic copy;

    always_ff @(posedge clk) begin
      copy <= stage2;
    end

    // held inactive in scan so that shift never resets a chain
    assign rst_n_out[r] = copy | scan_mode;
  end

endmodule
