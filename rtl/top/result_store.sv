module result_store #(
  parameter  int ENTRIES_PER_PORT = 48,
  localparam int SLOT_W = $clog2(ENTRIES_PER_PORT),
  localparam int SLICES = ENTRIES_PER_PORT / 16,
  localparam int SLICE_W = $clog2(SLICES)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // read result beats
  input  logic                          rsp_valid,
  input  logic [SLOT_W+2:0]             rsp_tag,
  input  logic [3:0]                    rsp_status,
  input  logic [255:0]                  rsp_data,
  input  logic                          rsp_beat,
  output logic                          rsp_accept,

  // retirement reads
  input  logic                          read_valid,
  input  logic [SLICE_W-1:0]            read_slice,
  input  logic [7:0]                    read_row,
  output logic [SLICES-1:0][255:0]      read_data,
  output logic [SLICES-1:0]             slice_ok,

  // done and status
  output logic [SLICES-1:0]             done_valid,
  output logic [SLICES-1:0][6:0]        done_row,
  input  logic [SLICES-1:0]             attr_busy,
  output logic [SLICES-1:0]             status_valid,
  output logic [SLICES-1:0][6:0]        status_row,
  output logic [SLICES-1:0][3:0]        status_data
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

  localparam int DEPTH = 4;
  localparam int BANK_ROWS = 8 * ((ENTRIES_PER_PORT + SLICES - 1) / SLICES) * 2;
  localparam int META_W = 7 + 1 + 4;
  localparam int WORD_W = 256 + META_W;

  logic [2:0]         rsp_port;
  logic [SLOT_W-1:0]  rsp_slot;
  logic [SLICE_W-1:0] rsp_slice;
  logic [6:0]         rsp_row;
  logic [WORD_W-1:0]  rsp_word;
  logic [SLICES-1:0]  slice_room;

  assign rsp_port = rsp_tag[SLOT_W +: 3];
  assign rsp_slot = rsp_tag[SLOT_W-1:0];

  entry_map #(
    .ENTRIES_PER_PORT (ENTRIES_PER_PORT)
  ) u_map (
    .port  (rsp_port),
    .slot  (rsp_slot),
    .slice (rsp_slice),
    .row   (rsp_row)
  );

  assign rsp_word = {rsp_row, rsp_beat, rsp_status, rsp_data};
  assign rsp_accept = slice_room[rsp_slice];

  for (genvar k = 0; k < SLICES; k++) begin : slices
    // write queue
    logic [WORD_W-1:0]         entry [DEPTH];
    logic [$clog2(DEPTH)-1:0]  write_pointer;
    logic [$clog2(DEPTH):0]    count;
    logic                      push;
    logic                      drain;
    logic                      reading;
    logic [WORD_W-1:0]         head;
    logic                      head_last;
    logic [7:0]                bank_address;

    // The read pointer is kept in three copies, one per bank and one for the row and control
    // bits, so that no pointer register drives all of the word's muxes.
    logic [$clog2(DEPTH)-1:0] low_pointer;
    logic [$clog2(DEPTH)-1:0] high_pointer;
    logic [$clog2(DEPTH)-1:0] control_pointer;
    logic [WORD_W-1:0]        low_word;
    logic [WORD_W-1:0]        high_word;
    logic [WORD_W-1:0]        control_word;

    assign low_word = entry[low_pointer];
    assign high_word = entry[high_pointer];
    assign control_word = entry[control_pointer];
    assign head = {control_word[WORD_W-1:256], high_word[255:128], low_word[127:0]};
    assign head_last = head[256 + 4];
    assign reading = read_valid & (read_slice == SLICE_W'(k));
    assign slice_room[k] = count != ($clog2(DEPTH) + 1)'(DEPTH);
    assign push = rsp_valid & (rsp_slice == SLICE_W'(k)) & slice_room[k];

    // retirement reads win; the read select starts one only while this queue is short,
    // so a read never meets a full queue
    assign drain = (count != '0) & ~reading & (~head_last | ~attr_busy[k]);

    // slice_ok is registered from the next count, so it equals the present count's test
    // without the queue's push logic on the read select's path
    logic [$clog2(DEPTH):0] count_next;
    logic                   short_queue;

    assign count_next = count + ($clog2(DEPTH) + 1)'(push) - ($clog2(DEPTH) + 1)'(drain);
    assign slice_ok[k] = short_queue;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        short_queue <= 1'b1;
        write_pointer <= '0;
        low_pointer <= '0;
        high_pointer <= '0;
        control_pointer <= '0;
      end else begin
        count <= count_next;
        short_queue <= count_next <= ($clog2(DEPTH) + 1)'(1);
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (drain) begin
          low_pointer <= low_pointer + 1'b1;
          high_pointer <= high_pointer + 1'b1;
          control_pointer <= control_pointer + 1'b1;
        end
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : entries
      logic              entry_clock;
      logic [WORD_W-1:0] word;

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (push & (write_pointer == ($clog2(DEPTH))'(i))),
        .scan_en   (scan_en),
        .clk_gated (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word <= rsp_word;
      end

      assign entry[i] = word;
    end

    // bank pair: beat bits [127:0] low, [255:128] high
    assign bank_address = reading ? read_row : {head[256 + 5 +: 7], head[256 + 4]};

    sram_256x128 #(
      .ROWS (BANK_ROWS)
    ) u_bank_low (
      .clk          (clk),
      .chip_enable  (reading | drain),
      .write_enable (drain),
      .address      (bank_address),
      .write_data   (head[127:0]),
      .read_data    (read_data[k][127:0])
    );

    sram_256x128 #(
      .ROWS (BANK_ROWS)
    ) u_bank_high (
      .clk          (clk),
      .chip_enable  (reading | drain),
      .write_enable (drain),
      .address      (bank_address),
      .write_data   (head[255:128]),
      .read_data    (read_data[k][255:128])
    );

    // Done is registered beside the queue and reaches the tracker one edge after the last
    // beat is written, so the queue head select and the row decode fall in different cycles.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_valid[k] <= 1'b0;
      end else begin
        done_valid[k] <= drain & head_last;
      end
    end

    always_ff @(posedge clk) begin
      done_row[k] <= head[256 + 5 +: 7];
    end

    assign status_valid[k] = drain & head_last;
    assign status_row[k] = head[256 + 5 +: 7];
    assign status_data[k] = head[256 +: 4];

    pointer_copies : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) low_pointer == control_pointer && high_pointer == control_pointer);
    short_queue_exact : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) short_queue == (count <= ($clog2(DEPTH) + 1)'(1)));
    queue_no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_edges[1]) !push || (count != ($clog2(DEPTH) + 1)'(DEPTH)));
  end

endmodule
