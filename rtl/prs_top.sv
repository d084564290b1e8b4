// ============================================================================
// prs_top.sv : portrait retouch smoother, top level
// ============================================================================

module prs_top #(
  parameter int BASE_TAPS = 9
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // pixel input
  input  logic        s_axis_tvalid,
  input  logic [17:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // pixel output
  output logic        m_axis_tvalid,
  output logic [9:0]  m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  // register interface
  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Boundary registers and reset tree
  // ==========================================================================

  logic        rst_n_q;
  logic        pixel_valid_q1;
  logic [17:0] pixel_data_q1;
  logic        pixel_user_q1;
  logic        pixel_last_q1;
  logic        pixel_valid_q2;
  logic [17:0] pixel_data_q2;
  logic        pixel_user_q2;
  logic        pixel_last_q2;

  always_ff @(posedge clk) begin
    rst_n_q        <= rst_n;
    pixel_valid_q1 <= s_axis_tvalid;
    pixel_data_q1  <= s_axis_tdata;
    pixel_user_q1  <= s_axis_tuser;
    pixel_last_q1  <= s_axis_tlast;
    pixel_valid_q2 <= pixel_valid_q1;
    pixel_data_q2  <= pixel_data_q1;
    pixel_user_q2  <= pixel_user_q1;
    pixel_last_q2  <= pixel_last_q1;
  end

  // One reset register per unit, so that the tree is as deep as the two
  // input registers. keep stops synthesis from merging the copies.
  (* keep *) logic reset_seq;
  (* keep *) logic reset_regs;
  (* keep *) logic reset_quarter;
  (* keep *) logic reset_coef;
  (* keep *) logic reset_line;
  (* keep *) logic reset_blend;

  always_ff @(posedge clk) begin
    reset_seq     <= !rst_n_q;
    reset_regs    <= !rst_n_q;
    reset_quarter <= !rst_n_q;
    reset_coef    <= !rst_n_q;
    reset_line    <= !rst_n_q;
    reset_blend   <= !rst_n_q;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic         commit_pending;
  logic         prog_enable;
  logic [10:0]  prog_width;
  logic [11:0]  prog_height;
  logic [8:0]   prog_strength;
  logic [15:0]  prog_var_thresh;
  logic [15:0]  prog_eps;
  logic [2:0]   prog_range_shift;
  logic [2:0]   prog_gain_shift;
  logic [863:0] ring_table0;
  logic [863:0] ring_table1;
  logic         commit_taken;
  logic         bank_hold;
  logic         active_bank;
  logic         flush_active;
  logic         receiving;
  logic         error_tuser;
  logic         error_tlast;
  logic         error_gap;

  prs_regs u_regs (
    .s_axil_aclk      (s_axil_aclk),
    .s_axil_aresetn   (s_axil_aresetn),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .irq              (irq),
    .clk              (clk),
    .rst_n            (rst_n),
    .reset            (reset_regs),
    .commit_pending   (commit_pending),
    .prog_enable      (prog_enable),
    .prog_width       (prog_width),
    .prog_height      (prog_height),
    .prog_strength    (prog_strength),
    .prog_var_thresh  (prog_var_thresh),
    .prog_eps         (prog_eps),
    .prog_range_shift (prog_range_shift),
    .prog_gain_shift  (prog_gain_shift),
    .ring_table0      (ring_table0),
    .ring_table1      (ring_table1),
    .commit_taken     (commit_taken),
    .bank_hold        (bank_hold),
    .active_bank      (active_bank),
    .flush_active     (flush_active),
    .receiving        (receiving),
    .error_tuser      (error_tuser),
    .error_tlast      (error_tlast),
    .error_gap        (error_gap)
  );

  // ==========================================================================
  // Stripe sequencer
  // ==========================================================================

  logic        in_valid;
  logic [9:0]  in_luma;
  logic [7:0]  in_mask;
  logic [11:0] in_row;
  logic [10:0] in_col;
  logic        in_last_col;
  logic [10:0] in_width;
  logic [3:0]  in_line_slot;
  logic        out_valid;
  logic [11:0] out_row;
  logic [10:0] out_col;
  logic        out_first;
  logic        out_last_col;
  logic [10:0] out_width;
  logic [11:0] out_height;
  logic [3:0]  out_line_base;
  logic        out_par_base;
  logic        out_enable;
  logic [8:0]  out_strength;
  logic [15:0] out_var_thresh;
  logic [2:0]  out_gain_shift;
  logic        job_start;
  logic        job_arrival;
  logic [10:0] job_row;
  logic [9:0]  job_qrows;
  logic [8:0]  job_qcols;
  logic [2:0]  job_slot_base;
  logic        job_par_base;
  logic        job_bank;
  logic [15:0] job_eps;
  logic [2:0]  job_range_shift;
  logic        job_do_ab;
  logic        job_do_result;

  prs_stripe_seq u_seq (
    .clk              (clk),
    .reset            (reset_seq),
    .px_valid         (pixel_valid_q2),
    .px_luma          (pixel_data_q2[9:0]),
    .px_mask          (pixel_data_q2[17:10]),
    .px_tuser         (pixel_user_q2),
    .px_tlast         (pixel_last_q2),
    .commit_pending   (commit_pending),
    .prog_enable      (prog_enable),
    .prog_width       (prog_width),
    .prog_height      (prog_height),
    .prog_strength    (prog_strength),
    .prog_var_thresh  (prog_var_thresh),
    .prog_eps         (prog_eps),
    .prog_range_shift (prog_range_shift),
    .prog_gain_shift  (prog_gain_shift),
    .commit_taken     (commit_taken),
    .bank_hold        (bank_hold),
    .active_bank      (active_bank),
    .flush_active     (flush_active),
    .receiving        (receiving),
    .error_tuser      (error_tuser),
    .error_tlast      (error_tlast),
    .error_gap        (error_gap),
    .in_valid         (in_valid),
    .in_luma          (in_luma),
    .in_mask          (in_mask),
    .in_row           (in_row),
    .in_col           (in_col),
    .in_last_col      (in_last_col),
    .in_width         (in_width),
    .in_line_slot     (in_line_slot),
    .out_valid        (out_valid),
    .out_row          (out_row),
    .out_col          (out_col),
    .out_first        (out_first),
    .out_last_col     (out_last_col),
    .out_width        (out_width),
    .out_height       (out_height),
    .out_line_base    (out_line_base),
    .out_par_base     (out_par_base),
    .out_enable       (out_enable),
    .out_strength     (out_strength),
    .out_var_thresh   (out_var_thresh),
    .out_gain_shift   (out_gain_shift),
    .job_start        (job_start),
    .job_arrival      (job_arrival),
    .job_row          (job_row),
    .job_qrows        (job_qrows),
    .job_qcols        (job_qcols),
    .job_slot_base    (job_slot_base),
    .job_par_base     (job_par_base),
    .job_bank         (job_bank),
    .job_eps          (job_eps),
    .job_range_shift  (job_range_shift),
    .job_do_ab        (job_do_ab),
    .job_do_result    (job_do_result)
  );

  // ==========================================================================
  // Quarter-scale path
  // ==========================================================================

  logic         dec_valid;
  logic [8:0]   dec_col;
  logic         dec_last;
  logic [9:0]   dec_luma;
  logic [7:0]   dec_mask;
  logic         ev_valid;
  logic [9:0]   ev_col;
  logic         ev_first;
  logic         ev_final;
  logic [49:0]  ev_luma;
  logic [23:0]  ev_mask;
  logic [10:0]  ctx_row;
  logic [9:0]   ctx_qrows;
  logic [8:0]   ctx_qcols;
  logic         ctx_par_base;
  logic         ctx_bank;
  logic [15:0]  ctx_eps;
  logic [2:0]   ctx_range_shift;
  logic         ctx_do_ab;
  logic         ctx_do_result;
  logic         job_rd_req;
  logic [7:0]   job_rd_addr;
  logic         job_rd_valid;
  logic [41:0]  job_rd_ab3;
  logic [41:0]  job_rd_ab2;
  logic         ab_valid;
  logic [8:0]   ab_col;
  logic [9:0]   ab_a;
  logic [10:0]  ab_b;
  logic         mean_valid;
  logic [8:0]   mean_col;
  logic [9:0]   mean_a;
  logic [10:0]  mean_b;
  logic [20:0]  mean_keep;
  logic         base_valid;
  logic [8:0]   base_col;
  logic [9:0]   base_value;
  logic         coef_rd_en;
  logic [7:0]   coef_rd_addr;
  logic [103:0] coef_rd_data0;
  logic [103:0] coef_rd_data1;

  prs_decimator u_decimator (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (reset_quarter),
    .in_valid    (in_valid),
    .in_luma     (in_luma),
    .in_mask     (in_mask),
    .in_row      (in_row),
    .in_col      (in_col),
    .in_last_col (in_last_col),
    .dec_valid   (dec_valid),
    .dec_col     (dec_col),
    .dec_last    (dec_last),
    .dec_luma    (dec_luma),
    .dec_mask    (dec_mask)
  );

  prs_quarter_rows u_quarter_rows (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset_quarter),
    .dec_valid       (dec_valid),
    .dec_col         (dec_col),
    .dec_last        (dec_last),
    .dec_luma        (dec_luma),
    .dec_mask        (dec_mask),
    .job_start       (job_start),
    .job_arrival     (job_arrival),
    .job_row         (job_row),
    .job_qrows       (job_qrows),
    .job_qcols       (job_qcols),
    .job_slot_base   (job_slot_base),
    .job_par_base    (job_par_base),
    .job_bank        (job_bank),
    .job_eps         (job_eps),
    .job_range_shift (job_range_shift),
    .job_do_ab       (job_do_ab),
    .job_do_result   (job_do_result),
    .ev_valid        (ev_valid),
    .ev_col          (ev_col),
    .ev_first        (ev_first),
    .ev_final        (ev_final),
    .ev_luma         (ev_luma),
    .ev_mask         (ev_mask),
    .ctx_row         (ctx_row),
    .ctx_qrows       (ctx_qrows),
    .ctx_qcols       (ctx_qcols),
    .ctx_par_base    (ctx_par_base),
    .ctx_bank        (ctx_bank),
    .ctx_eps         (ctx_eps),
    .ctx_range_shift (ctx_range_shift),
    .ctx_do_ab       (ctx_do_ab),
    .ctx_do_result   (ctx_do_result)
  );

  prs_mask_refiner u_mask_refiner (
    .clk          (clk),
    .reset        (reset_quarter),
    .ev_valid     (ev_valid),
    .ev_col       (ev_col),
    .ev_first     (ev_first),
    .ev_final     (ev_final),
    .ev_luma      (ev_luma),
    .ev_mask      (ev_mask),
    .ctx_row      (ctx_row),
    .ctx_qrows    (ctx_qrows),
    .ctx_eps      (ctx_eps),
    .job_rd_req   (job_rd_req),
    .job_rd_addr  (job_rd_addr),
    .job_rd_valid (job_rd_valid),
    .job_rd_ab3   (job_rd_ab3),
    .job_rd_ab2   (job_rd_ab2),
    .ab_valid     (ab_valid),
    .ab_col       (ab_col),
    .ab_a         (ab_a),
    .ab_b         (ab_b),
    .mean_valid   (mean_valid),
    .mean_col     (mean_col),
    .mean_a       (mean_a),
    .mean_b       (mean_b),
    .mean_keep    (mean_keep)
  );

  prs_base_filter #(
    .BASE_TAPS (BASE_TAPS)
  ) u_base_filter (
    .clk             (clk),
    .reset           (reset_quarter),
    .ev_valid        (ev_valid),
    .ev_col          (ev_col),
    .ev_first        (ev_first),
    .ev_luma         (ev_luma),
    .ctx_bank        (ctx_bank),
    .ctx_range_shift (ctx_range_shift),
    .ring_table0     (ring_table0),
    .ring_table1     (ring_table1),
    .base_valid      (base_valid),
    .base_col        (base_col),
    .base_value      (base_value)
  );

  prs_coef_store u_coef_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset_coef),
    .ctx_row       (ctx_row),
    .ctx_par_base  (ctx_par_base),
    .ctx_do_ab     (ctx_do_ab),
    .ctx_do_result (ctx_do_result),
    .ab_valid      (ab_valid),
    .ab_col        (ab_col),
    .ab_a          (ab_a),
    .ab_b          (ab_b),
    .mean_valid    (mean_valid),
    .mean_col      (mean_col),
    .mean_a        (mean_a),
    .mean_b        (mean_b),
    .mean_keep     (mean_keep),
    .base_valid    (base_valid),
    .base_col      (base_col),
    .base_value    (base_value),
    .job_rd_req    (job_rd_req),
    .job_rd_addr   (job_rd_addr),
    .job_rd_valid  (job_rd_valid),
    .job_rd_ab3    (job_rd_ab3),
    .job_rd_ab2    (job_rd_ab2),
    .coef_rd_en    (coef_rd_en),
    .coef_rd_addr  (coef_rd_addr),
    .coef_rd_data0 (coef_rd_data0),
    .coef_rd_data1 (coef_rd_data1)
  );

  // ==========================================================================
  // Full-resolution path
  // ==========================================================================

  logic [249:0] win_luma;
  logic         pix_valid;
  logic [9:0]   pix_data;
  logic         pix_first;
  logic         pix_last;

  prs_line_store u_line_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset_line),
    .in_valid      (in_valid),
    .in_luma       (in_luma),
    .in_col        (in_col),
    .in_last_col   (in_last_col),
    .in_line_slot  (in_line_slot),
    .out_valid     (out_valid),
    .out_row       (out_row),
    .out_col       (out_col),
    .out_width     (out_width),
    .out_height    (out_height),
    .out_line_base (out_line_base),
    .win_luma      (win_luma)
  );

  prs_blend u_blend (
    .clk            (clk),
    .reset          (reset_blend),
    .out_valid      (out_valid),
    .out_row        (out_row),
    .out_col        (out_col),
    .out_first      (out_first),
    .out_last_col   (out_last_col),
    .out_width      (out_width),
    .out_height     (out_height),
    .out_par_base   (out_par_base),
    .out_enable     (out_enable),
    .out_strength   (out_strength),
    .out_var_thresh (out_var_thresh),
    .out_gain_shift (out_gain_shift),
    .win_luma       (win_luma),
    .coef_rd_en     (coef_rd_en),
    .coef_rd_addr   (coef_rd_addr),
    .coef_rd_data0  (coef_rd_data0),
    .coef_rd_data1  (coef_rd_data1),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_first      (pix_first),
    .pix_last       (pix_last)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic pix_out;

  assign pix_out = pix_valid && rst_n_q;

  // Data and side bands are zero between pixels.
  always_ff @(posedge clk) begin
    m_axis_tvalid <= pix_out;
    m_axis_tdata  <= pix_out ? pix_data : 10'd0;
    m_axis_tuser  <= pix_out && pix_first;
    m_axis_tlast  <= pix_out && pix_last;
  end

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

endmodule
