// written by gen_scan_cases.py
module rob_port (core_clk, scan_clk, scan_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire clock;
  wire gated_clock;

  wire scan_mode_n;
  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q2;
  wire chain1_q0;
  wire chain1_q1;
  wire chain2_q0;
  wire chain2_q1;
  wire chain3_q0;

  AO22x1_ASAP7_75t_R clock_mux (.A1(scan_clk), .A2(scan_mode), .B1(core_clk), .B2(scan_mode_n), .Y(clock));
  INVx1_ASAP7_75t_R mode_inverter (.A(scan_mode), .Y(scan_mode_n));
  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clock), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  ICGx1_ASAP7_75t_R chain0_gate (.CLK(clock), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(gated_clock), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clock), .D(1'b0), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  assign scan_out[0] = chain0_q2;
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clock), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clock), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  assign scan_out[1] = chain1_q1;
  SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clock), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clock), .D(1'b0), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  assign scan_out[2] = chain2_q1;
  SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clock), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  assign scan_out[3] = chain3_q0;
endmodule
