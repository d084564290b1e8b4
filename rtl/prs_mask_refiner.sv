// ============================================================================
// prs_mask_refiner.sv : guided filter of the quarter mask
// ============================================================================

module prs_mask_refiner (
  input  logic        clk,
  input  logic        reset,

  // column events, rows n - 4 .. n
  input  logic        ev_valid,
  input  logic [9:0]  ev_col,
  input  logic        ev_first,
  input  logic        ev_final,
  input  logic [49:0] ev_luma,
  input  logic [23:0] ev_mask,

  // job context
  input  logic [10:0] ctx_row,
  input  logic [9:0]  ctx_qrows,
  input  logic [15:0] ctx_eps,

  // stored a, b of rows n - 3 and n - 2
  output logic        job_rd_req,
  output logic [7:0]  job_rd_addr,
  input  logic        job_rd_valid,
  input  logic [41:0] job_rd_ab3,
  input  logic [41:0] job_rd_ab2,

  // a, b of row n - 1
  output logic        ab_valid,
  output logic [8:0]  ab_col,
  output logic [9:0]  ab_a,
  output logic [10:0] ab_b,

  // box means of row n - 2, with its stored a, b
  output logic        mean_valid,
  output logic [8:0]  mean_col,
  output logic [9:0]  mean_a,
  output logic [10:0] mean_b,
  output logic [20:0] mean_keep
);

  // Reciprocal table, RA[m] = round(2^19 / (64 + m))
  function automatic logic [64*14-1:0] reciprocal_table();
    logic [64*14-1:0] entries;
    for (int m = 0; m < 64; m++) begin
      entries[14 * m +: 14] = 14'((2 ** 20 + 64 + m) / (2 * (64 + m)));
    end
    return entries;
  endfunction

  localparam logic [64*14-1:0] RECIPROCAL = reciprocal_table();

  // --------------------------------------------------------------------------
  // Event tags
  // --------------------------------------------------------------------------

  logic       step_valid [1:17];
  logic [17:1][9:0] step_col;
  logic       step_first [1:17];
  logic       step_final [1:17];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 1; i <= 17; i++) begin
        step_valid[i] <= 1'b0;
      end
    end else begin
      step_valid[1] <= ev_valid;
      for (int i = 2; i <= 17; i++) begin
        step_valid[i] <= step_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    step_col[1]   <= ev_col;
    step_first[1] <= ev_first;
    step_final[1] <= ev_final;
    for (int i = 2; i <= 17; i++) begin
      step_col[i]   <= step_col[i - 1];
      step_first[i] <= step_first[i - 1];
      step_final[i] <= step_final[i - 1];
    end
  end

  // --------------------------------------------------------------------------
  // First stage: box sums over rows n - 2 .. n
  // --------------------------------------------------------------------------

  logic [7:0]  guide_1 [3];
  logic [7:0]  input_1 [3];
  logic [15:0] square_1 [3];
  logic [15:0] cross_1 [3];

  // Products, guide = qy >> 2
  always_ff @(posedge clk) begin
    if (ev_valid) begin
      for (int r = 0; r < 3; r++) begin
        guide_1[r]  <= ev_luma[10 * (r + 2) + 2 +: 8];
        input_1[r]  <= ev_mask[8 * r +: 8];
        square_1[r] <= 16'(ev_luma[10 * (r + 2) + 2 +: 8]) * 16'(ev_luma[10 * (r + 2) + 2 +: 8]);
        cross_1[r]  <= 16'(ev_luma[10 * (r + 2) + 2 +: 8]) * 16'(ev_mask[8 * r +: 8]);
      end
    end
  end

  // Column sums into a three-column window, left edge replicated
  logic [9:0]  column_guide;
  logic [9:0]  column_input;
  logic [17:0] column_square;
  logic [17:0] column_cross;
  logic [9:0]  window_guide [3];
  logic [9:0]  window_input [3];
  logic [17:0] window_square [3];
  logic [17:0] window_cross [3];

  always_comb begin
    column_guide  = 10'(guide_1[0]) + 10'(guide_1[1]) + 10'(guide_1[2]);
    column_input  = 10'(input_1[0]) + 10'(input_1[1]) + 10'(input_1[2]);
    column_square = 18'(square_1[0]) + 18'(square_1[1]) + 18'(square_1[2]);
    column_cross  = 18'(cross_1[0]) + 18'(cross_1[1]) + 18'(cross_1[2]);
  end

  always_ff @(posedge clk) begin
    if (step_valid[1]) begin
      for (int c = 0; c < 2; c++) begin
        window_guide[c]  <= step_first[1] ? column_guide  : window_guide[c + 1];
        window_input[c]  <= step_first[1] ? column_input  : window_input[c + 1];
        window_square[c] <= step_first[1] ? column_square : window_square[c + 1];
        window_cross[c]  <= step_first[1] ? column_cross  : window_cross[c + 1];
      end
      window_guide[2]  <= column_guide;
      window_input[2]  <= column_input;
      window_square[2] <= column_square;
      window_cross[2]  <= column_cross;
    end
  end

  logic [11:0] sum_i_3;
  logic [11:0] sum_p_3;
  logic [19:0] sum_ii_3;
  logic [19:0] sum_ip_3;

  always_ff @(posedge clk) begin
    if (step_valid[2]) begin
      sum_i_3  <= 12'(window_guide[0]) + 12'(window_guide[1]) + 12'(window_guide[2]);
      sum_p_3  <= 12'(window_input[0]) + 12'(window_input[1]) + 12'(window_input[2]);
      sum_ii_3 <= 20'(window_square[0]) + 20'(window_square[1]) + 20'(window_square[2]);
      sum_ip_3 <= 20'(window_cross[0]) + 20'(window_cross[1]) + 20'(window_cross[2]);
    end
  end

  // --------------------------------------------------------------------------
  // Variance and covariance, times 81
  // --------------------------------------------------------------------------

  // SI * SI and SI * SP are split at bit 6 to keep each product small
  logic [17:0] si_si_high_4;
  logic [17:0] si_si_low_4;
  logic [17:0] si_sp_high_4;
  logic [17:0] si_sp_low_4;
  logic [23:0] variance_base_4;
  logic [23:0] covariance_base_4;
  logic [25:0] mean_i_upper_4;
  logic [25:0] mean_i_lower_4;
  logic [25:0] mean_p_upper_4;
  logic [25:0] mean_p_lower_4;

  // Division by 9 as x * 7282 >> 16, with 7282 = 8192 - 1024 + 128 - 16 + 2
  always_ff @(posedge clk) begin
    if (step_valid[3]) begin
      si_si_high_4      <= 18'(sum_i_3) * 18'(sum_i_3[11:6]);
      si_si_low_4       <= 18'(sum_i_3) * 18'(sum_i_3[5:0]);
      si_sp_high_4      <= 18'(sum_i_3) * 18'(sum_p_3[11:6]);
      si_sp_low_4       <= 18'(sum_i_3) * 18'(sum_p_3[5:0]);
      variance_base_4   <= (24'(sum_ii_3) << 3) + 24'(sum_ii_3) + 24'(ctx_eps);
      covariance_base_4 <= (24'(sum_ip_3) << 3) + 24'(sum_ip_3);
      mean_i_upper_4    <= (26'(sum_i_3) << 13) - (26'(sum_i_3) << 10) + (26'(sum_i_3) << 7);
      mean_i_lower_4    <= 26'd32768 + (26'(sum_i_3) << 1) - (26'(sum_i_3) << 4);
      mean_p_upper_4    <= (26'(sum_p_3) << 13) - (26'(sum_p_3) << 10) + (26'(sum_p_3) << 7);
      mean_p_lower_4    <= 26'd32768 + (26'(sum_p_3) << 1) - (26'(sum_p_3) << 4);
    end
  end

  logic [23:0]        variance_5;
  logic signed [23:0] covariance_5;
  logic [7:0]         mean_i_5;
  logic [7:0]         mean_p_5;
  logic [25:0]        mean_i_sum;
  logic [25:0]        mean_p_sum;

  assign mean_i_sum = mean_i_upper_4 + mean_i_lower_4;
  assign mean_p_sum = mean_p_upper_4 + mean_p_lower_4;

  always_ff @(posedge clk) begin
    if (step_valid[4]) begin
      variance_5   <= variance_base_4 - (24'(si_si_high_4) << 6) - 24'(si_si_low_4);
      covariance_5 <= $signed(covariance_base_4 - (24'(si_sp_high_4) << 6) - 24'(si_sp_low_4));
      mean_i_5     <= mean_i_sum[23:16];
      mean_p_5     <= mean_p_sum[23:16];
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal of the variance
  // --------------------------------------------------------------------------

  logic [4:0]  leading;
  logic [23:0] normalized;

  always_comb begin
    leading = 5'd0;
    for (int i = 1; i < 24; i++) begin
      if (variance_5[i]) begin
        leading = 5'(i);
      end
    end
    normalized = variance_5 << (5'd23 - leading);
  end

  logic [5:0]         mantissa_6;
  logic [4:0]         exponent_6;
  logic               zero_6;
  logic signed [23:0] covariance_6;
  logic [7:0]         mean_i_6;
  logic [7:0]         mean_p_6;

  always_ff @(posedge clk) begin
    if (step_valid[5]) begin
      mantissa_6   <= normalized[22:17];
      exponent_6   <= leading;
      zero_6       <= variance_5 == '0;
      covariance_6 <= covariance_5;
      mean_i_6     <= mean_i_5;
      mean_p_6     <= mean_p_5;
    end
  end

  logic [13:0]        reciprocal_7;
  logic [4:0]         exponent_7;
  logic               zero_7;
  logic signed [23:0] covariance_7;
  logic [7:0]         mean_i_7;
  logic [7:0]         mean_p_7;

  always_ff @(posedge clk) begin
    if (step_valid[6]) begin
      reciprocal_7 <= RECIPROCAL[14 * mantissa_6 +: 14];
      exponent_7   <= exponent_6;
      zero_7       <= zero_6;
      covariance_7 <= covariance_6;
      mean_i_7     <= mean_i_6;
      mean_p_7     <= mean_p_6;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient a
  // --------------------------------------------------------------------------

  // cov81 * RA[m] as four 12 x 7 partial products, each built from a 12 x 4
  // and a 12 x 3 product, then summed over two more stages
  logic [15:0]        digit_low_low_8;
  logic [14:0]        digit_low_low_upper_8;
  logic [15:0]        digit_low_high_8;
  logic [14:0]        digit_low_high_upper_8;
  logic signed [15:0] digit_high_low_8;
  logic signed [14:0] digit_high_low_upper_8;
  logic signed [15:0] digit_high_high_8;
  logic signed [14:0] digit_high_high_upper_8;
  logic [4:0]         exponent_8;
  logic               zero_8;
  logic [7:0]         mean_i_8;
  logic [7:0]         mean_p_8;

  always_ff @(posedge clk) begin
    if (step_valid[7]) begin
      digit_low_low_8         <= 16'(covariance_7[11:0]) * 16'(reciprocal_7[3:0]);
      digit_low_low_upper_8   <= 15'(covariance_7[11:0]) * 15'(reciprocal_7[6:4]);
      digit_low_high_8        <= 16'(covariance_7[11:0]) * 16'(reciprocal_7[10:7]);
      digit_low_high_upper_8  <= 15'(covariance_7[11:0]) * 15'(reciprocal_7[13:11]);
      digit_high_low_8        <= 16'($signed(covariance_7[23:12])) * $signed({12'd0, reciprocal_7[3:0]});
      digit_high_low_upper_8  <= 15'($signed(covariance_7[23:12])) * $signed({12'd0, reciprocal_7[6:4]});
      digit_high_high_8       <= 16'($signed(covariance_7[23:12])) * $signed({12'd0, reciprocal_7[10:7]});
      digit_high_high_upper_8 <= 15'($signed(covariance_7[23:12])) * $signed({12'd0, reciprocal_7[13:11]});
      exponent_8              <= exponent_7;
      zero_8                  <= zero_7;
      mean_i_8                <= mean_i_7;
      mean_p_8                <= mean_p_7;
    end
  end

  logic [18:0]        part_low_low_9;
  logic [18:0]        part_low_high_9;
  logic signed [19:0] part_high_low_9;
  logic signed [19:0] part_high_high_9;
  logic [4:0]         exponent_9;
  logic               zero_9;
  logic [7:0]         mean_i_9;
  logic [7:0]         mean_p_9;

  always_ff @(posedge clk) begin
    if (step_valid[8]) begin
      part_low_low_9   <= 19'(digit_low_low_8) + (19'(digit_low_low_upper_8) << 4);
      part_low_high_9  <= 19'(digit_low_high_8) + (19'(digit_low_high_upper_8) << 4);
      part_high_low_9  <= 20'(digit_high_low_8) + (20'(digit_high_low_upper_8) <<< 4);
      part_high_high_9 <= 20'(digit_high_high_8) + (20'(digit_high_high_upper_8) <<< 4);
      exponent_9       <= exponent_8;
      zero_9           <= zero_8;
      mean_i_9         <= mean_i_8;
      mean_p_9         <= mean_p_8;
    end
  end

  logic [25:0]        part_low_10;
  logic signed [26:0] part_high_10;
  logic [4:0]         exponent_10;
  logic               zero_10;
  logic [7:0]         mean_i_10;
  logic [7:0]         mean_p_10;

  always_ff @(posedge clk) begin
    if (step_valid[9]) begin
      part_low_10  <= 26'(part_low_low_9) + (26'(part_low_high_9) << 7);
      part_high_10 <= 27'(part_high_low_9) + (27'(part_high_high_9) <<< 7);
      exponent_10  <= exponent_9;
      zero_10      <= zero_9;
      mean_i_10    <= mean_i_9;
      mean_p_10    <= mean_p_9;
    end
  end

  logic signed [39:0] product_11;
  logic [4:0]         exponent_11;
  logic               zero_11;
  logic [7:0]         mean_i_11;
  logic [7:0]         mean_p_11;

  always_ff @(posedge clk) begin
    if (step_valid[10]) begin
      product_11  <= (40'(part_high_10) <<< 12) + $signed(40'(part_low_10));
      exponent_11 <= exponent_10;
      zero_11     <= zero_10;
      mean_i_11   <= mean_i_10;
      mean_p_11   <= mean_p_10;
    end
  end

  // Shift by e + 5 and saturate to Q2.8
  logic signed [39:0] scaled;
  logic signed [9:0]  coefficient;

  always_comb begin
    scaled = product_11 >>> (exponent_11 + 5'd5);
    if (zero_11) begin
      coefficient = '0;
    end else if (scaled > 40'sd511) begin
      coefficient = 10'sd511;
    end else if (scaled < -40'sd512) begin
      coefficient = -10'sd512;
    end else begin
      coefficient = scaled[9:0];
    end
  end

  logic signed [9:0]  a_12;
  logic [7:0]         mean_i_12;
  logic [7:0]         mean_p_12;

  always_ff @(posedge clk) begin
    if (step_valid[11]) begin
      a_12      <= coefficient;
      mean_i_12 <= mean_i_11;
      mean_p_12 <= mean_p_11;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient b
  // --------------------------------------------------------------------------

  logic signed [9:0]  a_13;
  logic signed [18:0] a_mean_13;
  logic [7:0]         mean_p_13;

  always_ff @(posedge clk) begin
    if (step_valid[12]) begin
      a_13      <= a_12;
      a_mean_13 <= 19'(a_12) * $signed({11'd0, mean_i_12});
      mean_p_13 <= mean_p_12;
    end
  end

  logic signed [18:0] a_mean_shifted;

  assign a_mean_shifted = a_mean_13 >>> 8;

  always_ff @(posedge clk) begin
    if (reset) begin
      ab_valid <= 1'b0;
    end else begin
      ab_valid <= step_valid[13] && !step_first[13] && !step_final[13];
    end
  end

  // Data outputs load only on events, so readers must take them with their valid
  always_ff @(posedge clk) begin
    if (step_valid[13]) begin
      ab_col <= 9'(step_col[13] - 10'd1);
      ab_a   <= a_13;
      ab_b   <= 11'(signed'({3'd0, mean_p_13}) - 11'(a_mean_shifted));
    end
  end

  // --------------------------------------------------------------------------
  // Stored rows n - 3 and n - 2
  // --------------------------------------------------------------------------

  // Word j (columns 2j and 2j + 1) is requested eight cycles after event
  // 2j + 1 and used fourteen cycles after events 2j + 1 and 2j + 2. The
  // request may wait up to three cycles behind blend reads, and the next
  // request cannot overwrite the word before its last use.
  logic        word_pending;
  logic [41:0] stored_ab3;
  logic [41:0] stored_ab2;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_rd_req   <= 1'b0;
      word_pending <= 1'b0;
    end else begin
      job_rd_req <= step_valid[7] && step_col[7][0] && !step_final[7];
      if (job_rd_req) begin
        word_pending <= 1'b1;
      end else if (job_rd_valid) begin
        word_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid[7] && step_col[7][0] && !step_final[7]) begin
      job_rd_addr <= step_col[7][8:1];
    end
    if (job_rd_valid) begin
      stored_ab3 <= job_rd_ab3;
      stored_ab2 <= job_rd_ab2;
    end
  end

  // --------------------------------------------------------------------------
  // Second stage: box means of a and b
  // --------------------------------------------------------------------------

  logic               stored_half;
  logic [20:0]        older_ab;
  logic [20:0]        middle_ab;
  logic [20:0]        newer_ab;
  logic signed [11:0] column_a;
  logic signed [12:0] column_b;

  // Rows outside 0 .. Q - 1 take the nearest stored row
  always_comb begin
    stored_half = step_col[14][0] ^ 1'b1;
    middle_ab   = stored_half ? stored_ab2[41:21] : stored_ab2[20:0];
    older_ab    = stored_half ? stored_ab3[41:21] : stored_ab3[20:0];
    newer_ab    = {ab_b, ab_a};
    if (ctx_row == 11'd2) begin
      older_ab = middle_ab;
    end
    if (ctx_row > 11'(ctx_qrows)) begin
      newer_ab = middle_ab;
    end
    column_a = 12'(signed'(older_ab[9:0])) + 12'(signed'(middle_ab[9:0])) + 12'(signed'(newer_ab[9:0]));
    column_b = 13'(signed'(older_ab[20:10])) + 13'(signed'(middle_ab[20:10]))
               + 13'(signed'(newer_ab[20:10]));
  end

  logic [2:0][11:0] window_a;
  logic [2:0][12:0] window_b;
  logic [20:0]      window_keep [3];

  // Event 1 fills the window (left edge), the final event repeats column K - 1
  always_ff @(posedge clk) begin
    if (step_valid[14] && !step_first[14]) begin
      for (int c = 0; c < 2; c++) begin
        window_a[c]    <= (step_col[14] == 10'd1) ? column_a  : window_a[c + 1];
        window_b[c]    <= (step_col[14] == 10'd1) ? column_b  : window_b[c + 1];
        window_keep[c] <= (step_col[14] == 10'd1) ? middle_ab : window_keep[c + 1];
      end
      if (!step_final[14]) begin
        window_a[2]    <= column_a;
        window_b[2]    <= column_b;
        window_keep[2] <= middle_ab;
      end
    end
  end

  logic signed [13:0] sum_a_16;
  logic signed [14:0] sum_b_16;
  logic [20:0]        keep_16;

  always_ff @(posedge clk) begin
    if (step_valid[15]) begin
      sum_a_16 <= 14'(signed'(window_a[0])) + 14'(signed'(window_a[1])) + 14'(signed'(window_a[2]));
      sum_b_16 <= 15'(signed'(window_b[0])) + 15'(signed'(window_b[1])) + 15'(signed'(window_b[2]));
      keep_16  <= window_keep[1];
    end
  end

  logic signed [27:0] mean_a_upper_17;
  logic signed [27:0] mean_a_lower_17;
  logic signed [28:0] mean_b_upper_17;
  logic signed [28:0] mean_b_lower_17;
  logic [20:0]        keep_17;

  always_ff @(posedge clk) begin
    if (step_valid[16]) begin
      mean_a_upper_17 <= (28'(sum_a_16) <<< 13) - (28'(sum_a_16) <<< 10) + (28'(sum_a_16) <<< 7);
      mean_a_lower_17 <= 28'sd32768 + (28'(sum_a_16) <<< 1) - (28'(sum_a_16) <<< 4);
      mean_b_upper_17 <= (29'(sum_b_16) <<< 13) - (29'(sum_b_16) <<< 10) + (29'(sum_b_16) <<< 7);
      mean_b_lower_17 <= 29'sd32768 + (29'(sum_b_16) <<< 1) - (29'(sum_b_16) <<< 4);
      keep_17         <= keep_16;
    end
  end

  logic signed [27:0] mean_a_sum;
  logic signed [28:0] mean_b_sum;

  assign mean_a_sum = mean_a_upper_17 + mean_a_lower_17;
  assign mean_b_sum = mean_b_upper_17 + mean_b_lower_17;

  always_ff @(posedge clk) begin
    if (reset) begin
      mean_valid <= 1'b0;
    end else begin
      mean_valid <= step_valid[17] && step_col[17] >= 10'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid[17]) begin
      mean_col  <= 9'(step_col[17] - 10'd2);
      mean_a    <= mean_a_sum[25:16];
      mean_b    <= mean_b_sum[26:16];
      mean_keep <= keep_17;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(step_valid[14] && step_col[14][0] && !step_final[14] && word_pending))
        else $error("prs_mask_refiner: stored a, b arrived late");
    end
  end

endmodule
