module crc16_parallel
  import lubina_pkg::*;
(
  input  logic [239:0] bits,
  output logic [15:0]  crc
);

  // each output bit is the seed bit xor the parity of a fixed input mask, taken from the
  // package function at elaboration. this gives balanced xor trees, not a 240-step chain.
  localparam logic [15:0] SEED = crc16('0);

  function automatic logic [239:0] crc_mask(input logic [3:0] out_bit);
    logic [239:0] mask;
    logic [15:0]  column;
    for (int i = 0; i < 240; i++) begin
      column = crc16(240'(1) << i) ^ SEED;
      mask[i] = column[out_bit];
    end
    return mask;
  endfunction

  for (genvar j = 0; j < 16; j++) begin : parity
    localparam logic [239:0] MASK = crc_mask(4'(j));

    assign crc[j] = SEED[j] ^ (^(bits & MASK));
  end

endmodule
