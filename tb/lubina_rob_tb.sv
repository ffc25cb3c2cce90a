`define LUBINA_TB_PORT(N) \
    .p``N``_rx_a_clk(rx_clk[2*N]), \
    .p``N``_rx_a_rst_n(rx_rst_n[2*N]), \
    .p``N``_rx_a_data(rx_data[2*N]), \
    .p``N``_rx_a_valid(rx_valid[2*N]), \
    .p``N``_rx_a_start(rx_start[2*N]), \
    .p``N``_rx_b_clk(rx_clk[2*N+1]), \
    .p``N``_rx_b_rst_n(rx_rst_n[2*N+1]), \
    .p``N``_rx_b_data(rx_data[2*N+1]), \
    .p``N``_rx_b_valid(rx_valid[2*N+1]), \
    .p``N``_rx_b_start(rx_start[2*N+1]), \
    .p``N``_tx_valid(tx_valid[N]), \
    .p``N``_tx_data(tx_data[N]), \
    .p``N``_tx_ready(tx_ready[N]),

module lubina_rob_tb;
  import lubina_tb_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h004;
  localparam logic [11:0] REG_PORT_ENABLE = 12'h008;
  localparam logic [11:0] REG_CORE_STATUS = 12'h00C;
  localparam logic [11:0] REG_PORT_STATUS = 12'h100;
  localparam logic [11:0] REG_PORT_RX_COUNT = 12'h104;
  localparam logic [11:0] REG_PORT_TX_COUNT = 12'h108;
  localparam logic [31:0] ID_VALUE = 32'h4C52_4F42;
  localparam int VECTORS = 48;
  localparam int VECTOR_WORDS = 13;

  string test = "workload";
  int seed = 1;
  realtime period_ns = 1.25;

  // clocks and resets
  logic core_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic apb_rst_n = 0;
  logic rx_clk [2*PORTS];
  logic rx_rst_n [2*PORTS];
  realtime rx_half [2*PORTS];
  realtime rx_phase [2*PORTS];
  int rx_reset_hold [2*PORTS];
  bit clocks_on = 0;

  // Each receive clock's phase against a nominal 1.0 GHz clock, in words, is taken at its rising edges from
  // the first one after phase_origin is cleared. A slip is the phase passing a whole word.
  localparam realtime NOMINAL_WORD_NS = 1.0;
  localparam realtime FAST_HALF_NS = 0.49985;
  localparam realtime SLOW_HALF_NS = 0.50015;
  bit phase_origin [2*PORTS];
  realtime origin_time [2*PORTS];
  longint edges_since [2*PORTS];
  real phase_words [2*PORTS];
  bit x_check_on = 0;

  // die links
  logic [63:0] rx_data [2*PORTS];
  logic rx_valid [2*PORTS];
  logic rx_start [2*PORTS];
  logic tx_valid [PORTS];
  logic [255:0] tx_data [PORTS];
  logic tx_ready [PORTS];

  // fabric
  logic fab_req_valid;
  logic [63:0] fab_req_hdr;
  logic [9:0] fab_req_tag;
  logic [255:0] fab_req_data;
  logic fab_req_last;
  logic fab_req_ready;
  logic fab_ack_valid;
  logic [9:0] fab_ack_tag;
  logic fab_ack_ready;
  logic fab_rsp_valid;
  logic [9:0] fab_rsp_tag;
  logic [3:0] fab_rsp_status;
  logic [255:0] fab_rsp_data;
  logic fab_rsp_last;
  logic fab_rsp_ready;
  logic fab_done_valid;
  logic [9:0] fab_done_tag;
  logic fab_sync_req;
  logic fab_sync_ack;

  // apb
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // scan_mode and scan_en are raised only inside a scan window: the shift ahead of the first reset in the latency
  // run, and the resets in scan mode of the resets run
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [34:0] scan_in = '0;
  logic [34:0] scan_out;
  bit scan_window = 0;

  logic [255:0] vectors [VECTORS*VECTOR_WORDS];

  lubina_rob dut (
    .core_clk,
    .core_rst_n,
    .apb_clk,
    .apb_rst_n,
    .scan_clk,
    .scan_mode,
    .scan_en,
    .scan_in,
    .scan_out,
    `LUBINA_TB_PORT(0)
    `LUBINA_TB_PORT(1)
    `LUBINA_TB_PORT(2)
    `LUBINA_TB_PORT(3)
    `LUBINA_TB_PORT(4)
    `LUBINA_TB_PORT(5)
    `LUBINA_TB_PORT(6)
    `LUBINA_TB_PORT(7)
    .fab_req_valid,
    .fab_req_hdr,
    .fab_req_tag,
    .fab_req_data,
    .fab_req_last,
    .fab_req_ready,
    .fab_ack_valid,
    .fab_ack_tag,
    .fab_ack_ready,
    .fab_rsp_valid,
    .fab_rsp_tag,
    .fab_rsp_status,
    .fab_rsp_data,
    .fab_rsp_last,
    .fab_rsp_ready,
    .fab_done_valid,
    .fab_done_tag,
    .fab_sync_req,
    .fab_sync_ack,
    .apb_psel,
    .apb_penable,
    .apb_pwrite,
    .apb_paddr,
    .apb_pwdata,
    .apb_prdata,
    .apb_pready,
    .apb_pslverr
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_die
    die_model #(
      .PORT(port)
    ) u_die (
      .core_clk,
      .rx_a_clk(rx_clk[2*port]),
      .rx_b_clk(rx_clk[2*port+1]),
      .rx_a_data(rx_data[2*port]),
      .rx_a_valid(rx_valid[2*port]),
      .rx_a_start(rx_start[2*port]),
      .rx_b_data(rx_data[2*port+1]),
      .rx_b_valid(rx_valid[2*port+1]),
      .rx_b_start(rx_start[2*port+1]),
      .tx_valid(tx_valid[port]),
      .tx_data(tx_data[port]),
      .tx_ready(tx_ready[port])
    );
  end

  // the fabric stop shares core_rst_n and, like the proxy, ignores it in scan mode. It holds the level seen as scan_mode
  // rose, because a shift ahead of the first release must not start a handshake with registers that no reset has reached.
  logic fabric_rst_n = 0;

  always @(core_rst_n or scan_mode) begin
    if (!scan_mode) fabric_rst_n = core_rst_n;
  end

  fabric_model u_fabric (
    .core_clk,
    .core_rst_n(fabric_rst_n),
    .fab_req_valid,
    .fab_req_hdr,
    .fab_req_tag,
    .fab_req_data,
    .fab_req_last,
    .fab_req_ready,
    .fab_ack_valid,
    .fab_ack_tag,
    .fab_ack_ready,
    .fab_rsp_valid,
    .fab_rsp_tag,
    .fab_rsp_status,
    .fab_rsp_data,
    .fab_rsp_last,
    .fab_rsp_ready,
    .fab_done_valid,
    .fab_done_tag,
    .fab_sync_req,
    .fab_sync_ack
  );

  // clocks

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_on);
    #3.1;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // each receive group has its own clock and reset, released at its own negedge
  for (genvar group = 0; group < 2 * PORTS; group++) begin : g_rx
    logic clock = 0;
    logic reset_n = 0;
    assign rx_clk[group] = clock;
    assign rx_rst_n[group] = reset_n;

    initial begin
      wait (clocks_on);
      #(rx_phase[group]);
      forever begin
        #(rx_half[group]) clock = ~clock;
        if (clock) note_edge(group);
      end
    end

    always @(negedge clock) begin
      if (rx_reset_hold[group] > 0) begin
        reset_n = 0;
        rx_reset_hold[group]--;
      end else begin
        reset_n = 1;
      end
    end
  end

  always @(negedge core_clk) cycle++;

  function automatic void note_edge(int group);
    if (!phase_origin[group]) begin
      phase_origin[group] = 1;
      origin_time[group] = $realtime;
      edges_since[group] = 0;
    end else begin
      edges_since[group]++;
    end
    phase_words[group] = real'(edges_since[group]) - ($realtime - origin_time[group]) / NOMINAL_WORD_NS;
  endfunction

  // the apb port takes no transfer while its logic is in reset
  int apb_reset_cycles = 0;
  always @(posedge apb_clk) begin
    apb_reset_cycles = apb_rst_n || scan_mode ? 0 : apb_reset_cycles + 1;
    if (apb_reset_cycles > 4 && apb_pready) fail("apb_pready while the apb side is in reset");
  end

  // outputs stay known once the reset has acted
  always @(posedge core_clk) begin
    if (x_check_on) begin
      if ($isunknown({fab_req_valid, fab_req_hdr, fab_req_tag, fab_req_data, fab_req_last, fab_ack_valid, fab_ack_tag,
                      fab_rsp_ready, fab_sync_req, apb_prdata, apb_pready, apb_pslverr, scan_out}))
        fail("unknown value on a fabric, apb or scan output");
      for (int port = 0; port < PORTS; port++)
        if ($isunknown({tx_valid[port], tx_data[port]})) fail($sformatf("unknown value on port %0d transmit", port));
    end
  end

  // scan pins low outside the scan windows
  longint functional_cycles = 0;

  always @(scan_mode or scan_window) begin : scan_mode_low
    if (scan_mode !== 1'b0 && !scan_window) fail("scan_mode_low: scan_mode is not 0 outside a scan window");
  end

  always @(scan_en or scan_window) begin : scan_en_low
    if (scan_en !== 1'b0 && !scan_window) fail("scan_en_low: scan_en is not 0 outside a scan window");
  end

  always @(posedge core_clk) begin
    if (!scan_window) functional_cycles++;
  end

  // +stray_scan_mode=C or +stray_scan_en=C raises that pin for one core cycle after cycle C, outside the scan windows,
  // so that its check can be seen to fail
  task automatic stray_scan(input bit mode);
    int after;
    bit asked;
    if (mode) asked = $value$plusargs("stray_scan_mode=%d", after);
    else asked = $value$plusargs("stray_scan_en=%d", after);
    if (!asked) return;
    while (cycle < after || scan_window) @(negedge core_clk);
    if (mode) scan_mode = 1;
    else scan_en = 1;
    @(negedge core_clk);
    if (mode) scan_mode = 0;
    else scan_en = 0;
  endtask

  initial stray_scan(1);
  initial stray_scan(0);

  // latest first beat of each port taken on fab_req
  realtime first_beat_time [PORTS] = '{PORTS{0.0}};
  bit second_beat_due = 0;

  always @(posedge core_clk) begin
    if (core_quiet) begin
      second_beat_due = 0;
    end else if (fab_req_valid && fab_req_ready) begin
      if (!second_beat_due) first_beat_time[fab_req_tag[8:6]] = $realtime;
      second_beat_due = !fab_req_last;
    end
  end

`ifdef LUBINA_TB_INTERNAL
  // Checks on the elastic buffers' own state. They name signals inside the design, which sign-off's bench does not
  // allow and a netlist does not keep, so they are built only with LUBINA_TB_INTERNAL defined and on the RTL.
  // Buffer 2N is group a of port N and buffer 2N+1 group b.
  logic buffer_write_clock [2*PORTS];
  logic buffer_write_active [2*PORTS];
  logic buffer_read_hold_n [2*PORTS];
  logic [3:0] buffer_write_gray [2*PORTS];
  logic [3:0] buffer_read_gray [2*PORTS];
  logic buffer_overflow [2*PORTS];
  logic [128:0] buffer_entry [2*PORTS][8];

