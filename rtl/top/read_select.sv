module read_select #(
  parameter  int ENTRIES_PER_PORT = 48,
  localparam int SLOT_W = $clog2(ENTRIES_PER_PORT),
  localparam int SLICES = ENTRIES_PER_PORT / 16,
  localparam int SLICE_W = $clog2(SLICES),
  localparam int E = ENTRIES_PER_PORT
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0][E-1:0]   read_done,
  input  logic [SLICES-1:0]   slice_ok,
  input  logic [7:0]          credit_ok,
  output logic                select_valid,
  output logic [2:0]          select_port,
  output logic [SLOT_W-1:0]   select_slot,
  output logic [SLICE_W-1:0]  select_slice,
  output logic [6:0]          select_row
);

  // Each port's done reads are searched slice by slice. Entry (port, slot) sits in slice
  // (slot + port) mod P at row slot div P, so the sixteen entries of one port in one slice
  // are the slots P * j + r, and the first of them gives the row j without a division.
  // Only the choice of slice waits for the write queues.
  logic [7:0][SLICES-1:0]             slice_any;
  logic [7:0][SLICES-1:0][3:0]        slice_first;
  logic [7:0][SLICES-1:0][SLOT_W-1:0] slice_slot;
  logic [7:0]                         port_ready;
  logic [7:0][SLICE_W-1:0]            port_slice;
  logic [7:0][3:0]                    port_row;
  logic [7:0][SLOT_W-1:0]             port_slot;

  for (genvar p = 0; p < 8; p++) begin : ports
    logic [SLICES-1:0] usable;

    for (genvar k = 0; k < SLICES; k++) begin : slices
      localparam int R = (k - p % SLICES + SLICES) % SLICES;

      logic [15:0] done_here;

      for (genvar j = 0; j < 16; j++) begin : rows
        assign done_here[j] = read_done[p][SLICES * j + R];
      end

      assign slice_any[p][k] = done_here != '0;

      first_set #(
        .WIDTH (16)
      ) u_first (
        .vector (done_here),
        .index  (slice_first[p][k])
      );

      assign slice_slot[p][k] = SLOT_W'(SLICES * slice_first[p][k] + R);
    end

    assign usable = slice_any[p] & slice_ok;
    assign port_ready[p] = (usable != '0) & credit_ok[p];

    always_comb begin
      port_slice[p] = '0;
      for (int k = SLICES - 1; k >= 0; k--) begin
        if (usable[k]) begin
          port_slice[p] = SLICE_W'(k);
        end
      end
    end

    assign port_row[p] = slice_first[p][port_slice[p]];
    assign port_slot[p] = slice_slot[p][port_slice[p]];
  end

  // one read every two cycles, round robin over the ports
  logic       busy;
  logic [2:0] round_robin;
  logic       found;
  logic [2:0] port;

  round_robin #(
    .WIDTH (8)
  ) u_round_robin (
    .request (port_ready),
    .first   (round_robin),
    .found   (found),
    .index   (port)
  );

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
    select_slot <= port_slot[port];
    select_slice <= port_slice[port];
    select_row <= {port, port_row[port]};
  end

endmodule
