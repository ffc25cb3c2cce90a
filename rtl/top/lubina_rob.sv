module lubina_rob #(
  parameter int ENTRIES_PER_PORT = 48
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // chains 32 to 34 belong to the top and are stitched after synthesis
  input  logic [34:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [34:0]  scan_out,

  input  logic         p0_rx_a_clk,
  input  logic         p0_rx_a_rst_n,
  input  logic [63:0]  p0_rx_a_data,
  input  logic         p0_rx_a_valid,
  input  logic         p0_rx_a_start,
  input  logic         p0_rx_b_clk,
  input  logic         p0_rx_b_rst_n,
  input  logic [63:0]  p0_rx_b_data,
  input  logic         p0_rx_b_valid,
  input  logic         p0_rx_b_start,
  output logic         p0_tx_valid,
  output logic [255:0] p0_tx_data,
  input  logic         p0_tx_ready,

  input  logic         p1_rx_a_clk,
  input  logic         p1_rx_a_rst_n,
  input  logic [63:0]  p1_rx_a_data,
  input  logic         p1_rx_a_valid,
  input  logic         p1_rx_a_start,
  input  logic         p1_rx_b_clk,
  input  logic         p1_rx_b_rst_n,
  input  logic [63:0]  p1_rx_b_data,
  input  logic         p1_rx_b_valid,
  input  logic         p1_rx_b_start,
  output logic         p1_tx_valid,
  output logic [255:0] p1_tx_data,
  input  logic         p1_tx_ready,

  input  logic         p2_rx_a_clk,
  input  logic         p2_rx_a_rst_n,
  input  logic [63:0]  p2_rx_a_data,
  input  logic         p2_rx_a_valid,
  input  logic         p2_rx_a_start,
  input  logic         p2_rx_b_clk,
  input  logic         p2_rx_b_rst_n,
  input  logic [63:0]  p2_rx_b_data,
  input  logic         p2_rx_b_valid,
  input  logic         p2_rx_b_start,
  output logic         p2_tx_valid,
  output logic [255:0] p2_tx_data,
  input  logic         p2_tx_ready,

  input  logic         p3_rx_a_clk,
  input  logic         p3_rx_a_rst_n,
  input  logic [63:0]  p3_rx_a_data,
  input  logic         p3_rx_a_valid,
  input  logic         p3_rx_a_start,
  input  logic         p3_rx_b_clk,
  input  logic         p3_rx_b_rst_n,
  input  logic [63:0]  p3_rx_b_data,
  input  logic         p3_rx_b_valid,
  input  logic         p3_rx_b_start,
  output logic         p3_tx_valid,
  output logic [255:0] p3_tx_data,
  input  logic         p3_tx_ready,

  input  logic         p4_rx_a_clk,
  input  logic         p4_rx_a_rst_n,
  input  logic [63:0]  p4_rx_a_data,
  input  logic         p4_rx_a_valid,
  input  logic         p4_rx_a_start,
  input  logic         p4_rx_b_clk,
  input  logic         p4_rx_b_rst_n,
  input  logic [63:0]  p4_rx_b_data,
  input  logic         p4_rx_b_valid,
  input  logic         p4_rx_b_start,
  output logic         p4_tx_valid,
  output logic [255:0] p4_tx_data,
  input  logic         p4_tx_ready,

  input  logic         p5_rx_a_clk,
  input  logic         p5_rx_a_rst_n,
  input  logic [63:0]  p5_rx_a_data,
  input  logic         p5_rx_a_valid,
  input  logic         p5_rx_a_start,
  input  logic         p5_rx_b_clk,
  input  logic         p5_rx_b_rst_n,
  input  logic [63:0]  p5_rx_b_data,
  input  logic         p5_rx_b_valid,
  input  logic         p5_rx_b_start,
  output logic         p5_tx_valid,
  output logic [255:0] p5_tx_data,
  input  logic         p5_tx_ready,

  input  logic         p6_rx_a_clk,
  input  logic         p6_rx_a_rst_n,
  input  logic [63:0]  p6_rx_a_data,
  input  logic         p6_rx_a_valid,
  input  logic         p6_rx_a_start,
  input  logic         p6_rx_b_clk,
  input  logic         p6_rx_b_rst_n,
  input  logic [63:0]  p6_rx_b_data,
  input  logic         p6_rx_b_valid,
  input  logic         p6_rx_b_start,
  output logic         p6_tx_valid,
  output logic [255:0] p6_tx_data,
  input  logic         p6_tx_ready,

  input  logic         p7_rx_a_clk,
  input  logic         p7_rx_a_rst_n,
  input  logic [63:0]  p7_rx_a_data,
  input  logic         p7_rx_a_valid,
  input  logic         p7_rx_a_start,
  input  logic         p7_rx_b_clk,
  input  logic         p7_rx_b_rst_n,
  input  logic [63:0]  p7_rx_b_data,
  input  logic         p7_rx_b_valid,
  input  logic         p7_rx_b_start,
  output logic         p7_tx_valid,
  output logic [255:0] p7_tx_data,
  input  logic         p7_tx_ready,

  output logic         fab_req_valid,
  output logic [63:0]  fab_req_hdr,
  output logic [9:0]   fab_req_tag,
  output logic [255:0] fab_req_data,
  output logic         fab_req_last,
  input  logic         fab_req_ready,
  output logic         fab_ack_valid,
  output logic [9:0]   fab_ack_tag,
  input  logic         fab_ack_ready,
  input  logic         fab_rsp_valid,
  input  logic [9:0]   fab_rsp_tag,
  input  logic [3:0]   fab_rsp_status,
  input  logic [255:0] fab_rsp_data,
  input  logic         fab_rsp_last,
  output logic         fab_rsp_ready,
  input  logic         fab_done_valid,
  input  logic [9:0]   fab_done_tag,
  output logic         fab_sync_req,
  input  logic         fab_sync_ack,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int SLOT_W = $clog2(ENTRIES_PER_PORT);
  localparam int SLICES = ENTRIES_PER_PORT / 16;
  localparam int SLICE_W = $clog2(SLICES);
  localparam int E = ENTRIES_PER_PORT;
  localparam int REQUEST_DEPTH = 5;
  localparam int CREDIT_W = $clog2(REQUEST_DEPTH + 1);

  // clocks and resets
  logic core_clock;
  logic apb_clock;
  logic [21:0] core_reset_n;
  logic apb_reset_n;
  logic core_up;

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_apb_clock_mux (
    .clk_func  (apb_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clock)
  );

  // one copy of the synchronized core reset per unit, in the order of the instances below:
  // fabric registers, arbiter, issue, hazard filter, free lists, tracker, result store,
  // retire unit, return crossbar and the core side of the apb registers. Then one copy for
  // each port's hazard buckets and held read, and one for each group of four stream windows.
  reset_sync_regions #(
    .REGIONS (22)
  ) u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  reset_sync u_core_reset_to_apb (
    .clk       (apb_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_up)
  );

  assign scan_out = '0;

  // partitions
  logic [7:0]        ing_valid;
  logic [7:0][63:0]  ing_hdr;
  logic [7:0][255:0] ing_data;
  logic [7:0]        ing_last;
  logic [7:0]        ing_ready;
  logic [7:0][1:0]   np_hold;
  logic [7:0]        ret_valid;
  logic [3:0][63:0]  ret_hdr;
  logic [3:0][255:0] ret_data;
  logic [3:0]        ret_last;
  logic [7:0]        ret_credit;
  logic [7:0]        rx_error;
  logic [7:0][2:0]   rx_cause;
  logic [7:0][15:0]  rx_count;
  logic [7:0][15:0]  tx_count;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0][3:0]   port_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // Each partition's scan_clk pin takes the muxed core clock, which carries scan_clk in shift,
  // so that the layout can drive it from the same tap as the core_clk pin and the partition's
  // receive and core registers shift on one clock edge.
  rob_port u_port0 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .rx_a_clk     (p0_rx_a_clk),
    .rx_a_rst_n   (p0_rx_a_rst_n),
    .rx_a_data    (p0_rx_a_data),
    .rx_a_valid   (p0_rx_a_valid),
    .rx_a_start   (p0_rx_a_start),
    .rx_b_clk     (p0_rx_b_clk),
    .rx_b_rst_n   (p0_rx_b_rst_n),
    .rx_b_data    (p0_rx_b_data),
    .rx_b_valid   (p0_rx_b_valid),
    .rx_b_start   (p0_rx_b_start),
    .tx_valid     (p0_tx_valid),
    .tx_data      (p0_tx_data),
    .tx_ready     (p0_tx_ready),
    .ing_valid    (ing_valid[0]),
    .ing_hdr      (ing_hdr[0]),
    .ing_data     (ing_data[0]),
    .ing_last     (ing_last[0]),
    .ing_ready    (ing_ready[0]),
    .ing_np_hold  (np_hold[0]),
    .ret_valid    (ret_valid[0]),
    .ret_hdr      (ret_hdr[0]),
    .ret_data     (ret_data[0]),
    .ret_last     (ret_last[0]),
    .ret_credit   (ret_credit[0]),
    .cfg_port_id  (3'd0),
    .sts_rx_error (rx_error[0]),
    .sts_rx_cause (rx_cause[0]),
    .sts_rx_count (rx_count[0]),
    .sts_tx_count (tx_count[0]),
    .scan_clk     (core_clock),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (port_scan_out[0])
  );

  rob_port u_port1 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .rx_a_clk     (p1_rx_a_clk),
    .rx_a_rst_n   (p1_rx_a_rst_n),
    .rx_a_data    (p1_rx_a_data),
    .rx_a_valid   (p1_rx_a_valid),
    .rx_a_start   (p1_rx_a_start),
    .rx_b_clk     (p1_rx_b_clk),
    .rx_b_rst_n   (p1_rx_b_rst_n),
    .rx_b_data    (p1_rx_b_data),
    .rx_b_valid   (p1_rx_b_valid),
    .rx_b_start   (p1_rx_b_start),
    .tx_valid     (p1_tx_valid),
    .tx_data      (p1_tx_data),
    .tx_ready     (p1_tx_ready),
    .ing_valid    (ing_valid[1]),
    .ing_hdr      (ing_hdr[1]),
    .ing_data     (ing_data[1]),
    .ing_last     (ing_last[1]),
    .ing_ready    (ing_ready[1]),
    .ing_np_hold  (np_hold[1]),
    .ret_valid    (ret_valid[1]),
    .ret_hdr      (ret_hdr[0]),
    .ret_data     (ret_data[0]),
    .ret_last     (ret_last[0]),
    .ret_credit   (ret_credit[1]),
    .cfg_port_id  (3'd1),
    .sts_rx_error (rx_error[1]),
    .sts_rx_cause (rx_cause[1]),
    .sts_rx_count (rx_count[1]),
    .sts_tx_count (tx_count[1]),
    .scan_clk     (core_clock),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (port_scan_out[1])
  );

  rob_port u_port2 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .rx_a_clk     (p2_rx_a_clk),
    .rx_a_rst_n   (p2_rx_a_rst_n),
    .rx_a_data    (p2_rx_a_data),
    .rx_a_valid   (p2_rx_a_valid),
    .rx_a_start   (p2_rx_a_start),
    .rx_b_clk     (p2_rx_b_clk),
    .rx_b_rst_n   (p2_rx_b_rst_n),
    .rx_b_data    (p2_rx_b_data),
    .rx_b_valid   (p2_rx_b_valid),
    .rx_b_start   (p2_rx_b_start),
    .tx_valid     (p2_tx_valid),
    .tx_data      (p2_tx_data),
    .tx_ready     (p2_tx_ready),
    .ing_valid    (ing_valid[2]),
    .ing_hdr      (ing_hdr[2]),
    .ing_data     (ing_data[2]),
    .ing_last     (ing_last[2]),
    .ing_ready    (ing_ready[2]),
    .ing_np_hold  (np_hold[2]),
    .ret_valid    (ret_valid[2]),
    .ret_hdr      (ret_hdr[1]),
    .ret_data     (ret_data[1]),
    .ret_last     (ret_last[1]),
    .ret_credit   (ret_credit[2]),
    .cfg_port_id  (3'd2),
    .sts_rx_error (rx_error[2]),
    .sts_rx_cause (rx_cause[2]),
    .sts_rx_count (rx_count[2]),
    .sts_tx_count (tx_count[2]),
    .scan_clk     (core_clock),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (port_scan_out[2])
  );

  rob_port u_port3 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .rx_a_clk     (p3_rx_a_clk),
    .rx_a_rst_n   (p3_rx_a_rst_n),
    .rx_a_data    (p3_rx_a_data),
    .rx_a_valid   (p3_rx_a_valid),
    .rx_a_start   (p3_rx_a_start),
    .rx_b_clk     (p3_rx_b_clk),
    .rx_b_rst_n   (p3_rx_b_rst_n),
    .rx_b_data    (p3_rx_b_data),
    .rx_b_valid   (p3_rx_b_valid),
    .rx_b_start   (p3_rx_b_start),
    .tx_valid     (p3_tx_valid),
    .tx_data      (p3_tx_data),
    .tx_ready     (p3_tx_ready),
    .ing_valid    (ing_valid[3]),
    .ing_hdr      (ing_hdr[3]),
    .ing_data     (ing_data[3]),
    .ing_last     (ing_last[3]),
    .ing_ready    (ing_ready[3]),
    .ing_np_hold  (np_hold[3]),
    .ret_valid    (ret_valid[3]),
    .ret_hdr      (ret_hdr[1]),
    .ret_data     (ret_data[1]),
    .ret_last     (ret_last[1]),
    .ret_credit   (ret_credit[3]),
    .cfg_port_id  (3'd3),
    .sts_rx_error (rx_error[3]),
    .sts_rx_cause (rx_cause[3]),
    .sts_rx_count (rx_count[3]),
    .sts_tx_count (tx_count[3]),
    .scan_clk     (core_clock),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (port_scan_out[3])
  );

  rob_port u_port4 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .rx_a_clk     (p4_rx_a_clk),
    .rx_a_rst_n   (p4_rx_a_rst_n),
    .rx_a_data    (p4_rx_a_data),
    .rx_a_valid   (p4_rx_a_valid),
    .rx_a_start   (p4_rx_a_start),
    .rx_b_clk     (p4_rx_b_clk),
    .rx_b_rst_n   (p4_rx_b_rst_n),
    .rx_b_data    (p4_rx_b_data),
    .rx_b_valid   (p4_rx_b_valid),
    .rx_b_start   (p4_rx_b_start),
    .tx_valid     (p4_tx_valid),
    .tx_data      (p4_tx_data),
    .tx_ready     (p4_tx_ready),
    .ing_valid    (ing_valid[4]),
    .ing_hdr      (ing_hdr[4]),
    .ing_data     (ing_data[4]),
    .ing_last     (ing_last[4]),
    .ing_ready    (ing_ready[4]),
    .ing_np_hold  (np_hold[4]),
    .ret_valid    (ret_valid[4]),
    .ret_hdr      (ret_hdr[2]),
    .ret_data     (ret_data[2]),
    .ret_last     (ret_last[2]),
    .ret_credit   (ret_credit[4]),
    .cfg_port_id  (3'd4),
    .sts_rx_error (rx_error[4]),
    .sts_rx_cause (rx_cause[4]),
    .sts_rx_count (rx_count[4]),
    .sts_tx_count (tx_count[4]),
    .scan_clk     (core_clock),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (port_scan_out[4])
  );

  rob_port u_port5 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .rx_a_clk     (p5_rx_a_clk),
    .rx_a_rst_n   (p5_rx_a_rst_n),
    .rx_a_data    (p5_rx_a_data),
    .rx_a_valid   (p5_rx_a_valid),
    .rx_a_start   (p5_rx_a_start),
    .rx_b_clk     (p5_rx_b_clk),
    .rx_b_rst_n   (p5_rx_b_rst_n),
    .rx_b_data    (p5_rx_b_data),
    .rx_b_valid   (p5_rx_b_valid),
    .rx_b_start   (p5_rx_b_start),
    .tx_valid     (p5_tx_valid),
    .tx_data      (p5_tx_data),
    .tx_ready     (p5_tx_ready),
    .ing_valid    (ing_valid[5]),
    .ing_hdr      (ing_hdr[5]),
    .ing_data     (ing_data[5]),
    .ing_last     (ing_last[5]),
    .ing_ready    (ing_ready[5]),
    .ing_np_hold  (np_hold[5]),
    .ret_valid    (ret_valid[5]),
    .ret_hdr      (ret_hdr[2]),
    .ret_data     (ret_data[2]),
    .ret_last     (ret_last[2]),
    .ret_credit   (ret_credit[5]),
    .cfg_port_id  (3'd5),
    .sts_rx_error (rx_error[5]),
    .sts_rx_cause (rx_cause[5]),
    .sts_rx_count (rx_count[5]),
    .sts_tx_count (tx_count[5]),
    .scan_clk     (core_clock),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (port_scan_out[5])
  );

  rob_port u_port6 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .rx_a_clk     (p6_rx_a_clk),
    .rx_a_rst_n   (p6_rx_a_rst_n),
    .rx_a_data    (p6_rx_a_data),
    .rx_a_valid   (p6_rx_a_valid),
    .rx_a_start   (p6_rx_a_start),
    .rx_b_clk     (p6_rx_b_clk),
    .rx_b_rst_n   (p6_rx_b_rst_n),
    .rx_b_data    (p6_rx_b_data),
    .rx_b_valid   (p6_rx_b_valid),
    .rx_b_start   (p6_rx_b_start),
    .tx_valid     (p6_tx_valid),
    .tx_data      (p6_tx_data),
    .tx_ready     (p6_tx_ready),
    .ing_valid    (ing_valid[6]),
    .ing_hdr      (ing_hdr[6]),
    .ing_data     (ing_data[6]),
    .ing_last     (ing_last[6]),
    .ing_ready    (ing_ready[6]),
    .ing_np_hold  (np_hold[6]),
    .ret_valid    (ret_valid[6]),
    .ret_hdr      (ret_hdr[3]),
    .ret_data     (ret_data[3]),
    .ret_last     (ret_last[3]),
    .ret_credit   (ret_credit[6]),
    .cfg_port_id  (3'd6),
    .sts_rx_error (rx_error[6]),
    .sts_rx_cause (rx_cause[6]),
    .sts_rx_count (rx_count[6]),
    .sts_tx_count (tx_count[6]),
    .scan_clk     (core_clock),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (port_scan_out[6])
  );

  rob_port u_port7 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .rx_a_clk     (p7_rx_a_clk),
    .rx_a_rst_n   (p7_rx_a_rst_n),
    .rx_a_data    (p7_rx_a_data),
    .rx_a_valid   (p7_rx_a_valid),
    .rx_a_start   (p7_rx_a_start),
    .rx_b_clk     (p7_rx_b_clk),
    .rx_b_rst_n   (p7_rx_b_rst_n),
    .rx_b_data    (p7_rx_b_data),
    .rx_b_valid   (p7_rx_b_valid),
    .rx_b_start   (p7_rx_b_start),
    .tx_valid     (p7_tx_valid),
    .tx_data      (p7_tx_data),
    .tx_ready     (p7_tx_ready),
    .ing_valid    (ing_valid[7]),
    .ing_hdr      (ing_hdr[7]),
    .ing_data     (ing_data[7]),
    .ing_last     (ing_last[7]),
    .ing_ready    (ing_ready[7]),
    .ing_np_hold  (np_hold[7]),
    .ret_valid    (ret_valid[7]),
    .ret_hdr      (ret_hdr[3]),
    .ret_data     (ret_data[3]),
    .ret_last     (ret_last[3]),
    .ret_credit   (ret_credit[7]),
    .cfg_port_id  (3'd7),
    .sts_rx_error (rx_error[7]),
    .sts_rx_cause (rx_cause[7]),
    .sts_rx_count (rx_count[7]),
    .sts_tx_count (tx_count[7]),
    .scan_clk     (core_clock),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (port_scan_out[7])
  );

  // fabric registers
  logic                credit_take;
  logic                credit_refund;
  logic [CREDIT_W-1:0] credits;
  logic                req_push;
  logic [63:0]         req_hdr;
  logic [9:0]          req_tag;
  logic [255:0]        req_data;
  logic                req_last;
  logic                ack_push;
  logic [9:0]          ack_tag;
  logic                ack_ready;
  logic                rsp_valid;
  logic [SLOT_W+2:0]   rsp_tag;
  logic [3:0]          rsp_status;
  logic [255:0]        rsp_data;
  logic                rsp_beat;
  logic                rsp_accept;
  logic                pc_done_valid;
  logic [SLOT_W+2:0]   pc_done_tag;
  logic                confirm_valid;
  logic [SLOT_W+2:0]   confirm_tag;
  logic                synced;

  fabric_regs #(
    .REQUEST_DEPTH (REQUEST_DEPTH),
    .TAG_USED      (SLOT_W + 3)
  ) u_fabric (
    .clk              (core_clock),
    .rst_n            (core_reset_n[0]),
    .scan_en          (scan_en),
    .fab_req_valid    (fab_req_valid),
    .fab_req_hdr      (fab_req_hdr),
    .fab_req_tag      (fab_req_tag),
    .fab_req_data     (fab_req_data),
    .fab_req_last     (fab_req_last),
    .fab_req_ready    (fab_req_ready),
    .fab_ack_valid    (fab_ack_valid),
    .fab_ack_tag      (fab_ack_tag),
    .fab_ack_ready    (fab_ack_ready),
    .fab_rsp_valid    (fab_rsp_valid),
    .fab_rsp_tag      (fab_rsp_tag),
    .fab_rsp_status   (fab_rsp_status),
    .fab_rsp_data     (fab_rsp_data),
    .fab_rsp_last     (fab_rsp_last),
    .fab_rsp_ready    (fab_rsp_ready),
    .fab_done_valid   (fab_done_valid),
    .fab_done_tag     (fab_done_tag),
    .fab_sync_req     (fab_sync_req),
    .fab_sync_ack     (fab_sync_ack),
    .req_push         (req_push),
    .req_push_hdr     (req_hdr),
    .req_push_tag     (req_tag),
    .req_push_data    (req_data),
    .req_push_last    (req_last),
    .credit_take      (credit_take),
    .credit_refund    (credit_refund),
    .credits          (credits),
    .ack_push         (ack_push),
    .ack_push_tag     (ack_tag),
    .ack_ready        (ack_ready),
    .rsp_valid        (rsp_valid),
    .rsp_tag          (rsp_tag),
    .rsp_status       (rsp_status),
    .rsp_data         (rsp_data),
    .rsp_beat         (rsp_beat),
    .rsp_store_accept (rsp_accept),
    .pc_done_valid    (pc_done_valid),
    .pc_done_tag      (pc_done_tag),
    .confirm_valid    (confirm_valid),
    .confirm_tag      (confirm_tag),
    .synced           (synced)
  );

  // issue side
  logic [7:0]             port_enable;
  logic                   configured;
  logic                   issue_open;
  logic [7:0]             slot_valid;
  logic [7:0][SLOT_W-1:0] next_slot;
  logic [7:0]             reserve_ok;
  logic [7:0]             slot_claim;
  logic [7:0]             slot_take;
  logic [7:0]             read_ok;
  logic [7:0]             hazard_full;
  logic [7:0]             read_seen;
  logic [7:0]             view_stream;
  logic [7:0][3:0]        view_bucket;
  logic [7:0]             read_taken;
  logic [7:0]             first_taken;
  logic [7:0][SLOT_W-1:0] taken_slot;
  logic [7:0]             pc_taken;
  logic [7:0]             posted_taken;
  logic [7:0]             taken_stream;
  logic [7:0][3:0]        taken_bucket;
  logic                   beat_valid;
  logic [2:0]             beat_port;
  logic [SLOT_W-1:0]      beat_slot;
  logic [SLICE_W-1:0]     beat_slice;
  logic [6:0]             beat_row;
  logic                   beat_first;
  logic [63:0]            beat_hdr;
  logic [255:0]           beat_data;
  logic                   beat_last;

  // nothing issues until the fabric sync and the first configuration copy are done
  assign issue_open = synced & configured;

  port_arbiter #(
    .ENTRIES_PER_PORT (ENTRIES_PER_PORT),
    .CREDIT_W         (CREDIT_W)
  ) u_arbiter (
    .clk           (core_clock),
    .rst_n         (core_reset_n[1]),
    .scan_en       (scan_en),
    .ing_valid     (ing_valid),
    .ing_hdr       (ing_hdr),
    .ing_data      (ing_data),
    .ing_last      (ing_last),
    .ing_ready     (ing_ready),
    .synced        (issue_open),
    .port_enable   (port_enable),
    .slot_valid    (slot_valid),
    .next_slot     (next_slot),
    .read_ok       (read_ok),
    .hazard_full   (hazard_full),
    .read_seen     (read_seen),
    .view_stream   (view_stream),
    .view_bucket   (view_bucket),
    .read_taken    (read_taken),
    .first_taken   (first_taken),
    .taken_slot    (taken_slot),
    .pc_taken      (pc_taken),
    .posted_taken  (posted_taken),
    .taken_stream  (taken_stream),
    .taken_bucket  (taken_bucket),
    .credits       (credits),
    .credit_take   (credit_take),
    .credit_refund (credit_refund),
    .slot_claim    (slot_claim),
    .slot_take     (slot_take),
    .beat_valid    (beat_valid),
    .beat_port     (beat_port),
    .beat_slot     (beat_slot),
    .beat_slice    (beat_slice),
    .beat_row      (beat_row),
    .beat_first    (beat_first),
    .beat_hdr      (beat_hdr),
    .beat_data     (beat_data),
    .beat_last     (beat_last)
  );

  logic               append_valid;
  logic [3:0]         append_stream;
  logic [SLOT_W-1:0]  append_slot;
  logic               append_posted;
  logic [3:0]         append_bucket;
  logic               attr_write_valid;
  logic [SLICE_W-1:0] attr_write_slice;
  logic [6:0]         attr_write_row;
  logic [56:0]        attr_write_data;

  issue_stage #(
    .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
  ) u_issue (
    .clk                 (core_clock),
    .rst_n               (core_reset_n[2]),
    .beat_valid          (beat_valid),
    .beat_port           (beat_port),
    .beat_slot           (beat_slot),
    .beat_slice          (beat_slice),
    .beat_row            (beat_row),
    .beat_first          (beat_first),
    .beat_hdr            (beat_hdr),
    .beat_data           (beat_data),
    .beat_last           (beat_last),
    .req_push            (req_push),
    .req_hdr             (req_hdr),
    .req_tag             (req_tag),
    .req_data            (req_data),
    .req_last            (req_last),
    .append_valid        (append_valid),
    .append_stream       (append_stream),
    .append_slot         (append_slot),
    .append_posted       (append_posted),
    .append_bucket       (append_bucket),
    .attr_write_valid    (attr_write_valid),
    .attr_write_slice    (attr_write_slice),
    .attr_write_row      (attr_write_row),
    .attr_write_data     (attr_write_data)
  );

  logic               posted_confirm_valid;
  logic [2:0]         posted_confirm_port;
  logic [3:0]         posted_confirm_bucket;
  logic [15:0]        stream_free_ack;

  hazard_filter #(
    .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
  ) u_hazard (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n[3]),
    .port_rst_n            (core_reset_n[17:10]),
    .posted_taken          (posted_taken),
    .taken_bucket          (taken_bucket),
    .posted_confirm_valid  (posted_confirm_valid),
    .posted_confirm_port   (posted_confirm_port),
    .posted_confirm_bucket (posted_confirm_bucket),
    .pc_taken              (pc_taken),
    .taken_stream          (taken_stream),
    .stream_leave          (stream_free_ack),
    .read_seen             (read_seen),
    .view_stream           (view_stream),
    .view_bucket           (view_bucket),
    .read_taken            (read_taken),
    .reserve_ok            (reserve_ok),
    .port_enable           (port_enable),
    .issue_open            (issue_open),
    .hazard_full           (hazard_full),
    .read_ok               (read_ok),
    .np_hold               (np_hold)
  );

  logic [15:0]             stream_free_valid;
  logic [15:0][SLOT_W-1:0] stream_free_slot;
  logic                    read_free_valid;
  logic [2:0]              read_free_port;
  logic [SLOT_W-1:0]       read_free_slot;
  logic [9:0]              outstanding;

  free_list #(
    .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
  ) u_free (
    .clk               (core_clock),
    .rst_n             (core_reset_n[4]),
    .slot_claim        (slot_claim),
    .slot_take         (slot_take),
    .slot_valid        (slot_valid),
    .next_slot         (next_slot),
    .reserve_ok        (reserve_ok),
    .stream_free_valid (stream_free_valid),
    .stream_free_slot  (stream_free_slot),
    .stream_free_ack   (stream_free_ack),
    .read_free_valid   (read_free_valid),
    .read_free_port    (read_free_port),
    .read_free_slot    (read_free_slot),
    .outstanding       (outstanding)
  );

  // entry state, results and retirement
  logic [SLICES-1:0]             store_done_valid;
  logic [SLICES-1:0][6:0]        store_done_row;
  logic [SLICES-1:0]             status_valid;
  logic [SLICES-1:0][6:0]        status_row;
  logic [SLICES-1:0][3:0]        status_data;
  logic [SLICES-1:0]             attr_busy;
  logic                          read_clear_valid;
  logic [2:0]                    read_clear_port;
  logic [SLOT_W-1:0]             read_clear_slot;
  logic [7:0][E-1:0]             read_done;
  logic [2:0]                    lookup_port;
  logic                          lookup_valid;
  logic [SLOT_W-1:0]             lookup_slot;
  logic                          lookup_done;
  logic                          attr_read_valid;
  logic [SLICE_W-1:0]            attr_read_slice;
  logic [6:0]                    attr_read_row;
  logic [SLICES-1:0][63:0]       attr_read_data;
  logic                          link_write_valid;
  logic [SLICE_W-1:0]            link_write_slice;
  logic [6:0]                    link_write_row;
  logic [63:0]                   link_write_data;
  logic                          link_read_valid;
  logic [SLICE_W-1:0]            link_read_slice;
  logic [6:0]                    link_read_row;
  logic [SLICES-1:0][63:0]       link_read_data;

  tracker #(
    .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
  ) u_tracker (
    .clk                (core_clock),
    .rst_n              (core_reset_n[5]),
    .alloc_taken        (first_taken),
    .alloc_slot         (taken_slot),
    .pc_done_valid      (pc_done_valid),
    .pc_done_port       (pc_done_tag[SLOT_W +: 3]),
    .pc_done_slot       (pc_done_tag[SLOT_W-1:0]),
    .read_done_valid    (store_done_valid),
    .read_done_row      (store_done_row),
    .read_clear_valid   (read_clear_valid),
    .read_clear_port    (read_clear_port),
    .read_clear_slot    (read_clear_slot),
    .read_done          (read_done),
    .lookup_port        (lookup_port),
    .lookup_valid       (lookup_valid),
    .lookup_slot        (lookup_slot),
    .lookup_done        (lookup_done),
    .attr_write_valid   (attr_write_valid),
    .attr_write_slice   (attr_write_slice),
    .attr_write_row     (attr_write_row),
    .attr_write_data    (attr_write_data),
    .attr_busy          (attr_busy),
    .status_write_valid (status_valid),
    .status_write_row   (status_row),
    .status_write_data  (status_data),
    .attr_read_valid    (attr_read_valid),
    .attr_read_slice    (attr_read_slice),
    .attr_read_row      (attr_read_row),
    .attr_read_data     (attr_read_data),
    .link_write_valid   (link_write_valid),
    .link_write_slice   (link_write_slice),
    .link_write_row     (link_write_row),
    .link_write_data    (link_write_data),
    .link_read_valid    (link_read_valid),
    .link_read_slice    (link_read_slice),
    .link_read_row      (link_read_row),
    .link_read_data     (link_read_data)
  );

  logic                     bank_read_valid;
  logic [SLICE_W-1:0]       bank_read_slice;
  logic [7:0]               bank_read_row;
  logic [SLICES-1:0][255:0] bank_data;
  logic [SLICES-1:0]        slice_ok;

  result_store #(
    .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
  ) u_store (
    .clk          (core_clock),
    .rst_n        (core_reset_n[6]),
    .scan_en      (scan_en),
    .rsp_valid    (rsp_valid),
    .rsp_tag      (rsp_tag),
    .rsp_status   (rsp_status),
    .rsp_data     (rsp_data),
    .rsp_beat     (rsp_beat),
    .rsp_accept   (rsp_accept),
    .read_valid   (bank_read_valid),
    .read_slice   (bank_read_slice),
    .read_row     (bank_read_row),
    .read_data    (bank_data),
    .slice_ok     (slice_ok),
    .done_valid   (store_done_valid),
    .done_row     (store_done_row),
    .attr_busy    (attr_busy),
    .status_valid (status_valid),
    .status_row   (status_row),
    .status_data  (status_data)
  );

  logic [7:0]         credit_ok;
  logic               return_valid;
  logic [2:0]         return_port;
  logic [SLICE_W-1:0] return_slice;
  logic               return_last;

  retire_unit #(
    .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
  ) u_retire (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n[7]),
    .window_rst_n          (core_reset_n[21:18]),
    .scan_en               (scan_en),
    .append_valid          (append_valid),
    .append_stream         (append_stream),
    .append_slot           (append_slot),
    .append_posted         (append_posted),
    .append_bucket         (append_bucket),
    .pc_done_valid         (pc_done_valid),
    .pc_done_tag           (pc_done_tag),
    .confirm_valid         (confirm_valid),
    .confirm_tag           (confirm_tag),
    .ack_ready             (ack_ready),
    .ack_push              (ack_push),
    .ack_tag               (ack_tag),
    .posted_confirm_valid  (posted_confirm_valid),
    .posted_confirm_port   (posted_confirm_port),
    .posted_confirm_bucket (posted_confirm_bucket),
    .stream_free_valid     (stream_free_valid),
    .stream_free_slot      (stream_free_slot),
    .stream_free_ack       (stream_free_ack),
    .read_free_valid       (read_free_valid),
    .read_free_port        (read_free_port),
    .read_free_slot        (read_free_slot),
    .link_write_valid      (link_write_valid),
    .link_write_slice      (link_write_slice),
    .link_write_row        (link_write_row),
    .link_write_data       (link_write_data),
    .link_read_valid       (link_read_valid),
    .link_read_slice       (link_read_slice),
    .link_read_row         (link_read_row),
    .link_read_data        (link_read_data),
    .lookup_port           (lookup_port),
    .lookup_valid          (lookup_valid),
    .lookup_slot           (lookup_slot),
    .lookup_done           (lookup_done),
    .read_done             (read_done),
    .slice_ok              (slice_ok),
    .credit_ok             (credit_ok),
    .read_clear_valid      (read_clear_valid),
    .read_clear_port       (read_clear_port),
    .read_clear_slot       (read_clear_slot),
    .bank_read_valid       (bank_read_valid),
    .bank_read_slice       (bank_read_slice),
    .bank_read_row         (bank_read_row),
    .attr_read_valid       (attr_read_valid),
    .attr_read_slice       (attr_read_slice),
    .attr_read_row         (attr_read_row),
    .return_valid          (return_valid),
    .return_port           (return_port),
    .return_slice          (return_slice),
    .return_last           (return_last)
  );

  return_xbar #(
    .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
  ) u_xbar (
    .clk          (core_clock),
    .rst_n        (core_reset_n[8]),
    .scan_en      (scan_en),
    .beat_valid   (return_valid),
    .beat_port    (return_port),
    .beat_slice   (return_slice),
    .beat_last    (return_last),
    .bank_data    (bank_data),
    .attr_data    (attr_read_data),
    .select_valid (read_clear_valid),
    .select_port  (read_clear_port),
    .ret_credit   (ret_credit),
    .credit_ok    (credit_ok),
    .ret_valid    (ret_valid),
    .ret_hdr      (ret_hdr),
    .ret_data     (ret_data),
    .ret_last     (ret_last)
  );

  // registers
  apb_regs u_apb_regs (
    .apb_clk     (apb_clock),
    .apb_rst_n   (apb_reset_n),
    .core_up     (core_up),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n[9]),
    .port_enable (port_enable),
    .configured  (configured),
    .sync_done   (synced),
    .outstanding (outstanding),
    .rx_error    (rx_error),
    .rx_cause    (rx_cause),
    .rx_count    (rx_count),
    .tx_count    (tx_count)
  );

endmodule
