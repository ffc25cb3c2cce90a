module rob_port (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_a_clk,
  input  logic         rx_a_rst_n,
  input  logic [63:0]  rx_a_data,
  input  logic         rx_a_valid,
  input  logic         rx_a_start,
  input  logic         rx_b_clk,
  input  logic         rx_b_rst_n,
  input  logic [63:0]  rx_b_data,
  input  logic         rx_b_valid,
  input  logic         rx_b_start,

  output logic         tx_valid,
  output logic [255:0] tx_data,
  input  logic         tx_ready,

  output logic         ing_valid,
  output logic [63:0]  ing_hdr,
  output logic [255:0] ing_data,
  output logic         ing_last,
  input  logic         ing_ready,
  input  logic [1:0]   ing_np_hold,

  input  logic         ret_valid,
  input  logic [63:0]  ret_hdr,
  input  logic [255:0] ret_data,
  input  logic         ret_last,
  output logic         ret_credit,

  input  logic [2:0]   cfg_port_id,
  output logic         sts_rx_error,
  output logic [2:0]   sts_rx_cause,
  output logic [15:0]  sts_rx_count,
  output logic [15:0]  sts_tx_count,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // chains are stitched after synthesis
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  logic         rx_a_clock;
  logic         rx_b_clock;
  logic         core_reset_n;
  logic         rx_a_reset_n;
  logic         rx_b_reset_n;
  logic         core_reset_rx_a_n;
  logic         core_reset_rx_b_n;
  logic         rx_a_reset_core_n;
  logic         rx_b_reset_core_n;
  logic         a_hold_n;
  logic         b_hold_n;
  logic         link_reset_n;

  logic         a_valid;
  logic [127:0] a_data;
  logic         a_start;
  logic         a_pop;
  logic         a_overflow;
  logic         b_valid;
  logic [127:0] b_data;
  logic         b_start;
  logic         b_pop;
  logic         b_overflow;

  logic         deskew_valid;
  logic [255:0] deskew_flit;
  logic         deskew_mismatch;

  logic         check_valid;
  logic [7:0]   check_kind;
  logic [207:0] check_payload;
  logic         check_crc_error;
  logic         check_mismatch;
  logic         check_stale;
  logic         unpack_idle;
  logic         receive_idle;

  logic         error_state;
  logic         flit_error;
  logic [2:0]   flit_cause;
  logic         pc_push;
  logic         np_push;
  logic [63:0]  push_hdr;
  logic [511:0] push_data;
  logic         pc_full;
  logic         np_full;
  logic         pc_freed;
  logic         np_freed;
  logic [3:0]   pc_free_count;
  logic [3:0]   np_free_count;

  logic [1:0]   session;
  logic         pack_valid;
  logic [239:0] pack_body;
  logic         advance;

  // receive clocks
  clock_mux u_rx_a_clock_mux (
    .clk_func  (rx_a_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_a_clock)
  );

  clock_mux u_rx_b_clock_mux (
    .clk_func  (rx_b_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_b_clock)
  );

  // resets in their own domains
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_rx_a_reset_sync (
    .clk       (rx_a_clock),
    .rst_n_in  (rx_a_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_a_reset_n)
  );

  reset_sync u_rx_b_reset_sync (
    .clk       (rx_b_clock),
    .rst_n_in  (rx_b_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_b_reset_n)
  );

  // resets seen by the other domains
  reset_sync u_core_reset_to_rx_a (
    .clk       (rx_a_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_rx_a_n)
  );

  reset_sync u_core_reset_to_rx_b (
    .clk       (rx_b_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_rx_b_n)
  );

  reset_sync u_rx_a_reset_to_core (
    .clk       (core_clk),
    .rst_n_in  (rx_a_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_a_reset_core_n)
  );

  reset_sync u_rx_b_reset_to_core (
    .clk       (core_clk),
    .rst_n_in  (rx_b_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_b_reset_core_n)
  );

  assign a_hold_n = core_reset_n & rx_a_reset_core_n;
  assign b_hold_n = core_reset_n & rx_b_reset_core_n;
  assign link_reset_n = a_hold_n & rx_b_reset_core_n;

  // elastic buffers
  elastic_buffer u_buffer_a (
    .scan_en            (scan_en),
    .write_clk          (rx_a_clock),
    .write_reset_n      (rx_a_reset_n),
    .write_core_reset_n (core_reset_rx_a_n),
    .word_data          (rx_a_data),
    .word_valid         (rx_a_valid),
    .word_start         (rx_a_start),
    .read_clk           (core_clk),
    .read_reset_n       (core_reset_n),
    .read_hold_n        (a_hold_n),
    .read_flush         (~rx_b_reset_core_n),
    .pop                (a_pop),
    .read_valid         (a_valid),
    .read_data          (a_data),
    .read_start         (a_start),
    .overflow_synced    (a_overflow)
  );

  elastic_buffer u_buffer_b (
    .scan_en            (scan_en),
    .write_clk          (rx_b_clock),
    .write_reset_n      (rx_b_reset_n),
    .write_core_reset_n (core_reset_rx_b_n),
    .word_data          (rx_b_data),
    .word_valid         (rx_b_valid),
    .word_start         (rx_b_start),
    .read_clk           (core_clk),
    .read_reset_n       (core_reset_n),
    .read_hold_n        (b_hold_n),
    .read_flush         (~rx_a_reset_core_n),
    .pop                (b_pop),
    .read_valid         (b_valid),
    .read_data          (b_data),
    .read_start         (b_start),
    .overflow_synced    (b_overflow)
  );

  // receive path
  lane_deskew u_deskew (
    .clk           (core_clk),
    .reset_n       (link_reset_n),
    .scan_en       (scan_en),
    .a_valid       (a_valid),
    .a_data        (a_data),
    .a_start       (a_start),
    .a_pop         (a_pop),
    .b_valid       (b_valid),
    .b_data        (b_data),
    .b_start       (b_start),
    .b_pop         (b_pop),
    .session       (session),
    .flit_valid    (deskew_valid),
    .flit          (deskew_flit),
    .flit_mismatch (deskew_mismatch)
  );

  flit_check u_check (
    .clk           (core_clk),
    .reset_n       (link_reset_n),
    .scan_en       (scan_en),
    .in_valid      (deskew_valid),
    .in_flit       (deskew_flit),
    .in_mismatch   (deskew_mismatch),
    .session       (session),
    .out_valid     (check_valid),
    .out_kind      (check_kind),
    .out_payload   (check_payload),
    .out_crc_error (check_crc_error),
    .out_mismatch  (check_mismatch),
    .out_stale     (check_stale)
  );

  txn_unpack u_unpack (
    .clk            (core_clk),
    .reset_n        (link_reset_n),
    .scan_en        (scan_en),
    .flit_valid     (check_valid),
    .flit_kind      (check_kind),
    .flit_payload   (check_payload),
    .flit_crc_error (check_crc_error),
    .flit_mismatch  (check_mismatch),
    .flit_stale     (check_stale),
    .error_state    (error_state),
    .pc_full        (pc_full),
    .np_full        (np_full),
    .pc_push        (pc_push),
    .np_push        (np_push),
    .push_hdr       (push_hdr),
    .push_data      (push_data),
    .flit_error     (flit_error),
    .flit_cause     (flit_cause),
    .idle           (unpack_idle)
  );

  receive_status u_status (
    .clk            (core_clk),
    .core_reset_n   (core_reset_n),
    .link_reset_n   (link_reset_n),
    .flit_error     (flit_error),
    .flit_cause     (flit_cause),
    .overflow_a     (a_overflow),
    .overflow_b     (b_overflow),
    .accepted       (pc_push | np_push),
    .error_state    (error_state),
    .error_cause    (sts_rx_cause),
    .accepted_count (sts_rx_count)
  );

  assign sts_rx_error = error_state;

  ingress_queue u_ingress (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .pc_push       (pc_push),
    .np_push       (np_push),
    .push_hdr      (push_hdr),
    .push_data     (push_data),
    .pc_full       (pc_full),
    .np_full       (np_full),
    .ing_valid     (ing_valid),
    .ing_hdr       (ing_hdr),
    .ing_data      (ing_data),
    .ing_last      (ing_last),
    .ing_ready     (ing_ready),
    .ing_np_hold   (ing_np_hold),
    .pc_freed      (pc_freed),
    .np_freed      (np_freed),
    .pc_free_count (pc_free_count),
    .np_free_count (np_free_count)
  );

  // transmit path
  assign receive_idle = ~deskew_valid & ~check_valid & unpack_idle;

  tx_pack u_pack (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .link_reset    (~(rx_a_reset_core_n & rx_b_reset_core_n)),
    .receive_idle  (receive_idle),
    .port_id       (cfg_port_id),
    .session       (session),
    .ret_valid     (ret_valid),
    .ret_hdr       (ret_hdr),
    .ret_data      (ret_data),
    .ret_last      (ret_last),
    .ret_credit    (ret_credit),
    .pc_freed      (pc_freed),
    .np_freed      (np_freed),
    .pc_free_count (pc_free_count),
    .np_free_count (np_free_count),
    .advance       (advance),
    .flit_valid    (pack_valid),
    .flit_body     (pack_body),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_init       (tx_data[228]),
    .tx_session    (tx_data[209:208])
  );

  tx_crc u_crc (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .flit_valid (pack_valid),
    .flit_body  (pack_body),
    .advance    (advance),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data),
    .tx_ready   (tx_ready),
    .sent_count (sts_tx_count)
  );

  assign scan_out = '0;

endmodule
