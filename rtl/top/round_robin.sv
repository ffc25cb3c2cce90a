module round_robin #(
  parameter  int WIDTH = 8,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   request,
  input  logic [INDEX_W-1:0] first,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  // requests at or above the pointer first, then from the bottom
  logic [WIDTH-1:0]   upper;
  logic [INDEX_W-1:0] upper_index;
  logic [INDEX_W-1:0] lower_index;

  assign upper = request & ~((WIDTH'(1) << first) - 1'b1);
  assign found = request != '0;

  first_set #(
    .WIDTH (WIDTH)
  ) u_upper (
    .vector (upper),
    .index  (upper_index)
  );

  first_set #(
    .WIDTH (WIDTH)
  ) u_lower (
    .vector (request),
    .index  (lower_index)
  );

  assign index = (upper != '0) ? upper_index : lower_index;

endmodule
