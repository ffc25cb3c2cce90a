// written by gen_scan_cases.py
module lubina_rob (core_clk, apb_clk, scan_clk, scan_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input apb_clk;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input [34:0] scan_in;
  output [34:0] scan_out;
  wire scan_mode_n;
  wire core_clock;
  wire apb_clock;
  wire [31:0] port_out;
  wire top0_q0;
  wire top0_q1;
  wire top1_q0;
  wire top1_q1;
  wire top1_q2;
  wire apb0_q0;

  INVx1_ASAP7_75t_R mode_inverter (.A(scan_mode), .Y(scan_mode_n));
  AO22x1_ASAP7_75t_R core_clock_mux (.A1(scan_clk), .A2(scan_mode), .B1(core_clk), .B2(scan_mode_n), .Y(core_clock));
  AO22x1_ASAP7_75t_R apb_clock_mux (.A1(scan_clk), .A2(scan_mode), .B1(apb_clk), .B2(scan_mode_n), .Y(apb_clock));
  rob_port u_port0 (.core_clk(core_clock), .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in[3:0]), .scan_out(port_out[3:0]));
  rob_port u_port1 (.core_clk(core_clock), .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in[7:4]), .scan_out(port_out[7:4]));
  rob_port u_port2 (.core_clk(core_clock), .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in[11:8]), .scan_out(port_out[11:8]));
  rob_port u_port3 (.core_clk(core_clock), .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in[15:12]), .scan_out(port_out[15:12]));
  rob_port u_port4 (.core_clk(core_clock), .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in[19:16]), .scan_out(port_out[19:16]));
  rob_port u_port5 (.core_clk(core_clock), .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in[23:20]), .scan_out(port_out[23:20]));
  rob_port u_port6 (.core_clk(core_clock), .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in[27:24]), .scan_out(port_out[27:24]));
  rob_port u_port7 (.core_clk(core_clock), .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in[31:28]), .scan_out(port_out[31:28]));
  assign scan_out[0] = port_out[0];
  assign scan_out[1] = port_out[1];
  assign scan_out[2] = port_out[2];
  assign scan_out[3] = port_out[3];
  assign scan_out[4] = port_out[4];
  assign scan_out[5] = port_out[5];
  assign scan_out[6] = port_out[6];
  assign scan_out[7] = port_out[7];
  assign scan_out[8] = port_out[8];
  assign scan_out[9] = port_out[9];
  assign scan_out[10] = port_out[10];
  assign scan_out[11] = port_out[11];
  assign scan_out[12] = port_out[12];
  assign scan_out[13] = port_out[13];
  assign scan_out[14] = port_out[14];
  assign scan_out[15] = port_out[15];
  assign scan_out[16] = port_out[16];
  assign scan_out[17] = port_out[17];
  assign scan_out[18] = port_out[18];
  assign scan_out[19] = port_out[19];
  assign scan_out[20] = port_out[20];
  assign scan_out[21] = port_out[21];
  assign scan_out[22] = port_out[22];
  assign scan_out[23] = port_out[23];
  assign scan_out[24] = port_out[24];
  assign scan_out[25] = port_out[25];
  assign scan_out[26] = port_out[26];
  assign scan_out[27] = port_out[27];
  assign scan_out[28] = port_out[28];
  assign scan_out[29] = port_out[29];
  assign scan_out[30] = port_out[30];
  assign scan_out[31] = port_out[31];
  SDFHx1_ASAP7_75t_R top0_flop0 (.CLK(core_clock), .D(1'b0), .SE(scan_en), .SI(scan_in[32]), .QN(top0_q0));
  SDFHx1_ASAP7_75t_R top0_flop1 (.CLK(core_clock), .D(1'b0), .SE(scan_en), .SI(top0_q0), .QN(top0_q1));
  assign scan_out[32] = top0_q1;
  SDFHx1_ASAP7_75t_R top1_flop0 (.CLK(core_clock), .D(1'b0), .SE(scan_en), .SI(scan_in[33]), .QN(top1_q0));
  SDFHx1_ASAP7_75t_R top1_flop1 (.CLK(core_clock), .D(1'b0), .SE(scan_en), .SI(top1_q0), .QN(top1_q1));
  SDFHx1_ASAP7_75t_R top1_flop2 (.CLK(core_clock), .D(1'b0), .SE(scan_en), .SI(top1_q1), .QN(top1_q2));
  assign scan_out[33] = top1_q2;
  SDFHx1_ASAP7_75t_R apb0_flop0 (.CLK(apb_clock), .D(1'b0), .SE(scan_en), .SI(scan_in[34]), .QN(apb0_q0));
  assign scan_out[34] = apb0_q0;
endmodule
