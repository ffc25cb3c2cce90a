module issue_stage #(
  parameter  int ENTRIES_PER_PORT = 48,
  localparam int SLOT_W = $clog2(ENTRIES_PER_PORT),
  localparam int SLICES = ENTRIES_PER_PORT / 16,
  localparam int SLICE_W = $clog2(SLICES)
) (
  input  logic                clk,
  input  logic                rst_n,

  // beat from the arbiter
  input  logic                beat_valid,
  input  logic [2:0]          beat_port,
  input  logic [SLOT_W-1:0]   beat_slot,
  input  logic [SLICE_W-1:0]  beat_slice,
  input  logic [6:0]          beat_row,
  input  logic                beat_first,
  input  logic [63:0]         beat_hdr,
  input  logic [255:0]        beat_data,
  input  logic                beat_last,

  // request queue
  output logic                req_push,
  output logic [63:0]         req_hdr,
  output logic [9:0]          req_tag,
  output logic [255:0]        req_data,
  output logic                req_last,

  // stream list append, one cycle later
  output logic                append_valid,
  output logic [3:0]          append_stream,
  output logic [SLOT_W-1:0]   append_slot,
  output logic                append_posted,
  output logic [3:0]          append_bucket,

  // attribute write, one cycle later
  output logic                attr_write_valid,
  output logic [SLICE_W-1:0]  attr_write_slice,
  output logic [6:0]          attr_write_row,
  output logic [56:0]         attr_write_data
);

  logic             first;
  logic [1:0]       kind;
  logic             is_pc;
  logic             is_posted;
  logic [3:0]       bucket;

  assign first = beat_valid & beat_first;
  assign kind = beat_hdr[1:0];
  assign is_pc = kind != lubina_pkg::TYPE_READ;
  assign is_posted = kind == lubina_pkg::TYPE_POSTED;
  assign bucket = beat_hdr[21:18] ^ beat_hdr[25:22];

  // request
  assign req_push = beat_valid;
  assign req_hdr = beat_hdr;
  assign req_tag = 10'({beat_port, beat_slot});
  assign req_data = beat_data;
  assign req_last = beat_last;

  // list append and attributes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
      attr_write_valid <= 1'b0;
    end else begin
      append_valid <= first & is_pc;
      attr_write_valid <= first;
    end
  end

  always_ff @(posedge clk) begin
    append_stream <= {beat_port, beat_hdr[2]};
    append_slot <= beat_slot;
    append_posted <= is_posted;
    append_bucket <= bucket;
    attr_write_slice <= beat_slice;
    attr_write_row <= beat_row;
    attr_write_data <= {kind, beat_hdr[2], beat_hdr[11:4], beat_hdr[63:18]};
  end

endmodule
