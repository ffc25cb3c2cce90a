module tracker #(
  parameter  int ENTRIES_PER_PORT = 48,
  localparam int SLOT_W = $clog2(ENTRIES_PER_PORT),
  localparam int SLICES = ENTRIES_PER_PORT / 16,
  localparam int SLICE_W = $clog2(SLICES),
  localparam int E = ENTRIES_PER_PORT,
  localparam int FILE_ROWS = 8 * ((ENTRIES_PER_PORT + SLICES - 1) / SLICES)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // entry state
  input  logic [7:0]               alloc_taken,
  input  logic [7:0][SLOT_W-1:0]   alloc_slot,
  input  logic                     pc_done_valid,
  input  logic [2:0]               pc_done_port,
  input  logic [SLOT_W-1:0]        pc_done_slot,
  input  logic [SLICES-1:0]        read_done_valid,
  input  logic [SLICES-1:0][6:0]   read_done_row,
  input  logic                     read_clear_valid,
  input  logic [2:0]               read_clear_port,
  input  logic [SLOT_W-1:0]        read_clear_slot,
  output logic [7:0][E-1:0]        read_done,
  input  logic [2:0]               lookup_port,
  input  logic                     lookup_valid,
  input  logic [SLOT_W-1:0]        lookup_slot,
  output logic                     lookup_done,

  // attribute register files
  input  logic                     attr_write_valid,
  input  logic [SLICE_W-1:0]       attr_write_slice,
  input  logic [6:0]               attr_write_row,
  input  logic [56:0]              attr_write_data,
  output logic [SLICES-1:0]        attr_busy,
  input  logic [SLICES-1:0]        status_write_valid,
  input  logic [SLICES-1:0][6:0]   status_write_row,
  input  logic [SLICES-1:0][3:0]   status_write_data,
  input  logic                     attr_read_valid,
  input  logic [SLICE_W-1:0]       attr_read_slice,
  input  logic [6:0]               attr_read_row,
  output logic [SLICES-1:0][63:0]  attr_read_data,

  // link register files
  input  logic                     link_write_valid,
  input  logic [SLICE_W-1:0]       link_write_slice,
  input  logic [6:0]               link_write_row,
  input  logic [63:0]              link_write_data,
  input  logic                     link_read_valid,
  input  logic [SLICE_W-1:0]       link_read_slice,
  input  logic [6:0]               link_read_row,
  output logic [SLICES-1:0][63:0]  link_read_data
);

  // checks wait for two edges in reset, because a random start can show rst_n high
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_edges = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= {reset_edges[0], 1'b1};
    end
  end

  // done flags, one pair per entry
  // the p/c flags are one flat vector, since Icarus takes no variable index into an array
  // whose elements are driven one by one
  logic [8*E-1:0]    pc_done;
  logic [7:0]        alloc_port_hot;
  logic [E-1:0]      alloc_slot_hot;
  logic [7:0]        pc_port_hot;
  logic [E-1:0]      pc_slot_hot;
  logic [7:0]        clear_port_hot;
  logic [E-1:0]      clear_slot_hot;

  // The allocation comes from the arbiter's port registers along the strip, so it is
  // registered before it clears the flags. The clear then lands one edge after the
  // allocation, still well before the entry's first response or lookup. At most one port
  // allocates in a cycle.
  logic [SLOT_W-1:0] taken_slot;

  always_comb begin
    taken_slot = '0;
    for (int p = 0; p < 8; p++) begin
      taken_slot = taken_slot | (alloc_taken[p] ? alloc_slot[p] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_port_hot <= '0;
    end else begin
      alloc_port_hot <= alloc_taken;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot_hot <= E'(1) << taken_slot;
  end

  assign pc_port_hot = pc_done_valid ? 8'(1) << pc_done_port : '0;
  assign pc_slot_hot = E'(1) << pc_done_slot;
  assign clear_port_hot = read_clear_valid ? 8'(1) << read_clear_port : '0;
  assign clear_slot_hot = E'(1) << read_clear_slot;

  // a slice's done event names its row {port, slot div P}
  logic [SLICES-1:0][127:0] done_row_hot;

  for (genvar k = 0; k < SLICES; k++) begin : done_rows
    assign done_row_hot[k] = read_done_valid[k] ? 128'(1) << read_done_row[k] : '0;
  end

  for (genvar p = 0; p < 8; p++) begin : ports
    for (genvar s = 0; s < E; s++) begin : entries
      localparam int K = (s + p) % SLICES;
      localparam int ROW = p * 16 + s / SLICES;

      logic clear;
      logic read_set;
      logic read_clear;
      logic pc_set;

      assign clear = alloc_port_hot[p] & alloc_slot_hot[s];
      assign read_set = done_row_hot[K][ROW];
      assign read_clear = clear_port_hot[p] & clear_slot_hot[s];
      assign pc_set = pc_port_hot[p] & pc_slot_hot[s];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_done[p][s] <= 1'b0;
        end else begin
          read_done[p][s] <= read_set | (read_done[p][s] & ~read_clear);
        end
      end

      // cleared when the entry is allocated, before any lookup can read it
      always_ff @(posedge clk) begin
        pc_done[p * E + s] <= pc_set | (pc_done[p * E + s] & ~clear);
      end
    end
  end

  one_allocation : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) ((alloc_taken & (alloc_taken - 1'b1)) == '0));

  // done lookup for a link word
  // The port's row is registered in the cycle of the link read, together with the flags set
  // on that edge, so the word's slot selects from 64 local flags only. The looked-up entry
  // sits in a stream list, so no allocation clears it in between.
  logic [E-1:0] lookup_row;
  logic [2:0]   lookup_row_port;

  always_ff @(posedge clk) begin
    lookup_row <= pc_done[32'(lookup_port) * E +: E] | (pc_port_hot[lookup_port] ? pc_slot_hot : '0);
    lookup_row_port <= lookup_port;
  end

  assign lookup_done = lookup_row[lookup_slot];

  lookup_exact : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !lookup_valid || lookup_done == pc_done[32'(lookup_row_port) * E + 32'(lookup_slot)]);

  // attribute word: [45:0] line address, [53:46] die tag, [54] stream, [56:55] type,
  // [60:57] read status, written with the last beat of the read result
  for (genvar k = 0; k < SLICES; k++) begin : slices
    logic        attr_mine;
    logic        attr_write;
    logic [63:0] attr_data;
    logic [63:0] attr_mask;

    assign attr_mine = attr_write_valid & (attr_write_slice == SLICE_W'(k));
    assign attr_busy[k] = attr_mine;
    assign attr_write = attr_mine | status_write_valid[k];
    assign attr_data = attr_mine ? {7'd0, attr_write_data} : {3'd0, status_write_data[k], 57'd0};
    assign attr_mask = attr_mine ? {7'd0, {57{1'b1}}} : {3'd0, 4'hF, 57'd0};

    rf_128x64 #(
      .ROWS (FILE_ROWS)
    ) u_attr (
      .clk           (clk),
      .read_enable   (attr_read_valid & (attr_read_slice == SLICE_W'(k))),
      .read_address  (attr_read_row),
      .read_data     (attr_read_data[k]),
      .write_enable  (attr_write),
      .write_address (attr_mine ? attr_write_row : status_write_row[k]),
      .write_data    (attr_data),
      .write_mask    (attr_mask)
    );

    rf_128x64 #(
      .ROWS (FILE_ROWS)
    ) u_link (
      .clk           (clk),
      .read_enable   (link_read_valid & (link_read_slice == SLICE_W'(k))),
      .read_address  (link_read_row),
      .read_data     (link_read_data[k]),
      .write_enable  (link_write_valid & (link_write_slice == SLICE_W'(k))),
      .write_address (link_write_row),
      .write_data    (link_write_data),
      .write_mask    ('1)
    );

    // the result store defers a status write while the issue side owns the port
    status_after_issue : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !(attr_mine && status_write_valid[k]));
  end

endmodule
