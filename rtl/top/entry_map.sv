module entry_map #(
  parameter  int ENTRIES_PER_PORT = 48,
  localparam int SLOT_W = $clog2(ENTRIES_PER_PORT),
  localparam int SLICES = ENTRIES_PER_PORT / 16,
  localparam int SLICE_W = $clog2(SLICES)
) (
  input  logic [2:0]         port,
  input  logic [SLOT_W-1:0]  slot,
  output logic [SLICE_W-1:0] slice,
  output logic [6:0]         row
);

  localparam logic [SLOT_W-1:0] DIVISOR = SLOT_W'(SLICES);
  localparam logic [SLOT_W:0] LIMIT = (SLOT_W + 1)'(SLICES);

  logic [3:0]        quotient;
  logic [SLOT_W-1:0] remainder;
  logic [SLOT_W-1:0] port_offset;
  logic [SLOT_W:0]   sum;

  // slice (slot + port) mod P, row {port, slot div P}
  assign quotient = 4'(slot / DIVISOR);
  assign remainder = slot % DIVISOR;
  assign port_offset = SLOT_W'(port) % DIVISOR;
  assign sum = {1'b0, remainder} + {1'b0, port_offset};
  assign slice = (sum >= LIMIT) ? SLICE_W'(sum - LIMIT) : SLICE_W'(sum);
  assign row = {port, quotient};

endmodule
