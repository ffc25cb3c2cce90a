module first_set #(
  parameter  int WIDTH = 64,
  localparam int INDEX_W = $clog2(WIDTH),
  localparam int GROUPS = (WIDTH + 7) / 8
) (
  input  logic [WIDTH-1:0]   vector,
  output logic [INDEX_W-1:0] index
);

  // two levels of eight, so the depth stays short at 64 and 96 bits
  logic [GROUPS*8-1:0] padded;
  logic [GROUPS-1:0]   group_any;
  logic [7:0]          group_bits;
  logic [$clog2(GROUPS+1)-1:0] group;
  logic [2:0]          bit_index;

  assign padded = (GROUPS * 8)'(vector);

  for (genvar g = 0; g < GROUPS; g++) begin : groups
    assign group_any[g] = padded[8 * g +: 8] != '0;
  end

  always_comb begin
    group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group = ($clog2(GROUPS+1))'(g);
      end
    end
  end

  assign group_bits = padded[8 * group +: 8];

  always_comb begin
    bit_index = '0;
    for (int b = 7; b >= 0; b--) begin
      if (group_bits[b]) begin
        bit_index = 3'(b);
      end
    end
  end

  assign index = INDEX_W'({group, bit_index});

endmodule
