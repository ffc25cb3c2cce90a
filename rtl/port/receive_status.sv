module receive_status
  import lubina_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        link_reset_n,

  input  logic        flit_error,
  input  logic [2:0]  flit_cause,
  input  logic        overflow_a,
  input  logic        overflow_b,
  input  logic        accepted,

  output logic        error_state,
  output logic [2:0]  error_cause,
  output logic [15:0] accepted_count
);

  logic overflow_a_seen;
  logic overflow_b_seen;
  logic overflow_rise;

  // an overflow flag stays set until its own write side is reset. only a new flag counts,
  // so that a reset of the other group alone still clears the error state.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      overflow_a_seen <= 1'b0;
      overflow_b_seen <= 1'b0;
    end else begin
      overflow_a_seen <= overflow_a;
      overflow_b_seen <= overflow_b;
    end
  end

  assign overflow_rise = (overflow_a & ~overflow_a_seen) | (overflow_b & ~overflow_b_seen);

  // first cause kept, lowest code wins within a cycle
  always_ff @(posedge clk) begin
    if (!link_reset_n) begin
      error_state <= 1'b0;
      error_cause <= CAUSE_NONE;
    end else if (!error_state) begin
      if (flit_error && (flit_cause < CAUSE_OVERFLOW)) begin
        error_state <= 1'b1;
        error_cause <= flit_cause;
      end else if (overflow_rise) begin
        error_state <= 1'b1;
        error_cause <= CAUSE_OVERFLOW;
      end else if (flit_error) begin
        error_state <= 1'b1;
        error_cause <= flit_cause;
      end
    end
  end

  // accepted transactions
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      accepted_count <= '0;
    end else if (accepted) begin
      accepted_count <= accepted_count + 16'd1;
    end
  end

endmodule
