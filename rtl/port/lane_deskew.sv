module lane_deskew (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         a_valid,
  input  logic [127:0] a_data,
  input  logic         a_start,
  output logic         a_pop,
  input  logic         b_valid,
  input  logic [127:0] b_data,
  input  logic         b_start,
  output logic         b_pop,
  input  logic [1:0]   session,

  output logic         flit_valid,
  output logic [255:0] flit,
  output logic         flit_mismatch
);

  logic aligned;
  logic both_valid;
  logic a_marker;
  logic b_marker;
  logic both_marked;
  logic take;
  logic mismatch;
  logic flit_clock;

  // marker search, then lockstep
  // the search keeps only marked entries of the port's session, which group a carries in header bits [17:16] and
  // group b in the session field. a marked flit of an older session that a reset's release split between the
  // groups then cannot pair with the first flit of the new one.
  assign both_valid = a_valid & b_valid;
  assign a_marker = a_start & (a_data[17:16] == session);
  assign b_marker = b_start & (b_data[81:80] == session);
  assign both_marked = both_valid & a_marker & b_marker;
  assign take = aligned ? both_valid : both_marked;
  assign a_pop = aligned ? both_valid : (a_valid & (~a_marker | both_marked));
  assign b_pop = aligned ? both_valid : (b_valid & (~b_marker | both_marked));
  assign mismatch = a_start ^ b_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned <= 1'b0;
      flit_valid <= 1'b0;
      flit_mismatch <= 1'b0;
    end else begin
      if (both_marked) begin
        aligned <= 1'b1;
      end
      flit_valid <= take;
      flit_mismatch <= take & mismatch;
    end
  end

  // flit register
  clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .clk_gated (flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    flit <= {b_data, a_data};
  end

endmodule