`define LUBINA_TB_BUFFER(N, G, X) \
  assign buffer_write_clock[2*N+G] = dut.u_port``N.u_buffer_``X.write_clk; \
  assign buffer_write_active[2*N+G] = dut.u_port``N.u_buffer_``X.write_active; \
  assign buffer_read_hold_n[2*N+G] = dut.u_port``N.u_buffer_``X.read_hold_n; \
  assign buffer_write_gray[2*N+G] = dut.u_port``N.u_buffer_``X.write_gray; \
  assign buffer_read_gray[2*N+G] = dut.u_port``N.u_buffer_``X.read_gray; \
  assign buffer_overflow[2*N+G] = dut.u_port``N.u_buffer_``X.overflow; \
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry_``N``X \
    assign buffer_entry[2*N+G][entry] = dut.u_port``N.u_buffer_``X.entries[entry].data; \
  end

  `LUBINA_TB_BUFFER(0, 0, a)
  `LUBINA_TB_BUFFER(0, 1, b)
  `LUBINA_TB_BUFFER(1, 0, a)
  `LUBINA_TB_BUFFER(1, 1, b)
  `LUBINA_TB_BUFFER(2, 0, a)
  `LUBINA_TB_BUFFER(2, 1, b)
  `LUBINA_TB_BUFFER(3, 0, a)
  `LUBINA_TB_BUFFER(3, 1, b)
  `LUBINA_TB_BUFFER(4, 0, a)
  `LUBINA_TB_BUFFER(4, 1, b)
  `LUBINA_TB_BUFFER(5, 0, a)
  `LUBINA_TB_BUFFER(5, 1, b)
  `LUBINA_TB_BUFFER(6, 0, a)
  `LUBINA_TB_BUFFER(6, 1, b)
  `LUBINA_TB_BUFFER(7, 0, a)
  `LUBINA_TB_BUFFER(7, 1, b)

  longint entries_held = 0;
  longint overflow_sets = 0;
  longint overflow_clears = 0;

  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
    return gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3);
  endfunction

  // An entry is held from the change of the write pointer that takes it in to the change of the read pointer that
  // passes it, while both sides are out of reset and outside the scan windows. The checks start once the write side
  // has been seen in reset, because the pointers start from random values.
  for (genvar buffer = 0; buffer < 2 * PORTS; buffer++) begin : g_buffer_check
    logic [128:0] held [8];
    bit covered [8];
    bit armed = 0;
    bit reset_seen = 0;

    always @(negedge buffer_write_clock[buffer]) begin
      if (!scan_window && buffer_write_active[buffer] === 1'b0) armed = 1;
    end

    always @(buffer_write_gray[buffer] or buffer_read_gray[buffer] or buffer_write_active[buffer]
             or buffer_read_hold_n[buffer] or scan_window or armed) begin
      logic [3:0] first;
      logic [3:0] count;
      bit live;
      bit now [8];
      first = gray_to_binary(buffer_read_gray[buffer]);
      count = gray_to_binary(buffer_write_gray[buffer]) - first;
      live = armed && !scan_window && buffer_write_active[buffer] === 1'b1 && buffer_read_hold_n[buffer] === 1'b1;
      for (int entry = 0; entry < 8; entry++) now[entry] = 0;
      if (live && count <= 4'd8)
        for (int step = 0; step < int'(count); step++) now[(int'(first) + step) % 8] = 1;
      for (int entry = 0; entry < 8; entry++) begin
        if (now[entry] && !covered[entry]) held[entry] = buffer_entry[buffer][entry];
        if (covered[entry] && !now[entry] && live) entries_held++;
        covered[entry] = now[entry];
      end
    end

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      always @(buffer_entry[buffer][entry]) begin : entry_unchanged
        if (covered[entry] && buffer_entry[buffer][entry] !== held[entry])
          fail($sformatf("entry_unchanged: entry %0d of port %0d group %s changed between its write and its read",
                         entry, buffer / 2, buffer % 2 == 0 ? "a" : "b"));
      end
    end

    // the write side clears the overflow flag only while it is held in reset
    always @(buffer_write_active[buffer]) begin
      if (buffer_write_active[buffer] === 1'b0) reset_seen = 1;
    end

    always @(buffer_overflow[buffer]) begin : overflow_sticky
      if (armed && !scan_window) begin
        if (buffer_overflow[buffer] === 1'b1) begin
          overflow_sets++;
          reset_seen = 0;
        end else if (!reset_seen) begin
          fail($sformatf("overflow_sticky: the overflow flag of port %0d group %s fell without a reset of its %s",
                         buffer / 2, buffer % 2 == 0 ? "a" : "b", "write side"));
        end else begin
          overflow_clears++;
        end
      end
    end
  end

  // +early_write_pointer=C moves the write pointer of port 0's group a onto the entry being filled, once after core
  // cycle C and a word before the entry is written, so that entry_unchanged can be seen to fail
  initial begin
    int after;
    logic [3:0] position;
    if ($value$plusargs("early_write_pointer=%d", after)) begin
      while (cycle < after) @(negedge core_clk);
      forever begin
        @(negedge dut.u_port0.u_buffer_a.write_clk);
        if (dut.u_port0.u_buffer_a.write_active && dut.u_port0.u_buffer_a.second_word && !dut.u_port0.u_buffer_a.full
            && dut.u_port0.u_buffer_a.write_index != 3'd7 && !scan_window) begin
          position = {dut.u_port0.u_buffer_a.write_gray[3], dut.u_port0.u_buffer_a.write_index} + 4'd1;
          force dut.u_port0.u_buffer_a.write_gray = position ^ (position >> 1);
          release dut.u_port0.u_buffer_a.write_gray;
          break;
        end
      end
    end
  end

  // +clear_overflow clears the overflow flag of port 4's group a four receive cycles after it is first set, so that
  // overflow_sticky can be seen to fail
  initial begin
    if ($test$plusargs("clear_overflow")) begin
      @(posedge dut.u_port4.u_buffer_a.overflow);
      repeat (4) @(negedge dut.u_port4.u_buffer_a.write_clk);
      if (!dut.u_port4.u_buffer_a.write_active || !dut.u_port4.u_buffer_a.overflow) begin
        fail("clear_overflow: the flag of port 4 group a was cleared by a reset first, so the case did not arise");
      end else begin
        force dut.u_port4.u_buffer_a.overflow = 1'b0;
        release dut.u_port4.u_buffer_a.overflow;
      end
    end
  end

  function automatic void report_internal_checks();
    $display("entry_unchanged: %0d buffer entries checked from their write to their read", entries_held);
    $display("overflow_sticky: %0d overflow flags set, %0d cleared in a reset of their write side", overflow_sets,
             overflow_clears);
    if ($test$plusargs("internal_checks") && entries_held == 0) fail("entry_unchanged: no entry was checked");
  endfunction
`else
  function automatic void report_internal_checks();
    if ($test$plusargs("internal_checks") || $test$plusargs("early_write_pointer") || $test$plusargs("clear_overflow"))
      fail("entry_unchanged and overflow_sticky need the bench built with LUBINA_TB_INTERNAL defined");
  endfunction
