module apb_regs (
  // apb domain
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  input  logic             core_up,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  // core domain
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic [7:0]       port_enable,
  output logic             configured,
  input  logic             sync_done,
  input  logic [9:0]       outstanding,
  input  logic [7:0]       rx_error,
  input  logic [7:0][2:0]  rx_cause,
  input  logic [7:0][15:0] rx_count,
  input  logic [7:0][15:0] tx_count
);

  localparam logic [31:0] BLOCK_ID = 32'h4C524F42;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_RESPOND,
    APB_CORE_WAIT
  } apb_state_t;

  // address decode
  logic is_id;
  logic is_scratch;
  logic is_enable;
  logic is_core_status;
  logic is_port;
  logic is_local;
  logic is_core;

  assign is_id = paddr[11:2] == 10'h000;
  assign is_scratch = paddr[11:2] == 10'h001;
  assign is_enable = paddr[11:2] == 10'h002;
  assign is_core_status = paddr[11:2] == 10'h003;
  assign is_port = (paddr[11:7] == 5'b00010) & (paddr[3:2] != 2'b11);
  assign is_local = is_id | is_scratch | is_enable;
  assign is_core = is_core_status | is_port;

  // apb side
  apb_state_t  state;
  logic [31:0] scratch;
  logic [7:0]  enable_value;
  logic        config_dirty;
  logic        request;
  logic        request_read;
  logic [5:0]  request_index;
  logic [7:0]  config_hold;
  logic        read_pending;
  logic [5:0]  read_index;
  logic        acknowledge_seen;
  logic [31:0] response;
  logic [31:0] local_data;
  logic        copy_wait;
  logic        enable_store;

  // A write to PORT_ENABLE waits while a copy is open or due to open, and no copy opens on
  // the edge that stores it. Otherwise a copy of the older value can open first and hold the
  // new one back for a whole handshake.
  assign copy_wait = is_enable & pwrite & (request | acknowledge_seen | (config_dirty & core_up));
  assign enable_store = (state == APB_RESPOND) & psel & penable & pwrite & ~pslverr & is_enable;

  always_comb begin
    local_data = '0;
    if (is_id) begin
      local_data = BLOCK_ID;
    end else if (is_scratch) begin
      local_data = scratch;
    end else if (is_enable) begin
      local_data = {24'd0, enable_value};
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state <= APB_IDLE;
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      scratch <= '0;
      enable_value <= 8'hFF;
      config_dirty <= 1'b1;
      request <= 1'b0;
      request_read <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      // handshake to the core side; the configuration is sent again after a core reset
      if (!core_up) begin
        request <= 1'b0;
        config_dirty <= 1'b1;
      end else if (!request && !acknowledge_seen && !enable_store && (read_pending || config_dirty)) begin
        request <= 1'b1;
        request_read <= read_pending;
        request_index <= read_index;
        config_hold <= enable_value;
        config_dirty <= 1'b0;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
      end

      // transfers
      case (state)
        APB_IDLE: begin
          // a transfer whose setup phase fell in reset is answered from its access phase
          if (psel && !copy_wait) begin
            if (is_core && !pwrite && core_up) begin
              read_pending <= 1'b1;
              read_index <= {paddr[8], paddr[6:2]};
              state <= APB_CORE_WAIT;
            end else begin
              prdata <= pwrite ? '0 : local_data;
              pslverr <= ~is_local | (pwrite & is_id);
              pready <= 1'b1;
              state <= APB_RESPOND;
            end
          end
        end
        APB_RESPOND: begin
          if (psel && penable) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            state <= APB_IDLE;
            if (pwrite && !pslverr && is_scratch) begin
              scratch <= pwdata;
            end
            if (enable_store) begin
              enable_value <= pwdata[7:0];
              config_dirty <= 1'b1;
            end
          end
        end
        APB_CORE_WAIT: begin
          // a core reset ends the access at once with an error
          if (!core_up) begin
            prdata <= '0;
            pslverr <= 1'b1;
            pready <= 1'b1;
            read_pending <= 1'b0;
            state <= APB_RESPOND;
          end else if (request && request_read && acknowledge_seen) begin
            prdata <= response;
            pslverr <= 1'b0;
            pready <= 1'b1;
            read_pending <= 1'b0;
            state <= APB_RESPOND;
          end
        end
        default: begin
          state <= APB_IDLE;
        end
      endcase
    end
  end

  // core side
  logic        request_core;
  logic        acknowledge;
  logic [31:0] core_data;
  logic [2:0]  port;

  sync_2ff u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request),
    .sync_out (request_core)
  );

  // port status, registered beside each partition
  logic [7:0]       near_error;
  logic [7:0][2:0]  near_cause;
  logic [7:0][15:0] near_rx_count;
  logic [7:0][15:0] near_tx_count;

  always_ff @(posedge core_clk) begin
    near_error <= rx_error;
    near_cause <= rx_cause;
    near_rx_count <= rx_count;
    near_tx_count <= tx_count;
  end

  // The read index is copied to the core side when the synchronized request is first seen.
  // In the next cycle each port takes its own copy of the select and field beside its status
  // registers, then picks the addressed field, and the response takes the OR of the eight
  // picks one cycle later. The index, the copies and the picks each cross the strip in a
  // cycle of their own. A port that is not addressed picks zero, so no select from the index
  // reaches the merge.
  logic [5:0]       index_core;
  logic             read_core;
  logic             captured;
  logic             spread;
  logic             picked;
  logic [7:0]       port_selected;
  logic [7:0][1:0]  port_field;
  logic [7:0][15:0] pick;
  logic [15:0]      port_data;

  assign port = index_core[4:2];

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      port_selected[p] <= port == 3'(p);
      port_field[p] <= index_core[1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!port_selected[p]) begin
        pick[p] <= '0;
      end else begin
        case (port_field[p])
          2'd0: pick[p] <= {12'd0, near_cause[p], near_error[p]};
          2'd1: pick[p] <= near_rx_count[p];
          default: pick[p] <= near_tx_count[p];
        endcase
      end
    end
  end

  always_comb begin
    port_data = '0;
    for (int p = 0; p < 8; p++) begin
      port_data = port_data | pick[p];
    end
  end

  always_comb begin
    core_data = '0;
    if (index_core[5]) begin
      core_data = {16'd0, port_data};
    end else begin
      core_data = {14'd0, outstanding, 7'd0, sync_done};
    end
  end

  // request address, configuration and response are held while the handshake is open.
  // every request carries the configuration, and no port is enabled before the first one.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      captured <= 1'b0;
      spread <= 1'b0;
      picked <= 1'b0;
      acknowledge <= 1'b0;
      port_enable <= '0;
      configured <= 1'b0;
      response <= '0;
    end else if (request_core && !captured) begin
      captured <= 1'b1;
      port_enable <= config_hold;
      configured <= 1'b1;
    end else if (captured && !spread) begin
      spread <= 1'b1;
    end else if (spread && !picked) begin
      picked <= 1'b1;
    end else if (picked && !acknowledge) begin
      acknowledge <= 1'b1;
      if (read_core) begin
        response <= core_data;
      end
    end else if (!request_core && acknowledge) begin
      captured <= 1'b0;
      spread <= 1'b0;
      picked <= 1'b0;
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_core && !captured) begin
      index_core <= request_index;
      read_core <= request_read;
    end
  end

  // not reset with the apb side, so that after an apb reset no request opens until the
  // core has dropped the acknowledge of the abandoned one
  sync_2ff u_acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // checks wait for two edges in reset, because a random start can show apb_rst_n high
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_edges = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      reset_edges <= {reset_edges[0], 1'b1};
    end
  end

  // held data stays stable while a copy is open, and a stored enable is the next value copied
  copy_held : assert property (@(posedge apb_clk) disable iff (!apb_rst_n || !reset_edges[1]) !(request && $past(request)) || {config_hold, request_read, request_index} == $past({config_hold, request_read, request_index}));
  enable_copied_next : assert property (@(posedge apb_clk) disable iff (!apb_rst_n || !reset_edges[1]) !$past(enable_store) || !request);

endmodule
