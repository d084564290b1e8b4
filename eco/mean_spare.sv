// ============================================================================
// mean_spare.sv : MEAN_SHIFT logic for the spare cells
// ============================================================================

// The comparison alone. The metal-only change clears each target bit with
// a NOR2 of drop and the mask's QN beside the target flip-flop, so that a
// single net crosses from the waist to the south tier. mean_s10 holds the
// mean term already shifted.
module prs_spare_test (
  input  logic [9:0]  mean_s10_qn,
  input  logic [15:0] var_thresh_qn,
  input  logic [17:0] spread_qn,
  output logic        drop
);

  logic [16:0] threshold;

  assign threshold = {1'b0, ~var_thresh_qn} + {7'd0, ~mean_s10_qn};
  assign drop      = ~spread_qn > {1'b0, threshold};

endmodule

// The mean term shifted by the next MEAN_SHIFT, inverted for the AOI22
// that loads mean_s10
module prs_spare_shift (
  input  logic [9:0] mean_s9_qn,
  input  logic [2:0] shift_next,
  output logic [9:0] shifted_qn
);

  assign shifted_qn = ~(~mean_s9_qn >> shift_next);

endmodule
