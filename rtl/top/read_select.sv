module read_select #(
  parameter  int ENTRIES_PER_PORT = 48,
  localparam int SLOT_W = $clog2(ENTRIES_PER_PORT),
  localparam int SLICES = ENTRIES_PER_PORT / 16,
  localparam int E = ENTRIES_PER_PORT
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0][E-1:0]   read_done,
  input  logic [SLICES-1:0]   slice_ok,
  input  logic [7:0]          credit_ok,
  output logic                select_valid,
  output logic [2:0]          select_port,
  output logic [SLOT_W-1:0]   select_slot
);

  // candidates whose slice can take two reads now
  logic [7:0][E-1:0] candidate;
  logic [7:0]        port_ready;

  for (genvar p = 0; p < 8; p++) begin : ports
    for (genvar s = 0; s < E; s++) begin : entries
      assign candidate[p][s] = read_done[p][s] & slice_ok[(s + p) % SLICES];
    end
    assign port_ready[p] = (candidate[p] != '0) & credit_ok[p];
  end

  // lowest candidate of every port, found beside the port choice to keep the path short
  logic [7:0][SLOT_W-1:0] lowest;

  for (genvar p = 0; p < 8; p++) begin : lowest_slots
    first_set #(
      .WIDTH (E)
    ) u_lowest (
      .vector (candidate[p]),
      .index  (lowest[p])
    );
  end

  // one read every two cycles, round robin over the ports
  logic              busy;
  logic [2:0]        round_robin;
  logic              found;
  logic [2:0]        port;
  logic [SLOT_W-1:0] slot;

  round_robin #(
    .WIDTH (8)
  ) u_round_robin (
    .request (port_ready),
    .first   (round_robin),
    .found   (found),
    .index   (port)
  );

  assign slot = lowest[port];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      round_robin <= '0;
      select_valid <= 1'b0;
    end else begin
      select_valid <= found & ~busy;
      busy <= found & ~busy;
      if (found && !busy) begin
        round_robin <= 3'(port + 3'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    select_port <= port;
    select_slot <= slot;
  end

endmodule
