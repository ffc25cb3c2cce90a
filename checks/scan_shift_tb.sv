`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  // In shift mode every domain takes scan_clk through its mux; the partition also
  // receives it on core_clk, as the top delivers it there.
  logic clock = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  always #5 clock = ~clock;

  `DUT dut (
    .core_clk  (clock),
    .scan_clk  (clock),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // a random bit into every chain each cycle, changed at the falling edge
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT end");
    $finish;
  end

endmodule
