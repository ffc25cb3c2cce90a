`timescale 1ns/10fs

// each port's receive groups idle, with clocks a little apart so that no two edges line up
`define PORT(n) \
  logic p``n``_rx_a_clk = 0; \
  logic p``n``_rx_b_clk = 0; \
  logic p``n``_rx_a_rst_n = 0; \
  logic p``n``_rx_b_rst_n = 0; \
  logic [63:0] p``n``_rx_a_data = '0; \
  logic [63:0] p``n``_rx_b_data = '0; \
  logic p``n``_rx_a_valid = 0; \
  logic p``n``_rx_b_valid = 0; \
  logic p``n``_rx_a_start = 0; \
  logic p``n``_rx_b_start = 0; \
  logic p``n``_tx_ready = 1; \
  wire p``n``_tx_valid; \
  wire [255:0] p``n``_tx_data; \
  always #(0.49 + n * 0.003) p``n``_rx_a_clk = ~p``n``_rx_a_clk; \
  always #(0.51 - n * 0.003) p``n``_rx_b_clk = ~p``n``_rx_b_clk;

`define RELEASE(n) \
  p``n``_rx_a_rst_n = 1; \
  p``n``_rx_b_rst_n = 1;

`define CHECK_PORT(n) \
  check(n, "p``n``_tx_valid", p``n``_tx_valid);

module four_state_tb;

  localparam real RESET_NS = 400.05;
  localparam real CHECK_FROM_NS = 300.0;
  localparam real END_NS = 1200.0;

  // clocks
  logic core_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  always #0.625 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;
  always #5 scan_clk = ~scan_clk;

  // resets, asserted from the start
  logic core_rst_n = 0;
  logic apb_rst_n = 0;

  // scan off
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [34:0] scan_in = '0;
  wire [34:0] scan_out;

  `PORT(0)
  `PORT(1)
  `PORT(2)
  `PORT(3)
  `PORT(4)
  `PORT(5)
  `PORT(6)
  `PORT(7)

  // fabric idle and ready, no sync acknowledge
  wire fab_req_valid;
  wire [63:0] fab_req_hdr;
  wire [9:0] fab_req_tag;
  wire [255:0] fab_req_data;
  wire fab_req_last;
  logic fab_req_ready = 1;
  wire fab_ack_valid;
  wire [9:0] fab_ack_tag;
  logic fab_ack_ready = 1;
  logic fab_rsp_valid = 0;
  logic [9:0] fab_rsp_tag = '0;
  logic [3:0] fab_rsp_status = '0;
  logic [255:0] fab_rsp_data = '0;
  logic fab_rsp_last = 0;
  wire fab_rsp_ready;
  logic fab_done_valid = 0;
  logic [9:0] fab_done_tag = '0;
  wire fab_sync_req;
  logic fab_sync_ack = 0;

  // apb idle
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  lubina_rob dut (.*);

  initial begin
    #(RESET_NS);
    core_rst_n = 1;
    apb_rst_n = 1;
    `RELEASE(0)
    `RELEASE(1)
    `RELEASE(2)
    `RELEASE(3)
    `RELEASE(4)
    `RELEASE(5)
    `RELEASE(6)
    `RELEASE(7)
  end

  // control outputs, once a core cycle from the time every reset has acted
  int samples = 0;
  int unknown = 0;
  logic [31:0] reported = '0;

  task automatic check(input int index, input string name, input logic [63:0] value);
    if ((^value) === 1'bx && !reported[index]) begin
      reported[index] = 1;
      unknown++;
      $display("FOUR_STATE unknown %s %0.3f", name, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if ($realtime >= CHECK_FROM_NS) begin
      samples++;
      `CHECK_PORT(0)
      `CHECK_PORT(1)
      `CHECK_PORT(2)
      `CHECK_PORT(3)
      `CHECK_PORT(4)
      `CHECK_PORT(5)
      `CHECK_PORT(6)
      `CHECK_PORT(7)
      check(8, "fab_req_valid", fab_req_valid);
      check(9, "fab_req_last", fab_req_last);
      check(10, "fab_ack_valid", fab_ack_valid);
      check(11, "fab_rsp_ready", fab_rsp_ready);
      check(12, "fab_sync_req", fab_sync_req);
      check(13, "apb_pready", apb_pready);
      check(14, "apb_pslverr", apb_pslverr);
      check(15, "scan_out", scan_out);
    end
  end

  initial begin
    #(END_NS);
    $display("FOUR_STATE samples %0d unknown %0d", samples, unknown);
    $display("FOUR_STATE end");
    $finish;
  end

endmodule