`endif

  // apb master, driving on the falling edge and sampling just ahead of the rising edge
  realtime apb_access_end = 0.0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value, input bit at_once,
                            output logic [31:0] data, output bit error, output int waits);
    data = '0;
    error = 0;
    waits = 0;
    if (!at_once) @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge apb_clk);
    apb_penable = 1;
    forever begin
      #4.9;
      if (!apb_rst_n) begin
        waits = -1;
        break;
      end
      if (apb_pready) begin
        data = apb_prdata;
        error = apb_pslverr;
        @(posedge apb_clk);
        apb_access_end = $realtime;
        break;
      end
      waits++;
      if (waits > 64) break;
      @(negedge apb_clk);
    end
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    if (waits > 64) fail($sformatf("apb access to %h got no pready in 64 cycles", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    apb_access(0, address, '0, 0, data, error, waits);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] data;
    int waits;
    apb_access(1, address, value, 0, data, error, waits);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input bit error_expected);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error != error_expected || (data & mask) != (value & mask))
      fail($sformatf("apb read of %h gave %h error %0d, expected %h (mask %h) error %0d", address, data, error, value,
                     mask, error_expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input bit error_expected);
    bit error;
    apb_write(address, value, error);
    if (error != error_expected)
      fail($sformatf("apb write of %h to %h gave error %0d, expected %0d", value, address, error, error_expected));
  endtask

  function automatic void note_port_enable(logic [7:0] value);
    for (int port = 0; port < PORTS; port++) begin
      if (port_enabled[port] != value[port]) enable_changed[port] = cycle;
      port_enabled[port] = value[port];
    end
  endfunction

  task automatic set_port_enable(input logic [7:0] value);
    expect_write(REG_PORT_ENABLE, {24'h0, value}, 0);
    note_port_enable(value);
  endtask

  // resets, each asserted and released on its own clock's falling edge

  task automatic core_reset(input int cycles);
    if (cycles < CORE_RESET_MIN) fail($sformatf("core reset of %0d cycles is shorter than 40 ns", cycles));
    @(negedge core_clk);
    core_rst_n = 0;
    for (int port = 0; port < PORTS; port++) begin
      cut_port(port);
      init_expected[port] = 1;
    end
    repeat (5) @(negedge core_clk);
    core_quiet = 1;
    void_outstanding();
    fabric_flush = 1;
    for (int port = 0; port < PORTS; port++) begin
      issued_count[port] = 0;
      tx_flit_count[port] = 0;
    end
    repeat (cycles - 5) @(negedge core_clk);
    core_rst_n = 1;
    core_quiet = 0;
    for (int port = 0; port < PORTS; port++) begin
      init_strict[port] = 1;
      enable_changed[port] = cycle;
      reset_window_end[port] = cycle + 400;
    end
  endtask

  task automatic rx_reset(input int port, input bit reset_a, input bit reset_b, input int cycles, input int b_lag);
    if (cycles < RX_RESET_MIN) fail($sformatf("receive reset of %0d cycles is shorter than %0d", cycles, RX_RESET_MIN));
    cut_port(port);
    init_expected[port] = 1;
    rx_reset_active[port] = 1;
    if (reset_a) rx_reset_hold[2*port] = cycles;
    if (reset_b) rx_reset_hold[2*port+1] = cycles + b_lag;
    @(negedge core_clk);
    while (rx_reset_hold[2*port] > 0 || rx_reset_hold[2*port+1] > 0 || !rx_rst_n[2*port] || !rx_rst_n[2*port+1])
      @(negedge core_clk);
    rx_reset_active[port] = 0;
    init_deadline[port] = cycle + 400;
    reset_window_end[port] = cycle + 400;
  endtask

  task automatic apb_reset(input int cycles);
    if (cycles < APB_RESET_MIN) fail($sformatf("apb reset of %0d cycles is shorter than 40 ns", cycles));
    @(negedge apb_clk);
    apb_rst_n = 0;
    repeat (cycles) @(negedge apb_clk);
    apb_rst_n = 1;
    for (int port = 0; port < PORTS; port++) begin
      if (!port_enabled[port]) enable_changed[port] = cycle;
      port_enabled[port] = 1;
    end
  endtask

  // every reset asserted and released in scan mode with scan_en low. The mode changes while the clocks that it swaps
  // are low, so that the muxes make no extra edge.
  task automatic scan_resets();
    @(negedge core_clk);
    #0.1;
    scan_window = 1;
    scan_mode = 1;
    repeat (2) begin
      #5.0 scan_clk = 1;
      #5.0 scan_clk = 0;
    end
    core_rst_n = 0;
    apb_rst_n = 0;
    for (int group = 0; group < 2 * PORTS; group++) rx_reset_hold[group] = 3 * RX_RESET_MIN;
    repeat (4) begin
      #5.0 scan_clk = 1;
      #5.0 scan_clk = 0;
    end
    core_rst_n = 1;
    apb_rst_n = 1;
    repeat (4) begin
      #5.0 scan_clk = 1;
      #5.0 scan_clk = 0;
    end
    @(negedge core_clk);
    #0.1;
    scan_mode = 0;
    scan_window = 0;
  endtask

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit link_up();
    if (!sync_done) return 0;
    for (int port = 0; port < PORTS; port++) if (!linked[port] || init_expected[port]) return 0;
    return 1;
  endfunction

  task automatic wait_link(input int limit);
    int waited = 0;
    while (!link_up()) begin
      @(negedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("fabric sync and credit init not done %0d cycles after reset", limit));
        break;
      end
    end
  endtask

  task automatic wait_issued(input int id, input int limit, input string what);
    int waited = 0;
    while (!txn[id].issued) begin
      @(negedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("%s: %s not issued in %0d cycles", what, describe(id), limit));
        break;
      end
    end
  endtask

  task automatic wait_acked(input int id, input int limit, input string what);
    int waited = 0;
    while (!txn[id].acked) begin
      @(negedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("%s: %s not acknowledged in %0d cycles", what, describe(id), limit));
        break;
      end
    end
  endtask

  task automatic wait_responded(input int id, input int limit, input string what);
    int waited = 0;
    while (!txn[id].responded) begin
      @(negedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("%s: %s not answered in %0d cycles", what, describe(id), limit));
        break;
      end
    end
  endtask

  task automatic wait_complete(input int id, input int limit, input string what);
    int waited = 0;
    while (!complete(id)) begin
      @(negedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("%s: %s not complete in %0d cycles", what, describe(id), limit));
        break;
      end
    end
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    int left;
    for (int port = 0; port < PORTS; port++) generate_on[port] = 0;
    forever begin
      wait_cycles(16);
      waited += 16;
      left = outstanding();
      if (left == 0) break;
      if (waited > limit) begin
        fail($sformatf("%0d transactions did not complete in %0d cycles", left, limit));
        show_outstanding(6);
        break;
      end
    end
    wait_cycles(40);

    // with everything complete no entry stays allocated
    expect_read(REG_CORE_STATUS, 32'h1, 32'h3_FF01, 0);
  endtask

  task automatic measure(input int cycles);
    window_beats = 0;
    window_results = 0;
    window_ready_low = 0;
    window_rsp_stalled = 0;
    for (int port = 0; port < PORTS; port++) window_port_beats[port] = 0;
    @(negedge core_clk);
    window_on = 1;
    wait_cycles(cycles);
    window_on = 0;
  endtask

  // status registers against what the dies and the fabric saw, with the links quiet
  task automatic check_counters();
    for (int port = 0; port < PORTS; port++) begin
      expect_read(REG_PORT_STATUS + 12'(16 * port), 32'h0, 32'hF, 0);
      expect_read(REG_PORT_RX_COUNT + 12'(16 * port), 32'(issued_count[port]), 32'hFFFF, 0);
      expect_read(REG_PORT_TX_COUNT + 12'(16 * port), 32'(tx_flit_count[port]), 32'hFFFF, 0);
    end
  endtask

  // every port has the same backlog, so round-robin gives each about an eighth of the beats
  function automatic void check_fairness();
    longint mean = window_beats / PORTS;
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d request beats in the window", port, window_port_beats[port]);
      if (window_port_beats[port] * 2 < mean)
        fail($sformatf("port %0d issued %0d beats against a mean of %0d, so the arbiter is not round-robin", port,
                       window_port_beats[port], mean));
    end
  endfunction

  task automatic finish_run();
    for (int port = 0; port < PORTS; port++)
      $display("port %0d: %0d issued, %0d results, %0d transmit flits", port, issued_count[port], result_count[port],
               tx_flit_count[port]);
    $display("%0d transactions, %0d acknowledgements, %0d cycles", txn_count, ack_count, cycle);
    $display("scan_mode_low, scan_en_low: %0d functional core cycles checked", functional_cycles);
    report_internal_checks();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // the bench's flit formats against vectors of the reference model

  task automatic check_vectors();
    logic [63:0] header;
    logic [63:0] result;
    logic [511:0] data;
    logic [511:0] result_data;
    logic [255:0] fields;
    logic [255:0] flit;
    int base;
    int flits;
    $readmemh("tests/cases/flit_vectors.hex", vectors);
    for (int vector = 0; vector < VECTORS; vector++) begin
      base = vector * VECTOR_WORDS;
      header = vectors[base][63:0];
      data = {vectors[base+2], vectors[base+1]};
      flits = header[3] ? 3 : 1;
      for (int number = 0; number < 3; number++) begin
        flit = number < flits ? transaction_flit(header, data, number, 24'h0) : '0;
        if (flit != vectors[base+3+number]) fail($sformatf("flit %0d of vector %0d differs from the model's", number, vector));
      end
      fields = vectors[base+6];
      result = make_header(TYPE_COMPLETION, int'(header[2]), 1'b1, int'(header[11:4]), fields[3:0], header[63:18]);
      result_data = {vectors[base+12], vectors[base+11]};
      for (int number = 0; number < 3; number++) begin
        flit = transaction_flit(result, result_data, number,
                                control_field(int'(fields[6:4]), 1'b0, int'(fields[8+8*number +: 4]),
                                              int'(fields[12+8*number +: 4])));
        if (flit != vectors[base+7+number])
          fail($sformatf("result flit %0d of vector %0d differs from the model's", number, vector));
      end
      flit = make_flit(KIND_CONTROL, control_field(int'(fields[6:4]), fields[32], int'(fields[39:36]), int'(fields[43:40])),
                       '0);
      if (flit != vectors[base+10]) fail($sformatf("control flit of vector %0d differs from the model's", vector));
    end
  endtask

  // bring-up

  function automatic logic [45:0] line_for(int port, int bucket, int home, int serial);
    int low = home;
    int high = (low ^ bucket) & 15;
    return port_line(port, serial << 8 | high << 4 | low);
  endfunction

  // every register runs a few scan_clk cycles with scan_en high, and the resets then act once scan_mode falls
  task automatic scan_shift();
    scan_window = 1;
    scan_mode = 1;
    scan_en = 1;
    repeat (8) begin
      #5.0 scan_clk = 1;
      #5.0 scan_clk = 0;
    end
    scan_en = 0;
    #5.0 scan_mode = 0;
    scan_window = 0;
  endtask

  task automatic start(input bit ppm, input bit scan);
    for (int group = 0; group < 2 * PORTS; group++) begin
      rx_half[group] = FAST_HALF_NS;
      rx_phase[group] = ppm ? 0.05 + 0.9 * real'(random_range(0, 1000)) / 1000.0 : 0.3;
      rx_reset_hold[group] = scan ? 120 : 12;
    end
    clocks_on = 1;
    if (scan) scan_shift();

    // the core reset counts its 40 ns from the first apb_clk edge, so that both clocks run through it
    @(posedge apb_clk);
    repeat (6) @(negedge core_clk);
    core_quiet = 1;
    repeat (CORE_RESET_MIN - 6) @(negedge core_clk);
    core_rst_n = 1;
    core_quiet = 0;
    links_open = 1;
    for (int port = 0; port < PORTS; port++) init_strict[port] = 1;
    repeat (2) @(negedge apb_clk);
    apb_rst_n = 1;
    repeat (4) @(negedge apb_clk);
    wait_link(300);
    x_check_on = 1;
  endtask

  function automatic void traffic(int reads, int posted, int span);
    mix_read = reads;
    mix_posted = posted;
    line_span = span;
    for (int port = 0; port < PORTS; port++) generate_on[port] = 1;
  endfunction

  task automatic wait_port_quiet(input int port, input int limit);
    int waited = 0;
    generate_on[port] = 0;
    while (port_outstanding(port) > 0 || die_posted[port].size() > 0 || die_reads[port].size() > 0) begin
      wait_cycles(8);
      waited += 8;
      if (waited > limit) begin
        fail($sformatf("port %0d still has %0d transactions outstanding after %0d cycles", port, port_outstanding(port),
                       limit));
        break;
      end
    end
  endtask

  function automatic int issued_reads(int port);
    int count = 0;
    for (int id = 0; id < txn_count; id++)
      if (txn[id].port == port && txn[id].kind == TYPE_READ && txn[id].issued && txn[id].fate == FATE_LIVE
          && !txn[id].delivered)
        count++;
    return count;
  endfunction

  // A read of each port waits behind an older posted write of its stream, confirmed 0 to offsets-1 cycles after the die
  // sent the read, so that the read's hold rises and falls while the read may still be on offer. A younger completion
  // that passed the read stays unconfirmed, and must not hold it.
  task automatic hold_release_sweep(input int offsets, input int bound);
    int writes [PORTS];
    int reads [PORTS];
    int younger [PORTS];
    int released;
    int issued;
    int waited;
    longint delay;
    longint worst = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      for (int port = 0; port < PORTS; port++) begin
        writes[port] = send(port, 0, TYPE_POSTED, 1, line_for(port, 3, port % 4, 900 + offset));
        txn[writes[port]].hold_confirm = 1;
      end
      for (int port = 0; port < PORTS; port++) wait_acked(writes[port], 300, "write ahead of a held read");
      for (int port = 0; port < PORTS; port++)
        reads[port] = send(port, 0, TYPE_READ, 0, line_for(port, 9, 1, 940 + offset));

      // a die sends a waiting completion ahead of a read, so the completion is queued once the read is framed
      for (int port = 0; port < PORTS; port++) while (!txn[reads[port]].framed) @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        younger[port] = send(port, 0, TYPE_COMPLETION, 0, line_for(port, 10, 2, 980 + offset));
        txn[younger[port]].hold_confirm = 1;
      end

      // confirmations released after the read left the die
      released = 0;
      for (waited = 0; released < PORTS && waited < 300; waited++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (txn[writes[port]].hold_confirm && txn[reads[port]].last_sent
              && cycle >= txn[reads[port]].received_cycle + offset) begin
            txn[writes[port]].hold_confirm = 0;
            released++;
          end
        end
        @(negedge core_clk);
      end
      if (released < PORTS) fail("a read held behind a write never reached its die's link");

      // each read issued within the bound while the younger completion is still open
      for (waited = 0; waited < 200; waited++) begin
        issued = 0;
        for (int port = 0; port < PORTS; port++) issued += txn[reads[port]].issued;
        if (issued == PORTS) break;
        @(negedge core_clk);
      end
      for (int port = 0; port < PORTS; port++) begin
        if (!txn[writes[port]].confirmed) begin
          fail($sformatf("port %0d: the write ahead of %s was not confirmed", port, describe(reads[port])));
          continue;
        end
        delay = (txn[reads[port]].issued ? txn[reads[port]].issue_cycle : cycle) - txn[writes[port]].confirm_cycle;
        if (delay > worst) worst = delay;
        if (!txn[reads[port]].issued || delay > bound)
          fail($sformatf("%s %s %0d cycles after the older write of its stream was confirmed, with a younger completion open",
                         describe(reads[port]), txn[reads[port]].issued ? "was issued" : "was still not issued", delay));
      end
      for (int port = 0; port < PORTS; port++) txn[younger[port]].hold_confirm = 0;
      for (int port = 0; port < PORTS; port++) begin
        wait_complete(reads[port], 600, "read after a released hold");
        wait_complete(younger[port], 600, "completion past a held read");
      end
    end
    $display("order: reads behind a write confirmed 0 to %0d cycles after the die sent them issued at most %0d cycles after it",
             offsets - 1, worst);
  endtask

  // runs

  task automatic run_workload();
    real rate;
    start(0, 0);
    traffic(35, 45, 256);
    wait_cycles(400);
    measure(1600);
    rate = real'(window_beats) / 1600.0;
    $display("FIGURE issue_rate %0.3f", rate);
    check_fairness();
    drain(4000);
    check_counters();
  endtask

  task automatic run_drain();
    int ids [$];
    int issued;
    int waited = 0;
    longint released;
    real rate;
    start(0, 0);
    read_latency_min = 2;
    read_latency_max = 6;
    write_latency_min = 2;
    write_latency_max = 6;
    for (int port = 0; port < PORTS; port++) hold_response[port] = 1;

    // 32 reads and 8 posted writes fit a port in either order, since reads leave the reserve free
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < READ_LIMIT - POSTED_RESERVE; index++)
        ids.push_back(send(port, 0, TYPE_READ, 0, line_for(port, index % 12, index % 4, index)));
      for (int index = 0; index < POSTED_RESERVE; index++)
        ids.push_back(send(port, 1, TYPE_POSTED, 1, line_for(port, 12 + index % 4, index % 4, 100 + index)));
    end
    do begin
      wait_cycles(8);
      waited += 8;
      issued = 0;
      foreach (ids[index]) issued += txn[ids[index]].issued;
    end while (issued < ids.size() && waited < 3000);
    if (issued < ids.size()) fail($sformatf("drain: only %0d of %0d entries issued", issued, ids.size()));

    // a backlog of done entries, held by the dies' tx_ready and by fab_ack_ready
    for (int port = 0; port < PORTS; port++) tx_ready_mode[port] = 1;
    ack_ready_mode = 2;
    for (int port = 0; port < PORTS; port++) hold_response[port] = 0;
    waited = 0;
    do begin
      wait_cycles(8);
      waited += 8;
      issued = 0;
      foreach (ids[index]) issued += txn[ids[index]].responded;
    end while (issued < ids.size() && waited < 3000);
    wait_cycles(40);

    // reads already in a port's return buffer retired before the release, so they are not counted
    for (int port = 0; port < PORTS; port++) retire_skip[port] = 5;
    retire_units = 0;
    retire_count_on = 1;
    released = cycle;
    for (int port = 0; port < PORTS; port++) tx_ready_mode[port] = 0;
    ack_ready_mode = 0;
    foreach (ids[index]) wait_complete(ids[index], 3000, "drain");
    retire_count_on = 0;
    rate = last_retire_cycle > released ? real'(retire_units) / real'(last_retire_cycle - released) : 0.0;
    $display("drain: %0d retirement units in %0d cycles", retire_units, last_retire_cycle - released);
    $display("FIGURE retire_rate %0.3f", rate);
    drain(1000);
  endtask

  task automatic run_latency();
    int id;
    start(0, 1);
    read_latency_min = 20;
    read_latency_max = 20;
    for (int port = 0; port < PORTS; port += 3) begin
      wait_cycles(60);
      id = send(port, port % 2, TYPE_READ, 0, port_line(port, 7));
      wait_complete(id, 400, "latency");
      $display("latency: port %0d read answered at cycle %0d, last flit at cycle %0d", port, txn[id].first_beat_cycle,
               txn[id].deliver_cycle);
    end
    $display("FIGURE completion_latency %0d", worst_latency);
    drain(400);
  endtask

  // Reads of every port wait at their homes until completions of every port are being issued. The homes then answer
  // only the reads whose entries sit in one slice, back to back, so that the slice's write queue fills while the new
  // entries write their attributes. Every beat that the full queue held back must still reach its die intact.
  task automatic slice_fill(input int slice);
    int reads [$];
    int completions [$];
    int waited = 0;
    int left;
    for (int port = 0; port < PORTS; port++) hold_response[port] = 1;
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 15; index++)
        reads.push_back(send(port, index % 2, TYPE_READ, 0,
                             line_for(port, index % 12, index % 4, 3000 + 20 * slice + index)));
    foreach (reads[index]) wait_issued(reads[index], 1500, "slice fill");

    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 15; index++)
        completions.push_back(send(port, index % 2, TYPE_COMPLETION, 0,
                                   line_for(port, 12 + index % 4, index % 4, 3100 + 20 * slice + index)));
    wait_issued(completions[0], 300, "slice fill");

    window_rsp_stalled = 0;
    window_ready_stretches = 0;
    window_on = 1;
    answer_slice = slice;
    for (int port = 0; port < PORTS; port++) hold_response[port] = 0;
    do begin
      wait_cycles(8);
      waited += 8;
      left = 0;
      foreach (reads[index]) if (slice_of(txn[reads[index]].tag) == slice && !complete(reads[index])) left++;
    end while (left > 0 && waited < 1500);
    window_on = 0;
    answer_slice = -1;
    $display("fill: slice %0d, %0d response beats stalled by its write queue, %0d fab_rsp_ready stretches timed", slice,
             window_rsp_stalled, window_ready_stretches);
    if (left > 0) fail($sformatf("slice fill: %0d reads of slice %0d not delivered in %0d cycles", left, slice, waited));
    if (window_rsp_stalled == 0 || window_ready_stretches == 0)
      fail($sformatf("slice fill: the write queue of slice %0d never held a beat back", slice));
    drain(3000);
  endtask

  // 64-byte reads on every port from reset (R1), slots reused under late confirmations, and full write queues
  task automatic run_fill();
    int id;
    real rate;
    start(0, 0);
    read_latency_min = 2;
    read_latency_max = 8;
    traffic(100, 0, 1024);
    wait_cycles(300);
    measure(1500);
    rate = real'(window_results) / 1500.0;
    $display("fill: %0.3f read results per cycle, fab_rsp_ready low in %0d of 1500 cycles, %0d response beats stalled",
             rate, window_ready_low, window_rsp_stalled);
    if (rate < 0.45) fail($sformatf("reads on every port retire at %0.3f per cycle, under one every two cycles", rate));
    drain(3000);

    // one port writes to one home while confirmations come 20 to 200 cycles late and fab_ack_ready falls at random
    // (plan_tag_reuse), so that the fabric model sees slots reused while it still owes other tags
    write_latency_min = 1;
    write_latency_max = 8;
    ack_ready_mode = 3;
    for (int index = 0; index < 96; index++) begin
      id = send(6, index % 2, index % 6 == 5 ? TYPE_COMPLETION : TYPE_POSTED, 1,
                line_for(6, index % 16, 0, 2000 + index % 24));
      txn[id].confirm_delay = random_range(20, 200);
    end
    drain(12000);
    ack_ready_mode = 0;

    // each slice's write queue full under a stream of its own read beats
    for (int slice = 0; slice < SLICES; slice++) slice_fill(slice);
  endtask

  // ordering cases (R2, R3, S1, S6), the slot reserve and the counterexamples of the protocol models
  task automatic run_order();
    int reads [$];
    int writes [$];
    int batch [$];
    int held;
    int write;
    int read;
    int second_write;
    int second_read;
    int data_write;
    int flag_write;
    int first;
    int second;
    int third;
    int fourth;
    int fifth;
    int sixth;
    int younger;
    int heads [$];
    int in_window [$];
    int beyond [$];
    int id;
    int scrambled;
    int held_writes [PORTS];
    int other_reads [PORTS];
    int same_reads [PORTS];
    int hazard_reads [PORTS];
    longint ready;
    longint wait_worst;
    start(0, 0);

    // eight reads of one stream answered in reverse
    hold_response[0] = 1;
    response_policy = 1;
    for (int index = 0; index < 8; index++) reads.push_back(send(0, 0, TYPE_READ, 0, line_for(0, index, index % 4, index)));
    foreach (reads[index]) wait_issued(reads[index], 600, "reverse reads");
    wait_cycles(40);
    hold_response[0] = 0;
    foreach (reads[index]) wait_complete(reads[index], 600, "reverse reads");
    for (int index = 1; index < 8; index++)
      if (txn[reads[index]].first_beat_cycle > txn[reads[index-1]].first_beat_cycle)
        fail("the fabric did not answer the eight reads in reverse order");
    response_policy = 0;

    // with every slot free again 40 reads fill the port, and posted writes behind the held reads take the reserve
    reads.delete();
    hold_response[0] = 1;
    for (int index = 0; index < READ_LIMIT + 20; index++)
      reads.push_back(send(0, index % 2, TYPE_READ, 0, line_for(0, index % 8, index % 4, 16 + index)));
    wait_cycles(500);
    held = 0;
    foreach (reads[index]) held += txn[reads[index]].issued;
    if (held != READ_LIMIT) fail($sformatf("port 0 took %0d reads with every slot free, expected %0d", held, READ_LIMIT));
    for (int index = 0; index < POSTED_RESERVE; index++)
      writes.push_back(send(0, 1, TYPE_POSTED, 1, line_for(0, 8 + index, index % 4, 200 + index)));
    foreach (writes[index]) wait_issued(writes[index], 400, "reserved slots");
    hold_response[0] = 0;
    foreach (reads[index]) wait_complete(reads[index], 3000, "full port");
    foreach (writes[index]) wait_complete(writes[index], 3000, "full port");

    // a read after a posted write to its line in either stream, the writes confirmed 50 cycles late and the reads
    // answered at once (plan_read_data)
    read_latency_min = 1;
    read_latency_max = 2;
    write_latency_min = 1;
    write_latency_max = 2;
    write = send(1, 0, TYPE_POSTED, 1, line_for(1, 5, 1, 1));
    txn[write].confirm_delay = 50;
    read = send(1, 0, TYPE_READ, 0, line_for(1, 5, 1, 1));
    second_write = send(5, 0, TYPE_POSTED, 1, line_for(5, 6, 2, 2));
    txn[second_write].confirm_delay = 50;
    second_read = send(5, 1, TYPE_READ, 0, line_for(5, 6, 2, 2));
    wait_complete(read, 1500, "write then read");
    wait_complete(second_read, 1500, "write then read");
    if (txn[read].issue_cycle <= txn[write].confirm_cycle || txn[second_read].issue_cycle <= txn[second_write].confirm_cycle)
      fail("a read was issued before the posted write to its line was confirmed");
    if (txn[read].result != txn[write].data) fail("a read after a posted write to its line did not return the write's data");
    if (txn[second_read].result != txn[second_write].data)
      fail("a read after a posted write of the other stream to its line did not return the write's data");

    // data then flag through two homes, both answered at once and the data confirmed 50 cycles late, then the same
    // with a completion as the flag (plan_flag_data)
    for (int variant = 0; variant < 2; variant++) begin
      data_write = send(1, 1, TYPE_POSTED, 1, line_for(1, 3, 0, 3 + 10 * variant));
      txn[data_write].confirm_delay = 50;
      flag_write = send(1, 1, variant == 0 ? TYPE_POSTED : TYPE_COMPLETION, 1, line_for(1, 4, 1, 4 + 10 * variant));
      txn[flag_write].probe_on = 1;
      txn[flag_write].probe_line = txn[data_write].line;
      wait_complete(flag_write, 1500, "data then flag");
      wait_complete(data_write, 1500, "data then flag");
      if (txn[flag_write].ack_cycle <= txn[data_write].confirm_cycle) fail("the flag became visible before its data");
      if (txn[flag_write].probe_view != txn[data_write].data)
        fail("a read of the data line when the flag took effect did not return the new data");
    end

    // a read waits for its own stream and its hazard bucket only, and younger posted writes and completions pass it,
    // on every port at once (address_hazard)
    read_latency_min = 4;
    read_latency_max = 12;
    batch.delete();
    for (int port = 0; port < PORTS; port++) begin
      hold_done[port] = 1;
      held_writes[port] = send(port, 0, TYPE_POSTED, 1, line_for(port, 3, port % 4, 5));
    end
    for (int port = 0; port < PORTS; port++) wait_acked(held_writes[port], 300, "stream hold");
    for (int port = 0; port < PORTS; port++) begin
      other_reads[port] = send(port, 1, TYPE_READ, 0, line_for(port, 9, 1, 6));
      same_reads[port] = send(port, 0, TYPE_READ, 0, line_for(port, 10, 2, 7));
      hazard_reads[port] = send(port, 1, TYPE_READ, 0, txn[held_writes[port]].line);
    end
    for (int port = 0; port < PORTS; port++)
      wait_issued(other_reads[port], 300, "a read of the other stream behind an unconfirmed posted write");
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 4; index++)
        batch.push_back(send(port, index % 2, index < 2 ? TYPE_POSTED : TYPE_COMPLETION, 1,
                             line_for(port, 11 + index, index % 4, 20 + index)));
    foreach (batch[index]) wait_issued(batch[index], 300, "a posted write or completion behind held reads");
    wait_cycles(100);
    for (int port = 0; port < PORTS; port++) begin
      if (txn[same_reads[port]].issued)
        fail($sformatf("port %0d: a read issued while an older posted write of its stream was unconfirmed", port));
      if (txn[hazard_reads[port]].issued)
        fail($sformatf("port %0d: a read issued while a posted write of the port to its line was unconfirmed", port));
      hold_done[port] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      wait_complete(same_reads[port], 600, "stream hold");
      wait_complete(hazard_reads[port], 600, "stream hold");
      if (txn[hazard_reads[port]].result != txn[held_writes[port]].data)
        fail($sformatf("port %0d: a read held by its hazard bucket did not return the write's data", port));
    end
    foreach (batch[index]) wait_complete(batch[index], 600, "stream hold");
    hold_release_sweep(20, 48);

    // acknowledgements of two streams overlap, and confirmations come back youngest first
    hold_done[3] = 1;
    hold_done[4] = 1;
    first = send(3, 0, TYPE_POSTED, 1, line_for(3, 1, 0, 8));
    second = send(3, 1, TYPE_POSTED, 1, line_for(3, 2, 1, 9));
    third = send(4, 0, TYPE_POSTED, 1, line_for(4, 3, 2, 10));
    wait_acked(first, 300, "overlapping acknowledgements");
    wait_acked(second, 300, "overlapping acknowledgements");
    wait_acked(third, 300, "overlapping acknowledgements");
    fourth = send(3, 0, TYPE_POSTED, 1, line_for(3, 4, 3, 11));
    fifth = send(3, 0, TYPE_COMPLETION, 1, line_for(3, 5, 0, 12));
    sixth = send(3, 1, TYPE_COMPLETION, 0, line_for(3, 6, 1, 13));
    wait_issued(sixth, 300, "completion behind a posted write");
    wait_cycles(150);
    if (txn[fourth].acked || txn[fifth].acked || txn[sixth].acked)
      fail("an acknowledgement went out ahead of an unconfirmed posted write of its stream");
    done_policy = 1;
    hold_done[3] = 0;
    hold_done[4] = 0;
    wait_complete(first, 600, "confirmations");
    wait_complete(second, 600, "confirmations");
    wait_complete(third, 600, "confirmations");
    wait_complete(fourth, 600, "confirmations");
    wait_complete(fifth, 600, "confirmations");
    wait_complete(sixth, 600, "confirmations");
    if ((txn[first].ack_cycle < txn[second].ack_cycle) == (txn[first].confirm_cycle < txn[second].confirm_cycle)
        && (txn[second].ack_cycle < txn[third].ack_cycle) == (txn[second].confirm_cycle < txn[third].confirm_cycle)
        && (txn[first].ack_cycle < txn[third].ack_cycle) == (txn[first].confirm_cycle < txn[third].confirm_cycle))
      fail("confirmations came back in the order of their acknowledgements");
    done_policy = 0;

    // a posted write confirmed at once behind a completion confirmed 50 cycles late, with held reads leaving eight
    // slots, so that a slot freed at its confirmation would be handed out again (free_at_confirm)
    write_latency_min = 1;
    write_latency_max = 2;
    reads.delete();
    for (int index = 0; index < READ_LIMIT; index++) begin
      reads.push_back(send(7, 0, TYPE_READ, 0, line_for(7, index % 16, index % 4, 300 + index)));
      txn[reads[index]].hold_answer = 1;
    end
    foreach (reads[index]) wait_issued(reads[index], 600, "reads ahead of the late completion");
    first = send(7, 1, TYPE_COMPLETION, 1, line_for(7, 1, 0, 400));
    txn[first].confirm_delay = 50;
    second = send(7, 1, TYPE_POSTED, 1, line_for(7, 2, 1, 401));
    txn[second].confirm_delay = 1;
    wait_complete(second, 300, "write behind a late completion");
    if (txn[first].confirmed) fail("the completion was confirmed before the younger write, so the case did not arise");
    batch.delete();
    for (int index = 0; index < POSTED_RESERVE; index++)
      batch.push_back(send(7, 1, TYPE_COMPLETION, 0, line_for(7, 3 + index, index % 4, 402 + index)));
    foreach (batch[index]) wait_complete(batch[index], 600, "completions after the early confirmation");
    wait_complete(first, 300, "late completion");
    for (int index = POSTED_RESERVE - 2; index < POSTED_RESERVE; index++)
      if (txn[batch[index]].issue_cycle <= txn[first].confirm_cycle)
        fail($sformatf("%s took a slot before the head passed the late completion", describe(batch[index])));
    foreach (reads[index]) txn[reads[index]].hold_answer = 0;
    foreach (reads[index]) wait_complete(reads[index], 1500, "held reads");

    // posted writes and completions into an idle stream on consecutive grants, then into a full window while its
    // head advances, once for each offset of the release (append_from_register)
    done_min = 1;
    done_max = 3;
    batch.delete();
    for (int index = 0; index < 6; index++)
      batch.push_back(send(4, 1, TYPE_COMPLETION, 0, line_for(4, index, index % 4, 500 + index)));
    foreach (batch[index]) wait_complete(batch[index], 400, "completions into an idle stream");
    for (int offset = 0; offset < 6; offset++) begin
      batch.delete();
      first = send(4, 1, TYPE_POSTED, 1, line_for(4, 6, 0, 520 + 20 * offset));
      txn[first].hold_confirm = 1;
      for (int index = 0; index < 8; index++)
        batch.push_back(send(4, 1, TYPE_COMPLETION, 0, line_for(4, 7, index % 4, 521 + 20 * offset + index)));
      wait_acked(first, 300, "full window");
      foreach (batch[index]) wait_issued(batch[index], 300, "full window");
      for (int index = 0; index < 4; index++)
        batch.push_back(send(4, 1, TYPE_COMPLETION, 0, line_for(4, 8, index % 4, 530 + 20 * offset + index)));
      wait_issued(batch[8], 300, "full window");
      wait_cycles(offset);
      txn[first].hold_confirm = 0;
      wait_complete(first, 300, "full window");
      foreach (batch[index]) wait_complete(batch[index], 400, "full window");
    end
    done_min = 2;
    done_max = 16;

    // every stream fills its window behind a completion whose confirmation is held. The seven younger entries, two
    // posted writes among them, are acknowledged and confirmed in scrambled order, and the two after them are
    // allocated but wait outside the window until the head is confirmed.
    write_latency_min = 1;
    write_latency_max = 30;
    done_min = 1;
    done_max = 40;
    heads.delete();
    in_window.delete();
    beyond.delete();
    for (int stream = 0; stream < STREAMS; stream++) begin
      heads.push_back(send(stream / 2, stream % 2, TYPE_COMPLETION, stream % 4 < 2,
                           line_for(stream / 2, stream, stream % 4, 800 + stream)));
      txn[heads[stream]].hold_confirm = 1;
      for (int index = 0; index < 9; index++) begin
        id = send(stream / 2, stream % 2, index % 3 == 1 ? TYPE_POSTED : TYPE_COMPLETION, index % 3 != 2,
                  line_for(stream / 2, index, (index + stream) % 4, 820 + 16 * stream + index));
        if (index < 7) in_window.push_back(id);
        else beyond.push_back(id);
      end
    end
    foreach (heads[index]) wait_acked(heads[index], 600, "head of a full window");
    foreach (in_window[index]) wait_complete(in_window[index], 1500, "a full window behind a held completion");
    foreach (beyond[index]) wait_issued(beyond[index], 300, "an entry behind a full window");
    wait_cycles(60);
    foreach (beyond[index])
      if (txn[beyond[index]].acked)
        fail($sformatf("%s was acknowledged outside its stream's window", describe(beyond[index])));
    scrambled = 0;
    for (int stream = 0; stream < STREAMS; stream++)
      for (int index = 1; index < 7; index++)
        if (txn[in_window[7*stream+index]].confirm_cycle < txn[in_window[7*stream+index-1]].confirm_cycle) scrambled++;
    if (scrambled == 0) fail("the full windows were confirmed in order, so the case did not arise");
    foreach (heads[index]) txn[heads[index]].hold_confirm = 0;
    foreach (heads[index]) wait_complete(heads[index], 300, "head of a full window");
    foreach (beyond[index]) wait_complete(beyond[index], 600, "an entry behind a full window");
    write_latency_min = 4;
    write_latency_max = 24;
    done_min = 2;
    done_max = 16;

    // reads keep moving under a steady flow of posted writes in their stream (V6). Each read must be issued soon
    // after every older posted write of its stream is confirmed, whatever younger ones are still open.
    write_latency_min = 20;
    write_latency_max = 30;
    done_min = 8;
    done_max = 12;
    reads.delete();
    writes.delete();
    for (int index = 0; index < 64; index++) begin
      writes.push_back(send(2, 0, TYPE_POSTED, 1, line_for(2, 5, index % 4, 600 + index)));
      if (index % 4 == 2) reads.push_back(send(2, 0, TYPE_READ, 0, line_for(2, 6, index % 4, 700 + index)));
      wait_cycles(24);
    end
    foreach (reads[index]) wait_complete(reads[index], 2000, "reads among streaming writes");
    foreach (writes[index]) wait_complete(writes[index], 2000, "streaming writes");
    wait_worst = 0;
    younger = 0;
    foreach (reads[index]) begin
      read = reads[index];
      ready = txn[read].received_cycle;
      foreach (writes[other]) begin
        if (txn[writes[other]].seq < txn[read].seq && txn[writes[other]].confirm_cycle > ready)
          ready = txn[writes[other]].confirm_cycle;
        if (txn[writes[other]].seq > txn[read].seq && txn[writes[other]].issue_cycle < txn[read].issue_cycle
            && txn[writes[other]].confirm_cycle > txn[read].issue_cycle)
          younger++;
      end
      if (txn[read].issue_cycle - ready > wait_worst) wait_worst = txn[read].issue_cycle - ready;
    end
    $display("order: reads among streaming writes issued at most %0d cycles after their stream allowed, %0d times past a younger open write",
             wait_worst, younger);
    if (wait_worst > 48) fail($sformatf("a read waited %0d cycles after its older writes were confirmed", wait_worst));
    if (younger == 0) fail("no read was issued while a younger posted write of its stream was open");
    write_latency_min = 4;
    write_latency_max = 24;
    done_min = 2;
    done_max = 16;

    // adversarial mix on every port
    request_ready_mode = 1;
    ack_ready_mode = 1;
    read_latency_min = 1;
    read_latency_max = 40;
    write_latency_min = 1;
    write_latency_max = 40;
    done_max = 30;
    for (int port = 0; port < PORTS; port++) tx_ready_mode[port] = 2;
    traffic(40, 40, 32);
    wait_cycles(1500);
    drain(4000);
    check_counters();
  endtask

  // sets of busy ports, by the load of their dies
  localparam int COMPLETION_SETS = 4;
  localparam logic [7:0] completion_sets [COMPLETION_SETS] = '{8'b0101_0111, 8'b1010_1101, 8'b1011_0101, 8'b1101_0101};
  localparam int WRITE_SETS = 6;
  localparam logic [7:0] write_sets [WRITE_SETS] = '{8'b0001_0111, 8'b0011_1010, 8'b0111_1010, 8'b1010_1100,
                                                      8'b1101_0100, 8'b1110_0010};

  // A set of busy ports, each die keeping its p/c queue full of one kind, and every enabled one due a fair share of
  // the request beats
  task automatic busy_set(input logic [7:0] busy, input logic [7:0] enable, input bit writes);
    logic [7:0] due = busy & enable;
    longint mean;
    string beats = "";
    string load = "completions";
    mix_read = 0;
    mix_posted = writes ? 100 : 0;
    completion_data = 0;
    line_span = 4096;
    set_port_enable(enable);
    for (int port = 0; port < PORTS; port++) generate_on[port] = busy[port];
    wait_cycles(150);
    measure(400);
    mean = window_beats / $countones(due);
    for (int port = 0; port < PORTS; port++) beats = {beats, $sformatf(" %0d", window_port_beats[port])};
    if (writes) load = "64-byte writes";
    $display("grants: %s on ports %b, PORT_ENABLE %h: request beats of ports 0 to 7:%s", load, busy, enable, beats);
    for (int port = 0; port < PORTS; port++)
      if (due[port] && window_port_beats[port] * 2 < mean)
        fail($sformatf("grants: busy port %0d issued %0d of %0d request beats in 400 cycles, under half its share",
                       port, window_port_beats[port], window_beats));
    for (int port = 0; port < PORTS; port++) generate_on[port] = 0;
    set_port_enable(8'hFF);
    for (int port = 0; port < PORTS; port++) wait_port_quiet(port, 2000);
  endtask

  // a full ingress queue of one port, issued alone once the port is enabled
  task automatic grant_burst(input int port, input int kind, input int spacing);
    int ids [$];
    int waited;
    int gap;
    int widest = 0;
    bit sent = 0;
    string load = "completions";
    if (kind == TYPE_READ) load = "reads";
    if (kind == TYPE_POSTED) load = "64-byte posted writes";
    set_port_enable(~(8'd1 << port));
    for (int index = 0; index < QUEUE_DEPTH; index++)
      ids.push_back(send(port, index % 2, kind, kind == TYPE_POSTED,
                         line_for(port, index, index % 4, 7000 + 10 * kind + index)));
    for (waited = 0; waited < 400 && !sent; waited++) begin
      @(negedge core_clk);
      sent = 1;
      foreach (ids[index]) if (!txn[ids[index]].last_sent) sent = 0;
    end
    if (!sent)
      fail($sformatf("grants: the die of port %0d did not send a full queue, so the case did not arise", port));
    wait_cycles(40);
    set_port_enable(8'hFF);
    foreach (ids[index]) wait_complete(ids[index], 600, "a full queue of one port");
    for (int index = 1; index < ids.size(); index++) begin
      gap = int'(txn[ids[index]].issue_cycle - txn[ids[index-1]].issue_cycle);
      if (gap > widest) widest = gap;
    end
    $display("grants: a full queue of %s on port %0d alone, granted at most %0d cycles apart", load, port, widest);
    if (widest > spacing)
      fail($sformatf("grants: port %0d alone was granted %0d cycles apart with its queue full, not every %0d", port,
                     widest, spacing));
  endtask

  // the round robin's share for every port of a busy set, then one port's grants in a row
  task automatic run_grants();
    start(0, 0);
    write_latency_min = 1;
    write_latency_max = 1;
    done_min = 1;
    done_max = 1;
    for (int index = 0; index < COMPLETION_SETS; index++) busy_set(completion_sets[index], 8'hFF, 0);
    for (int index = 0; index < WRITE_SETS; index++) busy_set(write_sets[index], 8'hFF, 1);

    // every die busy and PORT_ENABLE choosing the set
    busy_set(8'hFF, 8'b1010_1011, 0);
    busy_set(8'hFF, 8'b0010_1101, 1);

    read_latency_min = 1;
    read_latency_max = 2;
    write_latency_max = 2;
    done_max = 2;
    grant_burst(5, TYPE_READ, 3);
    grant_burst(2, TYPE_COMPLETION, 3);
    grant_burst(7, TYPE_POSTED, 4);
    completion_data = 50;
    drain(2000);
    check_counters();
  endtask

  // one die holds tx_ready low (R5, S2), then reads that cannot retire fill a port (no_reserve, reads_in_window)
  task automatic run_stall();
    int reads [$];
    int batch [$];
    longint baseline;
    longint during;
    longint stall_start;
    int retired = 0;
    int count;
    int waited;
    start(0, 0);
    traffic(35, 45, 256);
    wait_cycles(300);
    measure(1000);
    check_fairness();
    baseline = window_beats - window_port_beats[3];

    // the die gets its link credits back before it stops taking flits, since no credit reaches it afterwards
    wait_port_quiet(3, 3000);
    wait_cycles(40);
    tx_ready_mode[3] = 1;
    stall_start = cycle;
    generate_on[3] = 1;
    wait_cycles(500);
    measure(9000);
    during = window_beats - window_port_beats[3];
    wait_cycles(500);
    $display("stall: other ports issue %0.3f beats per cycle baseline and %0.3f while port 3 holds tx_ready low",
             real'(baseline) / 1000.0, real'(during) / 9000.0);
    if (real'(during) / 9000.0 < 0.9 * real'(baseline) / 1000.0)
      fail("the other ports lose their rate while port 3 holds tx_ready low");
    for (int id = 0; id < txn_count; id++) begin
      if (txn[id].port != 3 || !ordered(id) || txn[id].fate != FATE_LIVE || !txn[id].framed) continue;
      if (txn[id].framed_cycle < stall_start) continue;
      if (txn[id].confirmed) retired++;
      else fail($sformatf("%s waits behind port 3's tx_ready", describe(id)));
    end
    if (retired == 0) fail("no posted write or completion of port 3 retired while it held tx_ready low");
    tx_ready_mode[3] = 0;

    // reads of port 6 take every slot outside the reserve while their answers are held, the other ports quiet
    for (int port = 0; port < PORTS; port++) wait_port_quiet(port, 3000);
    for (int index = 0; index < READ_LIMIT + 4; index++) begin
      reads.push_back(send(6, 0, TYPE_READ, 0, line_for(6, 1, index % 4, 3000 + index)));
      txn[reads[index]].hold_answer = 1;
    end
    for (waited = 0; issued_reads(6) < READ_LIMIT && waited < 1500; waited += 8) wait_cycles(8);
    wait_cycles(100);
    count = issued_reads(6);
    if (count != READ_LIMIT) fail($sformatf("port 6 took %0d reads with every slot free, expected %0d", count, READ_LIMIT));

    // the die then stops taking flits, so the answered reads stay once the return credits are spent, and the posted
    // writes and completions that follow must retire through the reserve (no_reserve, reads_in_window)
    tx_ready_mode[6] = 1;
    wait_cycles(20);
    foreach (reads[index]) txn[reads[index]].hold_answer = 0;
    foreach (reads[index]) if (txn[reads[index]].issued) wait_responded(reads[index], 600, "reads of a stalled port");
    wait_cycles(100);
    for (int index = 0; index < POSTED_RESERVE; index++)
      batch.push_back(send(6, index % 2, index % 3 == 2 ? TYPE_COMPLETION : TYPE_POSTED, 1,
                           line_for(6, 2, index % 4, 3100 + index)));
    foreach (batch[index]) wait_complete(batch[index], 1500, "writes behind reads that cannot retire");
    count = issued_reads(6);
    if (count < READ_LIMIT) fail($sformatf("port 6 holds only %0d reads while its die takes no flit", count));
    tx_ready_mode[6] = 0;
    foreach (reads[index]) wait_complete(reads[index], 3000, "reads after tx_ready rose");
    drain(4000);
  endtask

  // receive errors in mid-traffic, then a retrain (R6, R8)
  task automatic run_rx_errors();
    logic [31:0] status [PORTS];
    longint baseline [PORTS];
    int queued [$];
    int extra [$];
    int id;
    bit full;
    bit reads_only;
    bit group_a;
    start(0, 0);
    traffic(35, 45, 256);
    wait_cycles(300);
    fault_request[0] = FAULT_CRC;
    fault_request[1] = FAULT_MARKER_A;
    fault_request[2] = FAULT_MARKER_WORD;
    fault_request[3] = FAULT_KIND;
    fault_request[4] = FAULT_STALL_B;
    fault_request[6] = FAULT_STALL_A;
    fault_request[7] = FAULT_MARKER_B;
    rx_reset(5, 1, 1, 30, 1);
    wait_cycles(300);

    // a start bit on the second word of group a begins a new entry there, so the next flit pairs a marked entry
    // of group a with an unmarked one of group b and also fails its crc; the lower code, crc, is kept
    status = '{32'h3, 32'h5, 32'h3, 32'h9, 32'h7, 32'h0, 32'h7, 32'h5};
    for (int port = 0; port < PORTS; port++) expect_read(REG_PORT_STATUS + 12'(16 * port), status[port], 32'hF, 0);
    wait_cycles(200);

    // group b of port 6 keeps its overflow flag, since only group a is reset, and the port must still leave its error
    // state
    fork
      rx_reset(0, 1, 0, 20, 0);
      rx_reset(1, 0, 1, 20, 0);
      rx_reset(2, 1, 0, 25, 0);
      rx_reset(3, 0, 1, 25, 0);
      rx_reset(4, 1, 1, 30, 0);
      rx_reset(6, 1, 0, 20, 0);
      rx_reset(7, 1, 0, 20, 0);
    join
    wait_link(600);
    for (int port = 0; port < PORTS; port++) baseline[port] = issued_count[port];
    wait_cycles(500);
    for (int port = 0; port < PORTS; port++)
      if (issued_count[port] == baseline[port]) fail($sformatf("port %0d issued nothing after its retrain", port));
    for (int port = 0; port < PORTS; port++) expect_read(REG_PORT_STATUS + 12'(16 * port), 32'h0, 32'hF, 0);
    drain(4000);

    // every die breaks its credits by one transaction while its port is disabled and both queues are empty, on the
    // p/c queue of even ports and the np queue of odd ones, then the other way round. The eight queued transactions
    // are still issued and the extra one never is.
    for (int round = 0; round < 2; round++) begin
      set_port_enable(8'h00);
      for (int waited = 0; waited < 400; waited++) begin
        full = 1;
        for (int port = 0; port < PORTS; port++)
          if (credits_seen[port][0] != QUEUE_DEPTH || credits_seen[port][1] != QUEUE_DEPTH) full = 0;
        if (full) break;
        @(negedge core_clk);
      end
      if (!full) fail("the dies did not get all their credits back");
      queued.delete();
      extra.delete();
      for (int port = 0; port < PORTS; port++) begin
        reads_only = (port + round) % 2 == 1;
        fault_request[port] = FAULT_OVERRUN;
        for (int index = 0; index <= QUEUE_DEPTH; index++) begin
          id = send(port, index % 2, reads_only ? TYPE_READ : index % 3 == 2 ? TYPE_COMPLETION : TYPE_POSTED,
                    !reads_only, line_for(port, index, index % 4, 5000 + 20 * round + index));
          if (index < QUEUE_DEPTH) queued.push_back(id);
          else extra.push_back(id);
        end
      end
      for (int waited = 0; waited < 600; waited += 8) begin
        full = 1;
        foreach (extra[index]) if (!txn[extra[index]].last_sent) full = 0;
        if (full) break;
        wait_cycles(8);
      end
      if (!full) fail("a die did not send its transaction beyond its credits");
      wait_cycles(60);
      for (int port = 0; port < PORTS; port++) expect_read(REG_PORT_STATUS + 12'(16 * port), 32'h7, 32'hF, 0);
      set_port_enable(8'hFF);
      foreach (queued[index]) wait_complete(queued[index], 1500, "transactions queued before an overrun");
      group_a = round == 1;
      fork
        rx_reset(0, group_a, !group_a, 20, 0);
        rx_reset(1, group_a, !group_a, 20, 0);
        rx_reset(2, group_a, !group_a, 20, 0);
        rx_reset(3, group_a, !group_a, 20, 0);
        rx_reset(4, group_a, !group_a, 20, 0);
        rx_reset(5, group_a, !group_a, 20, 0);
        rx_reset(6, group_a, !group_a, 20, 0);
        rx_reset(7, group_a, !group_a, 20, 0);
      join
      wait_link(600);
      for (int port = 0; port < PORTS; port++) expect_read(REG_PORT_STATUS + 12'(16 * port), 32'h0, 32'hF, 0);
      foreach (extra[index])
        if (txn[extra[index]].issued) fail($sformatf("%s was issued after it overran its queue", describe(extra[index])));
    end
    session_faults();
    traffic(35, 45, 256);
    wait_cycles(300);
    drain(4000);
  endtask

  // Malformed flits of the session rules on two quiet ports: on port 3 a marked continuation flit of its session ends
  // the marker search after a retrain, and on port 5 a header flit of another session follows the marker. Each port
  // must stop at cause 4 with nothing accepted, and recover on a retrain.
  task automatic session_faults();
    int ports [2] = '{3, 5};
    int faults [2] = '{FAULT_MARKED_DATA, FAULT_SESSION};
    string names [2] = '{"a marked continuation flit of its session that ended the marker search",
                         "a header flit of another session after the marker"};
    logic [31:0] counts [2];
    logic [31:0] status [2];
    bit error;
    int ids [2];
    int waited;

    foreach (ports[index]) wait_port_quiet(ports[index], 3000);

    // port 5 ends its search with a good marked header flit
    ids[1] = send(5, 0, TYPE_COMPLETION, 0, line_for(5, 1, 1, 5100));
    wait_complete(ids[1], 600, "the marked flit ahead of a flit of another session");
    foreach (ports[index]) begin
      apb_read(REG_PORT_RX_COUNT + 12'(16 * ports[index]), counts[index], error);
      if (error) fail($sformatf("rx_errors: the read of port %0d's receive count ended with an error", ports[index]));
    end

    fork
      begin
        fault_request[3] = FAULT_MARKED_DATA;
        rx_reset(3, 1, 1, RX_RESET_MIN, 0);
        for (int step = 0; init_expected[3] && step < 400; step++) @(negedge core_clk);
        ids[0] = send(3, 0, TYPE_POSTED, 1, line_for(3, 3, 3, 5102));
      end
      begin
        fault_request[5] = FAULT_SESSION;
        ids[1] = send(5, 1, TYPE_POSTED, 1, line_for(5, 4, 0, 5103));
      end
    join
    for (waited = 0; waited < 400 && !(txn[ids[0]].last_sent && txn[ids[1]].last_sent); waited++) @(negedge core_clk);
    wait_cycles(60);
    foreach (ports[index]) begin
      if (fault_request[ports[index]] != FAULT_NONE || !txn[ids[index]].last_sent)
        fail($sformatf("rx_errors: the die of port %0d did not send %s, so the case did not arise", ports[index],
                       names[index]));
      if ((txn[ids[index]].session != init_session[ports[index]]) != (faults[index] == FAULT_SESSION))
        fail($sformatf("rx_errors: port %0d is in session %0d and the die sent session %0d, so the case did not arise",
                       ports[index], init_session[ports[index]], txn[ids[index]].session));
    end

    // cause 4 and nothing accepted, the other ports untouched
    foreach (ports[index]) begin
      apb_read(REG_PORT_STATUS + 12'(16 * ports[index]), status[index], error);
      if (error || status[index][3:0] != 4'h9)
        fail($sformatf("rx_errors: port %0d reads PORT_STATUS %h after %s, expected receive error cause 4", ports[index],
                       status[index], names[index]));
    end
    for (int port = 0; port < PORTS; port++)
      if (port != 3 && port != 5) expect_read(REG_PORT_STATUS + 12'(16 * port), 32'h0, 32'hF, 0);
    foreach (ports[index]) expect_read(REG_PORT_RX_COUNT + 12'(16 * ports[index]), counts[index], 32'hFFFF, 0);
    foreach (ports[index])
      $display("rx_errors: port %0d reads PORT_STATUS %h after %s", ports[index], status[index], names[index]);

    // a retrain of either group clears the error state and the port takes transactions again
    fork
      rx_reset(3, 1, 0, RX_RESET_MIN, 0);
      rx_reset(5, 0, 1, RX_RESET_MIN, 0);
    join
    wait_link(600);
    foreach (ports[index]) expect_read(REG_PORT_STATUS + 12'(16 * ports[index]), 32'h0, 32'hF, 0);
    foreach (ports[index])
      ids[index] = send(ports[index], index, TYPE_POSTED, 1, line_for(ports[index], 5, index, 5110 + index));
    foreach (ports[index]) wait_complete(ids[index], 600, "the first transaction after a retrain from cause 4");
  endtask

  // a retrain of one group while the die has left the other group half way through an entry (V2)
  task automatic halted_retrain(input int port, input int reset_group);
    int waited = 0;
    longint baseline;
    halt_group[port] = 1 - reset_group;
    halt_state[port] = 1;
    while (halt_state[port] != 3 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (halt_state[port] != 3) fail($sformatf("port %0d: the die did not stop half way through an entry", port));
    rx_reset(port, reset_group == 0, reset_group == 1, 40, 0);
    wait_link(400);
    baseline = issued_count[port];
    wait_cycles(300);
    if (issued_count[port] == baseline) fail($sformatf("port %0d issued nothing after a retrain with a half entry", port));
    expect_read(REG_PORT_STATUS + 12'(16 * port), 32'h0, 32'hF, 0);
  endtask

  // Each group of every port is retrained three times with one transaction between retrains, and the other group then
  // stalls until the retrained group's buffer overflows. The marked flit after each reset must not come out of a
  // buffer again after the next reset, and the overflow flag must rise again after the group's own reset. The stalled
  // group is retrained alone first, so the full buffer keeps its flag while the port leaves its error state.
  task automatic quick_retrains();
    int ids [PORTS];
    bit group_a;
    bit overflow;
    bit reset_a;
    bit reset_b;
    for (int round = 0; round < 8; round++) begin
      group_a = round < 4;
      overflow = round % 4 == 3;
      reset_a = group_a || overflow;
      reset_b = !group_a || overflow;
      if (overflow) begin
        for (int port = 0; port < PORTS; port++) begin
          fault_request[port] = group_a ? FAULT_STALL_B : FAULT_STALL_A;
          ids[port] = send(port, 0, TYPE_COMPLETION, 0, line_for(port, round, port % 4, 4100 + round));
        end
        wait_cycles(150);
        for (int port = 0; port < PORTS; port++) expect_read(REG_PORT_STATUS + 12'(16 * port), 32'h7, 32'hF, 0);

        // retrain of the stalled group alone
        fork
          rx_reset(0, !group_a, group_a, 40, 0);
          rx_reset(1, !group_a, group_a, 40, 0);
          rx_reset(2, !group_a, group_a, 40, 0);
          rx_reset(3, !group_a, group_a, 40, 0);
          rx_reset(4, !group_a, group_a, 40, 0);
          rx_reset(5, !group_a, group_a, 40, 0);
          rx_reset(6, !group_a, group_a, 40, 0);
          rx_reset(7, !group_a, group_a, 40, 0);
        join
        wait_link(600);
        for (int port = 0; port < PORTS; port++)
          ids[port] = send(port, 1, TYPE_COMPLETION, 0, line_for(port, round, port % 4, 4110 + round));
        for (int port = 0; port < PORTS; port++)
          wait_complete(ids[port], 400, "a transaction past a buffer that keeps its overflow flag");
        for (int port = 0; port < PORTS; port++) expect_read(REG_PORT_STATUS + 12'(16 * port), 32'h0, 32'hF, 0);
      end
      fork
        rx_reset(0, reset_a, reset_b, 40, 0);
        rx_reset(1, reset_a, reset_b, 40, 0);
        rx_reset(2, reset_a, reset_b, 40, 0);
        rx_reset(3, reset_a, reset_b, 40, 0);
        rx_reset(4, reset_a, reset_b, 40, 0);
        rx_reset(5, reset_a, reset_b, 40, 0);
        rx_reset(6, reset_a, reset_b, 40, 0);
        rx_reset(7, reset_a, reset_b, 40, 0);
      join
      wait_link(600);
      if (overflow) continue;
      for (int port = 0; port < PORTS; port++)
        ids[port] = send(port, round % 2, TYPE_COMPLETION, 0, line_for(port, round, port % 4, 4100 + round));
      for (int port = 0; port < PORTS; port++) wait_complete(ids[port], 400, "the only transaction between retrains");
    end
    for (int port = 0; port < PORTS; port++) expect_read(REG_PORT_STATUS + 12'(16 * port), 32'h0, 32'hF, 0);
    core_reset(CORE_RESET_MIN);
    wait_link(600);
    for (int port = 0; port < PORTS; port++)
      ids[port] = send(port, 0, TYPE_COMPLETION, 0, line_for(port, 6, port % 4, 4108));
    for (int port = 0; port < PORTS; port++) wait_complete(ids[port], 400, "the first transaction after a core reset");
  endtask

  // each reset alone in mid-traffic, with an access in the first cycle after it (R7, S4, S5)
  task automatic run_resets();
    logic [31:0] data;
    bit error;
    int waits;
    int waiting;
    longint released;
    longint baselines [PORTS];
    int write;
    int read;
    int acked;
    int first_read;
    longint baseline;
    longint raised;
    longint lowered;
    int confirmed_during;
    int left;
    int elapsed;
    start(0, 0);
    traffic(35, 45, 256);
    wait_cycles(400);

    // port 0 has a posted write and a read taken but unanswered and a write acknowledged but unconfirmed; all three
    // come back after the reset and before fab_sync_ack (reset_without_sync)
    wait_port_quiet(0, 3000);
    write = send(0, 0, TYPE_POSTED, 1, line_for(0, 1, 0, 4000));
    txn[write].hold_answer = 1;
    read = send(0, 1, TYPE_READ, 0, line_for(0, 2, 1, 4001));
    txn[read].hold_answer = 1;
    wait_issued(write, 300, "before the core reset");
    wait_issued(read, 300, "before the core reset");
    acked = send(0, 1, TYPE_POSTED, 1, line_for(0, 3, 2, 4002));
    txn[acked].hold_confirm = 1;
    wait_acked(acked, 300, "before the core reset");
    stale_all = 1;
    core_reset(CORE_RESET_MIN);
    stale_all = 0;
    for (int waited = 0; init_expected[0] && waited < 400; waited++) @(negedge core_clk);
    first_read = send(0, 1, TYPE_READ, 0, line_for(0, 2, 1, 4001));
    wait_link(400);
    wait_complete(first_read, 600, "first read after the fabric synchronization");
    generate_on[0] = 1;

    // the fabric then takes 300 cycles to raise fab_sync_ack and 200 more to lower it, while the dies have
    // transactions waiting
    fabricate_stale = 1;
    sync_ack_delay = 300;
    sync_drop_delay = 200;
    fork
      begin
        core_reset(100);
        released = cycle;
      end
      begin
        wait_cycles(16);
        apb_access(0, REG_PORT_STATUS, '0, 0, data, error, waits);
        if (!error || waits > 2) fail($sformatf("status read during core reset: error %0d after %0d waits", error, waits));
        @(posedge core_rst_n);
        @(negedge apb_clk);
        apb_access(0, REG_PORT_STATUS + 12'h010, '0, 1, data, error, waits);
        if (waits < 0 || waits > 64) fail("status read in the first cycle after core reset did not end");
      end
    join
    fabricate_stale = 0;
    wait_link(1000);
    sync_ack_delay = 0;
    sync_drop_delay = 0;
    waiting = 0;
    for (int id = 0; id < txn_count; id++)
      if (txn[id].framed && txn[id].fate == FATE_LIVE && txn[id].framed_cycle > released
          && txn[id].framed_cycle < sync_done_cycle - 100)
        waiting++;
    if (waiting == 0) fail("no transaction waited for the fabric synchronization");
    baseline = issued_count[0] + issued_count[6];
    wait_cycles(400);
    if (issued_count[0] + issued_count[6] == baseline) fail("no traffic after the core reset");

    // stray fab_sync_ack pulses while synced, with responses and confirmations still arriving
    confirmed_during = 0;
    for (int pulse = 0; pulse < 3; pulse++) begin
      raised = cycle;
      stray_sync_ack = 1;
      wait_cycles(20 + 15 * pulse);
      stray_sync_ack = 0;
      for (int id = 0; id < txn_count; id++)
        if (txn[id].confirmed && txn[id].confirm_cycle > raised) confirmed_during++;
      wait_cycles(60);
    end
    lowered = cycle;
    if (confirmed_during == 0) fail("no confirmation arrived while fab_sync_ack was high, so the case did not arise");

    // a confirmation dropped by the top would leave its entry allocated and its stream stalled
    elapsed = 0;
    do begin
      wait_cycles(16);
      elapsed += 16;
      left = 0;
      for (int id = 0; id < txn_count; id++)
        if (txn[id].fate == FATE_LIVE && txn[id].framed && txn[id].framed_cycle < lowered && !complete(id)) left++;
    end while (left > 0 && elapsed < 2000);
    if (left > 0)
      fail($sformatf("%0d transactions from before the stray fab_sync_ack did not complete in 2000 cycles", left));

    halted_retrain(2, 0);
    halted_retrain(5, 1);
    drain(4000);
    quick_retrains();
    for (int port = 0; port < PORTS; port++) expect_read(REG_PORT_STATUS + 12'(16 * port), 32'h0, 32'hF, 0);
    expect_read(REG_CORE_STATUS, 32'h1, 32'h1, 0);

    // resets asserted in scan mode act on nothing: no credit init flit, no new fabric synchronization, and the links,
    // counters and apb registers carry on as they were
    expect_write(REG_SCRATCH, 32'h5A0F_C3E1, 0);
    scan_resets();
    expect_read(REG_SCRATCH, 32'h5A0F_C3E1, 32'hFFFF_FFFF, 0);
    expect_read(REG_CORE_STATUS, 32'h1, 32'h1, 0);
    check_counters();
    traffic(35, 45, 256);
    for (int port = 0; port < PORTS; port++) baselines[port] = issued_count[port];
    wait_cycles(400);
    for (int port = 0; port < PORTS; port++)
      if (issued_count[port] == baselines[port]) fail($sformatf("port %0d issued nothing after resets in scan mode", port));
    drain(4000);
    check_counters();
  endtask

  // A write that clears the bit of a backlogged port must be in use within 40 ns of its end. With fab_req_ready high,
  // a first beat taken on fab_req at an edge was taken on ing three edges earlier, in a cycle that began four periods
  // before that edge.
  task automatic expect_disabled(input int port, input realtime write_end, input bit granted_before, input string what);
    realtime began;
    wait_cycles(60);
    began = first_beat_time[port] - 4.0 * period_ns;
    $display("apb: %s, port %0d last taken on ing in a cycle that began %0.2f ns after the write's end", what, port,
             began - write_end);
    if (began >= write_end + 40.0)
      fail($sformatf("apb: %s, port %0d was still taken on ing in a cycle that began %0.2f ns after the write's end",
                     what, port, began - write_end));
    if (granted_before && began < write_end - 40.0)
      fail($sformatf("apb: %s, port %0d was not issuing before the write, so the case did not arise", what, port));
  endtask

  // writes of PORT_ENABLE that clear the bit of one busy port next to an open copy
  task automatic enable_timing(input int port);
    logic [31:0] data;
    bit error;
    int waits;
    logic [7:0] others = ~(8'd1 << port);
    string what;
    mix_read = 0;
    mix_posted = 0;
    completion_data = 0;
    generate_on[port] = 1;
    wait_cycles(100);

    // the setup phase right after the access phase of the write before, so that its copy is open
    apb_access(1, REG_PORT_ENABLE, 32'hFF, 0, data, error, waits);
    apb_access(1, REG_PORT_ENABLE, {24'h0, others}, 1, data, error, waits);
    note_port_enable(others);
    if (error || waits == 0)
      fail($sformatf("apb: a PORT_ENABLE write right after another ended after %0d wait states with error %0d, %s",
                     waits, error, "while the first one's copy was open"));
    expect_disabled(port, apb_access_end, 1, "a write right after another");
    set_port_enable(8'hFF);
    wait_cycles(40);

    // setup phase in the first or second apb cycle after apb_rst_n rises
    for (int delay = 0; delay < 2; delay++) begin
      apb_reset(APB_RESET_MIN);
      if (delay > 0) @(negedge apb_clk);
      apb_access(1, REG_PORT_ENABLE, {24'h0, others}, 1, data, error, waits);
      note_port_enable(others);
      if (error) fail("apb: a PORT_ENABLE write just after the apb reset ended with an error");
      what = $sformatf("a write in apb cycle %0d after apb_rst_n rose", delay + 1);
      expect_disabled(port, apb_access_end, 1, what);
      set_port_enable(8'hFF);
      wait_cycles(40);
    end

    // The access phase ends near the edge at which the copy after a core reset opens. The release is moved through
    // an apb period in steps of two core cycles and the write through the first apb cycles after it.
    for (int shift = 0; shift < 8; shift += 2) begin
      for (int offset = 0; offset < 3; offset++) begin
        core_reset(CORE_RESET_MIN + shift);
        repeat (offset) @(negedge apb_clk);
        apb_access(1, REG_PORT_ENABLE, {24'h0, others}, 0, data, error, waits);
        note_port_enable(others);
        if (error) fail("apb: a PORT_ENABLE write just after a core reset ended with an error");
        what = $sformatf("a write %0d apb cycles after a core reset %0d cycles long", offset + 1,
                         CORE_RESET_MIN + shift);
        expect_disabled(port, apb_access_end, 0, what);
        wait_link(400);
        set_port_enable(8'hFF);
      end
    end
    generate_on[port] = 0;
    wait_port_quiet(port, 2000);
    completion_data = 50;
  endtask

  // register map and configuration across resets (R10)
  task automatic run_apb();
    logic [31:0] data;
    bit error;
    int waits;
    longint baseline [PORTS];
    longint fewest;
    int waited = 0;
    start(0, 0);
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 0);
    expect_read(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, 0);
    expect_write(REG_SCRATCH, 32'hA5C3_0F96, 0);
    expect_read(REG_SCRATCH, 32'hA5C3_0F96, 32'hFFFF_FFFF, 0);
    expect_read(REG_PORT_ENABLE, 32'hFF, 32'hFFFF_FFFF, 0);
    expect_read(REG_CORE_STATUS, 32'h1, 32'h1, 0);
    expect_write(REG_ID, 32'h1234_5678, 1);
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 0);
    expect_write(REG_PORT_STATUS, 32'h1, 1);
    expect_read(12'h040, 32'h0, 32'hFFFF_FFFF, 1);
    expect_write(12'h0F0, 32'h1, 1);

    // address bits 1 and 0 are ignored
    expect_read(12'h001, ID_VALUE, 32'hFFFF_FFFF, 0);
    expect_write(12'h005, 32'h3C5A_96F0, 0);
    expect_read(REG_SCRATCH, 32'h3C5A_96F0, 32'hFFFF_FFFF, 0);
    expect_read(12'h00A, 32'hFF, 32'hFFFF_FFFF, 0);
    expect_read(12'h00F, 32'h1, 32'h1, 0);
    expect_read(12'h10A, 32'(tx_flit_count[0]), 32'hFFFF, 0);
    expect_read(12'h10E, 32'h0, 32'hFFFF_FFFF, 1);

    enable_timing(5);
    traffic(35, 45, 256);

    // a disabled port stays disabled across a core reset
    set_port_enable(8'hF7);
    wait_cycles(300);
    fork
      core_reset(100);
      begin
        wait_cycles(16);
        apb_access(0, REG_PORT_STATUS, '0, 0, data, error, waits);
        if (!error || waits > 2) fail($sformatf("status read during core reset: error %0d after %0d waits", error, waits));
        expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 0);
      end
    join
    wait_link(400);
    expect_read(REG_PORT_ENABLE, 32'hF7, 32'hFF, 0);
    for (int port = 0; port < PORTS; port++) baseline[port] = issued_count[port];
    wait_cycles(600);
    for (int port = 0; port < PORTS; port++)
      if (port != 3 && issued_count[port] == baseline[port]) fail($sformatf("port %0d issued nothing while enabled", port));
    set_port_enable(8'hFF);
    baseline[3] = issued_count[3];
    wait_cycles(300);
    if (issued_count[3] == baseline[3]) fail("port 3 issued nothing after it was enabled again");

    // a core-side read started as the core enters reset is never answered by the core side, and must still end
    // with an error once the apb side sees the reset
    fork
      core_reset(CORE_RESET_MIN);
      begin
        apb_access(0, REG_PORT_RX_COUNT + 12'h020, '0, 0, data, error, waits);
        if (!error || data != 0 || waits > 4)
          fail($sformatf("read open as the core entered reset: data %h error %0d after %0d waits", data, error, waits));
      end
    join
    wait_link(400);

    // apb reset in the middle of the enable handshake
    set_port_enable(8'h00);
    apb_reset(APB_RESET_MIN);
    apb_access(0, REG_ID, '0, 1, data, error, waits);
    if (error || data != ID_VALUE) fail($sformatf("first access after apb reset read %h error %0d", data, error));
    expect_read(REG_PORT_ENABLE, 32'hFF, 32'hFF, 0);
    expect_read(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, 0);
    for (int port = 0; port < PORTS; port++) baseline[port] = issued_count[port];
    wait_cycles(400);
    for (int port = 0; port < PORTS; port++)
      if (issued_count[port] == baseline[port]) fail($sformatf("port %0d issued nothing after the apb reset", port));

    // apb reset while a core-side read is open
    fork
      apb_access(0, REG_PORT_RX_COUNT, '0, 0, data, error, waits);
      begin
        @(negedge apb_clk);
        @(negedge apb_clk);
        @(negedge apb_clk);
        apb_reset(APB_RESET_MIN);
      end
    join
    repeat (4) @(negedge apb_clk);
    expect_read(REG_PORT_STATUS, 32'h0, 32'hF, 0);
    drain(4000);
    check_counters();

    // header-only completions on every port until each has had more than 4096 transactions accepted, so that the
    // status counters are read back with their upper bits set
    write_latency_min = 2;
    write_latency_max = 8;
    done_min = 1;
    done_max = 8;
    completion_data = 0;
    traffic(0, 0, 256);
    do begin
      wait_cycles(64);
      waited += 64;
      fewest = issued_count[0];
      for (int port = 1; port < PORTS; port++) if (issued_count[port] < fewest) fewest = issued_count[port];
    end while (fewest <= 4096 && waited < 40000);
    if (fewest <= 4096) fail($sformatf("a port had only %0d transactions accepted in %0d cycles", fewest, waited));
    drain(4000);
    check_counters();
  endtask

  // ppm cases, which every port runs in turn
  localparam int PPM_CASES = 4;

  function automatic string ppm_case_name(int number);
    return $sformatf("a %s ppm, b %s ppm, %s leads", number < 2 ? "+300" : "-300", number < 2 ? "-300" : "+300",
                     number % 2 == 0 ? "a" : "b");
  endfunction

  // words passed in one direction
  function automatic int whole_words(real phase);
    return phase < 1.0 ? 0 : int'($floor(phase));
  endfunction

  task automatic run_ppm();
    int case_cycles = 3000;
    int number;
    int leader;
    longint case_start;
    real phase_end [2*PORTS];
    int transactions;
    int checked;
    int lost;
    int reordered;
    int flits;
    int ahead;
    int behind;
    int between;
    real apart;
    int case_transactions [PPM_CASES];
    int case_checked [PPM_CASES];
    int case_lost [PPM_CASES];
    int case_reordered [PPM_CASES];
    int case_ahead [PPM_CASES];
    int case_behind [PPM_CASES];
    int case_between [PPM_CASES];
    void'($value$plusargs("case_cycles=%d", case_cycles));
    for (int index = 0; index < PPM_CASES; index++) begin
      case_transactions[index] = 0;
      case_checked[index] = 0;
      case_lost[index] = 0;
      case_reordered[index] = 0;
      case_ahead[index] = 1 << 30;
      case_behind[index] = 1 << 30;
      case_between[index] = 1 << 30;
    end
    start(1, 0);

    for (int round = 0; round < PPM_CASES; round++) begin

      // the link is quiet here, so the leading group can change
      for (int port = 0; port < PORTS; port++) begin
        number = (port + round) % PPM_CASES;
        rx_half[2*port] = number < 2 ? FAST_HALF_NS : SLOW_HALF_NS;
        rx_half[2*port+1] = number < 2 ? SLOW_HALF_NS : FAST_HALF_NS;
        group_lag[port] = number % 2 == 0 ? 2 : -2;
        group_lead_words[port] = '{0, 0};
        phase_origin[2*port] = 0;
        phase_origin[2*port+1] = 0;
      end
      case_start = cycle;
      traffic(35, 45, 256);
      wait_cycles(case_cycles);
      foreach (phase_end[group]) phase_end[group] = phase_words[group];
      drain(4000);

      // every transaction framed in this round, by port
      for (int port = 0; port < PORTS; port++) begin
        number = (port + round) % PPM_CASES;
        leader = number % 2;
        transactions = 0;
        checked = 0;
        lost = 0;
        reordered = 0;
        for (int id = 0; id < txn_count; id++) begin
          if (txn[id].port != port || !txn[id].framed || txn[id].framed_cycle < case_start) continue;
          flits = txn[id].has_data ? 3 : 1;
          transactions++;
          if (!txn[id].issued) lost += flits;
          else checked += flits;
          if (txn[id].reordered) reordered += flits;
        end
        ahead = whole_words(phase_end[2*port]) + whole_words(phase_end[2*port+1]);
        behind = whole_words(-phase_end[2*port]) + whole_words(-phase_end[2*port+1]);
        apart = phase_end[2*port] - phase_end[2*port+1];
        between = whole_words(apart < 0.0 ? -apart : apart);
        $display("ppm port %0d case %0d (%s): %0d transactions, %0d flits checked, %0d lost, %0d reordered,", port,
                 number, ppm_case_name(number), transactions, checked, lost, reordered,
                 " slips %0d ahead, %0d behind, %0d between the groups, lead %0d words", ahead, behind, between,
                 group_lead_words[port][leader]);
        if (ahead < 1 || behind < 1)
          fail($sformatf("ppm port %0d case %0d: %0d slips ahead and %0d behind, at least one of each needed", port,
                         number, ahead, behind));
        if (lost > 0 || reordered > 0)
          fail($sformatf("ppm port %0d case %0d: %0d flits lost and %0d reordered", port, number, lost, reordered));
        if (group_lead_words[port][leader] != 4 || group_lead_words[port][1 - leader] != 0)
          fail($sformatf("ppm port %0d case %0d: group %s led by up to %0d words and the other by %0d,", port,
                         number, leader == 0 ? "a" : "b", group_lead_words[port][leader],
                         group_lead_words[port][1 - leader], " not four and none"));
        case_transactions[number] += transactions;
        case_checked[number] += checked;
        case_lost[number] += lost;
        case_reordered[number] += reordered;
        if (ahead < case_ahead[number]) case_ahead[number] = ahead;
        if (behind < case_behind[number]) case_behind[number] = behind;
        if (between < case_between[number]) case_between[number] = between;
      end
    end
    check_counters();

    for (int index = 0; index < PPM_CASES; index++)
      $display("ppm case %0d (%s), all ports: %0d transactions, %0d flits checked, %0d lost, %0d reordered,", index,
               ppm_case_name(index), case_transactions[index], case_checked[index], case_lost[index],
               case_reordered[index], " slips per port at least %0d ahead, %0d behind, %0d between the groups",
               case_ahead[index], case_behind[index], case_between[index]);
  endtask

  task automatic fill_new_session(input int port, input int round);
    logic [31:0] data;
    bit error;
    int posted [$];
    int reads [$];
    int waited;
    int left;

    // the new session's full credits, 8 p/c and 8 np, into queues that the disabled port cannot drain
    for (waited = 0; init_expected[port] && waited < 400; waited++) @(negedge core_clk);
    for (int index = 0; index < QUEUE_DEPTH; index++)
      posted.push_back(send(port, index % 2, index % 3 == 2 ? TYPE_COMPLETION : TYPE_POSTED, index % 3 != 2,
                            line_for(port, index, index % 4, 6100 + 40 * round + index)));
    for (int index = 0; index < QUEUE_DEPTH; index++)
      reads.push_back(send(port, index % 2, TYPE_READ, 0,
                           line_for(port, 8 + index, index % 4, 6120 + 40 * round + index)));
    for (waited = 0; waited < 800; waited += 8) begin
      left = 0;
      foreach (posted[index]) left += !txn[posted[index]].last_sent;
      foreach (reads[index]) left += !txn[reads[index]].last_sent;
      if (left == 0) break;
      wait_cycles(8);
    end
    wait_cycles(60);
    if (left > 0 || credits_seen[port][0] != 0 || credits_seen[port][1] != 0)
      fail($sformatf("session: the die kept %0d and %0d credits and %0d transactions, so the queues did not fill",
                     credits_seen[port][0], credits_seen[port][1], left));
    apb_read(REG_PORT_STATUS + 12'(16 * port), data, error);
    if (error || data[3:0] != 4'h0)
      fail($sformatf("session: round %0d, port %0d is in its receive error state with cause %0d after %s", round, port,
                     data[3:1], "the old session's marked flit and the new session's full credits"));
    expect_read(REG_PORT_RX_COUNT + 12'(16 * port), 32'(2 * QUEUE_DEPTH), 32'hFFFF, 0);

    // each queue issues in its own order, and every credit comes back
    set_port_enable(8'hFF);
    for (waited = 0; waited < 3000; waited += 8) begin
      left = 0;
      foreach (posted[index]) left += !complete(posted[index]);
      foreach (reads[index]) left += !complete(reads[index]);
      if (left == 0) break;
      wait_cycles(8);
    end
    if (left > 0)
      fail($sformatf("session: round %0d, %0d of the new session's %0d transactions were not performed", round, left,
                     2 * QUEUE_DEPTH));
    for (int index = 1; index < QUEUE_DEPTH; index++) begin
      if (txn[posted[index]].issued && txn[posted[index]].issue_cycle <= txn[posted[index-1]].issue_cycle)
        fail($sformatf("session: %s issued ahead of an older p/c transaction", describe(posted[index])));
      if (txn[reads[index]].issued && txn[reads[index]].issue_cycle <= txn[reads[index-1]].issue_cycle)
        fail($sformatf("session: %s issued ahead of an older read", describe(reads[index])));
    end
    for (waited = 0; waited < 300; waited++) begin
      if (credits_seen[port][0] == QUEUE_DEPTH && credits_seen[port][1] == QUEUE_DEPTH) break;
      @(negedge core_clk);
    end
    if (credits_seen[port][0] != QUEUE_DEPTH || credits_seen[port][1] != QUEUE_DEPTH)
      fail($sformatf("session: round %0d, the die has %0d and %0d credits back, not %0d and %0d", round,
                     credits_seen[port][0], credits_seen[port][1], QUEUE_DEPTH, QUEUE_DEPTH));
  endtask

  // A marked flit sent after a credit init flit is held in the link across a core reset and reaches the port after the
  // release, ahead of the die's transactions on the full credits of the next init flit (V5). The first round follows
  // a receive reset and the second a core reset, so the session must also move on across a core reset alone.
  task automatic stale_marker_round(input int port, input int round);
    logic [31:0] data;
    bit error;
    int waits;
    int stale;
    int stale_read;
    int waited;
    bit seen;
    realtime released;
    realtime arrived;

    // the reset whose init flit opens the old session
    if (round == 0) rx_reset(port, 1, 1, RX_RESET_MIN, 0);
    else core_reset(CORE_RESET_MIN);
    wait_link(600);
    set_port_enable(~(8'd1 << port));

    // the old session's flits, with lines that mark them as flits the port must drop
    link_delay_ns[port] = 80.0;
    stale = send(port, 0, TYPE_COMPLETION, 0, {3'(port), 3'b111, 8'h00, 32'(6000 + round)});
    stale_read = send(port, 1, TYPE_READ, 0, {3'(port), 3'b111, 8'h00, 32'(6010 + round)});
    for (waited = 0; !txn[stale_read].last_sent && waited < 200; waited++) @(negedge core_clk);
    if (!txn[stale].last_sent || !txn[stale_read].last_sent)
      fail("session: the die did not send the old session's flits before the core reset");

    // core reset with the flits in the link, and a status read in the first cycle after the release
    fabricate_stale = 1;
    fork
      begin
        core_reset(CORE_RESET_MIN);
        released = $realtime;
        link_delay_ns[port] = 0.0;
        seen = 0;
        for (waited = 0; !seen && waited < 400; waited++) begin
          @(posedge rx_clk[2*port]);
          seen = rx_valid[2*port] && rx_start[2*port];
        end
        arrived = $realtime;
        if (!seen || rx_data[2*port] != sent_header(stale) || arrived < released + 8.0)
          fail($sformatf("session: the old session's marked flit did not reach port %0d after the release, %s", port,
                         "so the case did not arise"));
      end
      begin
        @(posedge core_rst_n);
        @(negedge apb_clk);
        apb_access(0, REG_PORT_STATUS + 12'(16 * port), '0, 1, data, error, waits);
        if (waits < 0 || waits > 64 || !error && data != 0)
          fail($sformatf("status read in the first cycle after core reset gave %h error %0d after %0d waits", data, error,
                         waits));
      end
    join
    fabricate_stale = 0;

    fill_new_session(port, round);
    $display("session: round %0d, the old session's marked flit reached port %0d %0.1f ns after the core reset's release",
             round, port, arrived - released);
  endtask

  // The die holds tx_ready low through four core resets, so the init flit of the first stays unsent and the other
  // three keep its session. A marked flit of the session before them reaches the port after the last release. Had
  // every reset moved the session on, it would have wrapped to the old flit's value and the flit would open it.
  task automatic unsent_init_round(input int port);
    logic [31:0] data;
    bit error;
    logic [1:0] old_session;
    logic [1:0] new_session;
    int stale;
    int stale_read;
    int waited;
    bit seen;
    realtime released;
    realtime arrived;

    // the receive reset whose init flit opens the old session
    rx_reset(port, 1, 1, RX_RESET_MIN, 0);
    wait_link(600);
    set_port_enable(~(8'd1 << port));
    old_session = init_session[port];

    // the old session's flits, held in the link until after the last release
    link_delay_ns[port] = 400.0;
    stale = send(port, 0, TYPE_COMPLETION, 0, {3'(port), 3'b111, 8'h00, 32'(6002)});
    stale_read = send(port, 1, TYPE_READ, 0, {3'(port), 3'b111, 8'h00, 32'(6012)});
    for (waited = 0; !txn[stale_read].last_sent && waited < 200; waited++) @(negedge core_clk);
    if (!txn[stale].last_sent || !txn[stale_read].last_sent)
      fail("session: the die did not send the old session's flits before the core resets");
    if (txn[stale].session != old_session)
      fail($sformatf("session: the old flit carries session %0d, not the %0d of the last init flit", txn[stale].session,
                     old_session));

    // four core resets of the shortest width, each but the first while the port offers its init flit
    tx_ready_mode[port] = 1;
    for (int reset = 0; reset < 4; reset++) begin
      if (reset > 0) begin
        wait_cycles(40);
        if (!tx_valid[port] || !tx_data[port][228])
          fail($sformatf("session: port %0d offers no init flit 40 cycles after core reset %0d, so the case did not arise",
                         port, reset));
      end
      core_reset(CORE_RESET_MIN);
    end
    released = $realtime;
    link_delay_ns[port] = 0.0;
    seen = 0;
    for (waited = 0; !seen && waited < 400; waited++) begin
      @(posedge rx_clk[2*port]);
      seen = rx_valid[2*port] && rx_start[2*port];
    end
    arrived = $realtime;
    if (!seen || rx_data[2*port] != sent_header(stale) || arrived < released + 8.0)
      fail($sformatf("session: the old session's marked flit did not reach port %0d after the last release, %s", port,
                     "so the case did not arise"));

    // the old flits are discarded without an error while the init flit waits
    wait_cycles(40);
    apb_read(REG_PORT_STATUS + 12'(16 * port), data, error);
    if (error || data[3:0] != 4'h0)
      fail($sformatf("session: port %0d is in its receive error state with cause %0d after the old session's flits %s",
                     port, data[3:1], "reached it behind an unsent init flit"));
    apb_read(REG_PORT_RX_COUNT + 12'(16 * port), data, error);
    if (error || data[15:0] != 16'h0)
      fail($sformatf("session: port %0d accepted %0d of the old session's transactions behind an unsent init flit", port,
                     data[15:0]));

    // the init flit opens the session after the old one
    tx_ready_mode[port] = 0;
    for (waited = 0; init_expected[port] && waited < 400; waited++) @(negedge core_clk);
    new_session = init_session[port];
    if (init_expected[port]) fail($sformatf("session: port %0d sent no init flit after tx_ready rose", port));
    else if (new_session == txn[stale].session)
      fail($sformatf("session: port %0d opened session %0d again after four core resets behind an unsent init flit",
                     port, new_session));
    else if (new_session != 2'(old_session + 2'd1))
      fail($sformatf("session: port %0d opened session %0d after four core resets behind an unsent init flit, not %0d",
                     port, new_session, 2'(old_session + 2'd1)));

    fill_new_session(port, 2);
    $display("session: round 2, port %0d opened session %0d after session %0d and four core resets, %s %0.1f ns %s", port,
             new_session, old_session, "the old marked flit arriving", arrived - released, "after the last release");
  endtask

  // rising edges of one group's clock, up to the one that samples the given start word
  realtime watched_edges [2][$];
  bit start_word_seen [2];

  task automatic watch_start_word(input int port, input int group, input logic [63:0] word);
    watched_edges[group].delete();
    start_word_seen[group] = 0;
    for (int count = 0; count < 400 && !start_word_seen[group]; count++) begin
      @(posedge rx_clk[2*port+group]);
      watched_edges[group].push_back($realtime);
      start_word_seen[group] = rx_valid[2*port+group] && rx_start[2*port+group] && rx_data[2*port+group] == word;
    end
  endtask

  function automatic int edges_within(int group, realtime start_time, realtime end_time);
    int count = 0;
    foreach (watched_edges[group][index])
      if (watched_edges[group][index] > start_time && watched_edges[group][index] <= end_time) count++;
    return count;
  endfunction

  // One group runs three to four words ahead of the other, and the old session's marked flit is held in the link
  // until the core reset's release, which is placed between the arrivals of the flit's two entries (S3). Each write
  // side leaves the reset on the second rising edge of its own clock after the release, so the leading entry is
  // discarded and the trailing one kept, and the marker search must drop the kept half. The release is moved over
  // three core cycles, and the split is counted only when it holds with the release a quarter cycle earlier or later.
  task automatic split_marker_round(input int port, input int leader, input int offset, input int round,
                                    output bit split);
    logic [255:0] flit;
    logic [63:0] start_words [2];
    realtime target;
    realtime released;
    realtime margin;
    realtime sampled [2];
    int trailer = 1 - leader;
    int stale;
    int stale_read;
    int waited;
    int cycles;
    int leading_edges;
    int trailing_edges;
    string outcome;
    split = 0;

    // a retrain opens the old session, so that its first flit carries the marker
    rx_reset(port, 1, 1, RX_RESET_MIN, 0);
    wait_link(600);
    set_port_enable(~(8'd1 << port));
    group_lag[port] = leader == 0 ? 2 : -2;

    // the old session's marked flit and an unmarked one behind it, held in the link
    link_delay_ns[port] = 80.0;
    stale = send(port, 0, TYPE_COMPLETION, 0, {3'(port), 3'b111, 8'h00, 32'(6000 + round)});
    stale_read = send(port, 1, TYPE_READ, 0, {3'(port), 3'b111, 8'h00, 32'(6010 + round)});
    for (waited = 0; !txn[stale_read].last_sent && waited < 200; waited++) @(negedge core_clk);
    if (!txn[stale].last_sent || !txn[stale_read].last_sent)
      fail("session: the die did not send the old session's flits before the core reset");
    flit = transaction_flit(sent_header(stale), txn[stale].data, 0, {22'h0, txn[stale].session});
    start_words = '{flit[63:0], flit[191:128]};

    // released half a receive cycle after the leading entry is due out of the link, then moved by whole core cycles
    @(negedge core_clk);
    target = txn[stale].first_time + link_delay_ns[port] + rx_half[2*port+leader];
    cycles = int'((target - $realtime) / period_ns) - 1 + offset;
    fork
      begin
        core_reset(cycles);
        released = $realtime;
        link_delay_ns[port] = 0.0;
      end
      watch_start_word(port, 0, start_words[0]);
      watch_start_word(port, 1, start_words[1]);
    join

    // rising edges of each group's clock between the release and the old start word
    if (!start_word_seen[0] || !start_word_seen[1]) begin
      fail($sformatf("session: round %0d, the old session's marked flit did not reach port %0d on both groups, %s",
                     round, port, "so the case did not arise"));
    end else begin
      margin = rx_half[2*port+leader] / 2.0;
      sampled = '{watched_edges[0][$], watched_edges[1][$]};
      leading_edges = edges_within(leader, released - margin, sampled[leader]);
      trailing_edges = edges_within(trailer, released + margin, sampled[trailer]);
      split = leading_edges <= 2 && trailing_edges >= 3;
      outcome = "not split";
      if (split) outcome = "split";
      $display("session: round %0d, group %s %0.1f ns ahead, release moved %0d cycles, %s %0.2f and %0.2f ns %s, %s",
               round, leader == 0 ? "a" : "b", sampled[trailer] - sampled[leader], offset,
               "old start words sampled on groups a and b", sampled[0] - released, sampled[1] - released, "after it",
               outcome);
    end

    fill_new_session(port, round);
  endtask

  // a flit of the old session across a core reset, whole (V5) and split between the groups (S3), while the other
  // ports stay idle
  task automatic run_session();
    bit split;
    int splits;
    start(0, 0);

    // the die sends nothing across a reset beyond the flits held in its link
    ghost_flits[2] = 0;
    for (int round = 0; round < 2; round++) stale_marker_round(2, round);
    unsent_init_round(2);

    // group a leading, then group b
    for (int leader = 0; leader < 2; leader++) begin
      splits = 0;
      for (int offset = -1; offset <= 1; offset++) begin
        split_marker_round(2, leader, offset, 4 + 3 * leader + offset, split);
        splits += split;
      end
      if (splits == 0)
        fail($sformatf("session: no core reset release split the old marked flit with group %s leading, %s",
                       leader == 0 ? "a" : "b", "so the case did not arise"));
    end
    group_lag[2] = 0;

    drain(2000);
    check_counters();
  endtask

  initial begin
    crc_setup();
    store_setup();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'h0000_0100_0000_01B3;
    check_vectors();
    case (test)
      "workload": run_workload();
      "drain": run_drain();
      "latency": run_latency();
      "fill": run_fill();
      "order": run_order();
      "stall": run_stall();
      "rx_errors": run_rx_errors();
      "resets": run_resets();
      "apb": run_apb();
      "grants": run_grants();
      "ppm": run_ppm();
      "session": run_session();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #60000;
    fail("watchdog: the run did not finish in 60 us");
    show_outstanding(6);
    finish_run();
  end

endmodule
