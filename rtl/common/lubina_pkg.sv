package lubina_pkg;

  // flit fields
  localparam int FLIT_W = 256;
  localparam int PAYLOAD_W = 208;
  localparam int HDR_W = 64;
  localparam int BEAT_W = 256;
  localparam int TAG_W = 10;
  localparam int WORD_W = 64;

  localparam logic [7:0] KIND_START = 8'h01;
  localparam logic [7:0] KIND_DATA = 8'h02;
  localparam logic [7:0] KIND_CONTROL = 8'h03;

  // transaction types
  localparam logic [1:0] TYPE_READ = 2'd0;
  localparam logic [1:0] TYPE_POSTED = 2'd1;
  localparam logic [1:0] TYPE_COMPLETION = 2'd2;

  // receive error causes
  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_CRC = 3'd1;
  localparam logic [2:0] CAUSE_MARKER = 3'd2;
  localparam logic [2:0] CAUSE_OVERFLOW = 3'd3;
  localparam logic [2:0] CAUSE_MALFORMED = 3'd4;

  localparam int QUEUE_DEPTH = 8;
  localparam int RETURN_CREDITS = 8;
  localparam int POSTED_RESERVE = 8;

  // crc-16 0x1021, initial 0xffff, bit 239 first
  function automatic logic [15:0] crc16(input logic [PAYLOAD_W+31:0] bits);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = PAYLOAD_W + 31; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

endpackage
