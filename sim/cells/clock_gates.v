// Simulation models of the kit's integrated clock gates, for the netlist simulations. The
// Liberty views describe these cells by a state table (latch_posedge_precontrol), which a
// Liberty reader does not turn into logic, so each is written here from that description: a
// latch that is open while CLK is low and takes ENA or SE, and GCLK as CLK and the latch. The
// drive strengths share one function.
`define CLOCK_GATE_MODEL(name) \
module name (output wire GCLK, input wire CLK, input wire ENA, input wire SE); \
  reg enable; \
  always @* if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`CLOCK_GATE_MODEL(ICGx1_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx2_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx3_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx4_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx5_ASAP7_75t_R)
