// ============================================================================
// compare_top.sv : prs_top with mask refiner and base filter probes
// ============================================================================

module compare_top #(
  parameter int BASE_TAPS = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axis_tvalid,
  input  logic [17:0]  s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  output logic         m_axis_tvalid,
  output logic [9:0]   m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // probes
  output logic         probe_ab_valid,
  output logic [8:0]   probe_ab_col,
  output logic [9:0]   probe_ab_a,
  output logic [10:0]  probe_ab_b,
  output logic         probe_mean_valid,
  output logic [8:0]   probe_mean_col,
  output logic [9:0]   probe_mean_a,
  output logic [10:0]  probe_mean_b,
  output logic [20:0]  probe_mean_keep,
  output logic         probe_base_valid,
  output logic [8:0]   probe_base_col,
  output logic [9:0]   probe_base_value
);

  prs_top #(
    .BASE_TAPS (BASE_TAPS)
  ) dut (.*);

  // Mask refiner results
  assign probe_ab_valid   = dut.u_mask_refiner.ab_valid;
  assign probe_ab_col     = dut.u_mask_refiner.ab_col;
  assign probe_ab_a       = dut.u_mask_refiner.ab_a;
  assign probe_ab_b       = dut.u_mask_refiner.ab_b;
  assign probe_mean_valid = dut.u_mask_refiner.mean_valid;
  assign probe_mean_col   = dut.u_mask_refiner.mean_col;
  assign probe_mean_a     = dut.u_mask_refiner.mean_a;
  assign probe_mean_b     = dut.u_mask_refiner.mean_b;
  assign probe_mean_keep  = dut.u_mask_refiner.mean_keep;

  // Base filter result
  assign probe_base_valid = dut.u_base_filter.base_valid;
  assign probe_base_col   = dut.u_base_filter.base_col;
  assign probe_base_value = dut.u_base_filter.base_value;

endmodule
