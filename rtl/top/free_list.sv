module free_list #(
  parameter  int ENTRIES_PER_PORT = 48,
  localparam int SLOT_W = $clog2(ENTRIES_PER_PORT),
  localparam int COUNT_W = $clog2(ENTRIES_PER_PORT + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // allocation
  input  logic [7:0]             slot_take,
  output logic [7:0]             slot_valid,
  output logic [7:0][SLOT_W-1:0] next_slot,
  output logic [7:0]             reserve_ok,

  // returns
  input  logic [15:0]            stream_free_valid,
  input  logic [15:0][SLOT_W-1:0] stream_free_slot,
  output logic [15:0]            stream_free_ack,
  input  logic                   read_free_valid,
  input  logic [2:0]             read_free_port,
  input  logic [SLOT_W-1:0]      read_free_slot,

  output logic [9:0]             outstanding
);

  localparam int E = ENTRIES_PER_PORT;

  logic [7:0][E-1:0]       free_map;
  logic [7:0][COUNT_W-1:0] free_count;
  logic [7:0]              put_valid;
  logic [7:0][E-1:0]       put_mask;
  logic [7:0]              stream_turn;
  logic [7:0]              refill_need;
  logic [2:0]              refill_port;
  logic                    refill_found;
  logic [2:0]              round_robin;
  logic                    load_valid;
  logic [2:0]              load_port;
  logic [E-1:0]            refill_map;
  logic [E-1:0]            refill_lowest;
  logic [SLOT_W-1:0]       refill_slot;

  // one return per port and cycle: a read first, then the two streams in turn
  for (genvar p = 0; p < 8; p++) begin : returns
    logic              from_read;
    logic              from_even;
    logic              from_odd;
    logic [SLOT_W-1:0] put_slot;

    assign from_read = read_free_valid & (read_free_port == 3'(p));
    assign from_even = ~from_read & stream_free_valid[2 * p] & (~stream_free_valid[2 * p + 1] | ~stream_turn[p]);
    assign from_odd = ~from_read & ~from_even & stream_free_valid[2 * p + 1];
    assign stream_free_ack[2 * p] = from_even;
    assign stream_free_ack[2 * p + 1] = from_odd;
    assign put_valid[p] = from_read | from_even | from_odd;
    assign put_slot = from_read ? read_free_slot : (from_even ? stream_free_slot[2 * p] : stream_free_slot[2 * p + 1]);

    assign put_mask[p] = put_valid[p] ? E'(1) << put_slot : '0;

    assign refill_need[p] = (~slot_valid[p] | slot_take[p]) & (free_map[p] != '0) & ~(load_valid & (load_port == 3'(p)));
    assign reserve_ok[p] = free_count[p] > COUNT_W'(lubina_pkg::POSTED_RESERVE);
  end

  // next-slot loader, shared by the ports since at most one slot is taken per cycle:
  // a port is chosen in one cycle and its lowest free slot loaded in the next
  round_robin #(
    .WIDTH (8)
  ) u_round_robin (
    .request (refill_need),
    .first   (round_robin),
    .found   (refill_found),
    .index   (refill_port)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= refill_found;
    end
  end

  always_ff @(posedge clk) begin
    load_port <= refill_port;
  end

  assign refill_map = free_map[load_port];

  first_set #(
    .WIDTH (E)
  ) u_lowest (
    .vector (refill_map),
    .index  (refill_slot)
  );

  assign refill_lowest = E'(1) << refill_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (refill_found) begin
      round_robin <= 3'(refill_port + 3'd1);
    end
  end

  for (genvar p = 0; p < 8; p++) begin : ports
    logic load;

    assign load = load_valid & (load_port == 3'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_map[p] <= '1;
        slot_valid[p] <= 1'b0;
        free_count[p] <= COUNT_W'(E);
        stream_turn[p] <= 1'b0;
      end else begin
        free_map[p] <= (free_map[p] | put_mask[p]) & ~(load ? refill_lowest : '0);
        if (load) begin
          slot_valid[p] <= 1'b1;
        end else if (slot_take[p]) begin
          slot_valid[p] <= 1'b0;
        end
        free_count[p] <= free_count[p] + COUNT_W'(put_valid[p]) - COUNT_W'(slot_take[p]);
        if (stream_free_ack[2 * p] | stream_free_ack[2 * p + 1]) begin
          stream_turn[p] <= stream_free_ack[2 * p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        next_slot[p] <= refill_slot;
      end
    end
  end

  // entries in use, for status
  logic [9:0] in_use;

  always_comb begin
    in_use = '0;
    for (int p = 0; p < 8; p++) begin
      in_use = in_use + 10'(COUNT_W'(E) - free_count[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= in_use;
    end
  end

  // checks wait for two edges in reset, because a random start can show rst_n high
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_edges = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= {reset_edges[0], 1'b1};
    end
  end

  // checks
  take_only_loaded : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((slot_take & ~slot_valid) == '0));

  for (genvar p = 0; p < 8; p++) begin : checks
    return_not_free : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((put_mask[p] & free_map[p]) == '0));
  end

endmodule
