module free_list #(
  parameter  int ENTRIES_PER_PORT = 48,
  localparam int SLOT_W = $clog2(ENTRIES_PER_PORT),
  localparam int COUNT_W = $clog2(ENTRIES_PER_PORT + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // allocation
  input  logic [7:0]             slot_claim,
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
  logic [7:0][E-1:0]       returned;
  logic [7:0][1:0]         returned_count;
  logic [7:0]              refill_need;
  logic [2:0]              refill_port;
  logic                    refill_found;
  logic [2:0]              round_robin;
  logic                    load_valid;
  logic [2:0]              load_port;

  // checks wait for two edges in reset, because a random start can show rst_n high
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_edges = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= {reset_edges[0], 1'b1};
    end
  end

  // Every stream head and the port's read return their slots in the same cycle, so the
  // windows never wait for the free list. The returns pass two registers, one as they arrive
  // from the windows along the strip and one after the decode, and reach the map two cycles
  // after the head has passed them.
  logic [15:0]             freed_valid;
  logic [15:0][SLOT_W-1:0] freed_slot;
  logic                    freed_read_valid;
  logic [2:0]              freed_read_port;
  logic [SLOT_W-1:0]       freed_read_slot;

  assign stream_free_ack = stream_free_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= '0;
      freed_read_valid <= 1'b0;
    end else begin
      freed_valid <= stream_free_valid;
      freed_read_valid <= read_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_slot <= stream_free_slot;
    freed_read_port <= read_free_port;
    freed_read_slot <= read_free_slot;
  end

  for (genvar p = 0; p < 8; p++) begin : returns
    logic         from_read;
    logic [E-1:0] read_mask;
    logic [E-1:0] even_mask;
    logic [E-1:0] odd_mask;

    assign from_read = freed_read_valid & (freed_read_port == 3'(p));
    assign read_mask = from_read ? E'(1) << freed_read_slot : '0;
    assign even_mask = freed_valid[2 * p] ? E'(1) << freed_slot[2 * p] : '0;
    assign odd_mask = freed_valid[2 * p + 1] ? E'(1) << freed_slot[2 * p + 1] : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        returned[p] <= '0;
        returned_count[p] <= '0;
      end else begin
        returned[p] <= read_mask | even_mask | odd_mask;
        returned_count[p] <= 2'(from_read) + 2'(freed_valid[2 * p]) + 2'(freed_valid[2 * p + 1]);
      end
    end

    // A refill starts in the cycle of the grant, so that the next slot is back before the
    // port's next grant two cycles later. A grant whose offer fell takes no slot, and the
    // load that it started is then dropped with the slot left free.
    assign refill_need[p] = (~slot_valid[p] | slot_take[p] | slot_claim[p]) & (free_map[p] != '0)
      & ~(load_valid & (load_port == 3'(p)));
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (refill_found) begin
      round_robin <= 3'(refill_port + 3'd1);
    end
  end

  // every port finds its own lowest free slot, so the loader's choice only enables a load
  for (genvar p = 0; p < 8; p++) begin : ports
    logic              load;
    logic [E-1:0]      lowest_bit;
    logic [SLOT_W-1:0] lowest_slot;
    logic [COUNT_W-1:0] count_next;

    // the reserve flag is registered from the next count, so it equals the present count's test
    assign count_next = free_count[p] + COUNT_W'(returned_count[p]) - COUNT_W'(slot_take[p]);
    assign load = load_valid & (load_port == 3'(p)) & (~slot_valid[p] | slot_take[p]);
    assign lowest_bit = free_map[p] & (~free_map[p] + 1'b1);

    first_set #(
      .WIDTH (E)
    ) u_lowest (
      .vector (free_map[p]),
      .index  (lowest_slot)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_map[p] <= '1;
        slot_valid[p] <= 1'b0;
        free_count[p] <= COUNT_W'(E);
        reserve_ok[p] <= 1'b1;
      end else begin
        free_map[p] <= (free_map[p] | returned[p]) & ~(load ? lowest_bit : '0);
        if (load) begin
          slot_valid[p] <= 1'b1;
        end else if (slot_take[p]) begin
          slot_valid[p] <= 1'b0;
        end
        free_count[p] <= count_next;
        reserve_ok[p] <= count_next > COUNT_W'(lubina_pkg::POSTED_RESERVE);
      end
    end

    reserve_exact : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) reserve_ok[p] == (free_count[p] > COUNT_W'(lubina_pkg::POSTED_RESERVE)));

    always_ff @(posedge clk) begin
      if (load) begin
        next_slot[p] <= lowest_slot;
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

  // checks
  take_only_loaded : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((slot_take & ~slot_valid) == '0));

  for (genvar p = 0; p < 8; p++) begin : checks
    return_not_free : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((returned[p] & free_map[p]) == '0));
  end

endmodule
