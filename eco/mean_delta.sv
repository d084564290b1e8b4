// ============================================================================
// mean_delta.sv : new logic of the MEAN_SHIFT change, for the ECO
// ============================================================================

// Inputs named _qn come from the QN pins of scan flip-flops in the base
// layout, so they carry the register's value inverted. The new registers
// that only copy a value take it through an inverter that the ECO script
// finds or adds.

// Detail test with the mean term, and the next target. mean_s10 holds the
// mean term already shifted.
module prs_eco_blend (
  input  logic [9:0]  mean_s10_qn,
  input  logic [15:0] var_thresh_qn,
  input  logic [17:0] spread_qn,
  input  logic [8:0]  scaled_mask_s10_qn,
  output logic [8:0]  target_d
);

  logic [16:0] threshold;
  logic        keep;

  assign threshold = {1'b0, ~var_thresh_qn} + {7'd0, ~mean_s10_qn};
  assign keep      = !(~spread_qn > {1'b0, threshold});
  assign target_d  = keep ? ~scaled_mask_s10_qn : 9'd0;

endmodule

// The mean term shifted by the next MEAN_SHIFT. load is the enable of the
// clock gate that loads mean_shift.
module prs_eco_shift (
  input  logic [9:0] mean_s9_qn,
  input  logic [2:0] out_mean_shift_qn,
  input  logic [2:0] mean_shift_qn,
  input  logic       load,
  output logic [9:0] mean_s10_d
);

  logic [2:0] shift_next;

  assign shift_next = load ? ~out_mean_shift_qn : ~mean_shift_qn;
  assign mean_s10_d = ~mean_s9_qn >> shift_next;

endmodule

// MEAN_SHIFT write and read in the register block. reset is the block's
// synchronous core reset, active high, taken from a leaf of its buffer tree.
module prs_eco_regs (
  input  logic        reset,
  input  logic        wr_apply_qn,
  input  logic        wr_ok_q_qn,
  input  logic [11:2] wr_addr_core_qn,
  input  logic        wr_strb_core_qn,
  input  logic [2:0]  wr_data_core_qn,
  input  logic [2:0]  prog_mean_shift_qn,
  input  logic        rd_req_qn,
  input  logic        rd_ack_qn,
  input  logic        rd_armed_qn,
  input  logic [11:2] rd_addr_core_qn,
  input  logic [2:0]  rd_value_d,
  output logic [2:0]  prog_mean_shift_d,
  output logic [2:0]  rd_value_new
);

  localparam logic [11:0] ADDR_SHIFTS = 12'h024;

  logic write_mean;
  logic read_shifts;

  assign write_mean  = !wr_apply_qn && !wr_ok_q_qn && (~wr_addr_core_qn == ADDR_SHIFTS[11:2]) && !wr_strb_core_qn;
  assign read_shifts = !reset && !rd_req_qn && rd_ack_qn && !rd_armed_qn && (~rd_addr_core_qn == ADDR_SHIFTS[11:2]);

  assign prog_mean_shift_d = reset ? 3'd0 : (write_mean ? ~wr_data_core_qn : ~prog_mean_shift_qn);
  assign rd_value_new      = rd_value_d | ({3{read_shifts}} & ~prog_mean_shift_qn);

endmodule
