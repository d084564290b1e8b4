// ============================================================================
// prs_blend.sv : upsampling, band split, variance test and gain
// ============================================================================

module prs_blend (
  input  logic          clk,
  input  logic          reset,

  // output stream
  input  logic          out_valid,
  input  logic [11:0]   out_row,
  input  logic [10:0]   out_col,
  input  logic          out_first,
  input  logic          out_last_col,
  input  logic [10:0]   out_width,
  input  logic [11:0]   out_height,
  input  logic          out_par_base,
  input  logic          out_enable,
  input  logic [8:0]    out_strength,
  input  logic [15:0]   out_var_thresh,
  input  logic [2:0]    out_gain_shift,

  // window from the line store
  input  logic [249:0]  win_luma,

  // coefficient read port
  output logic          coef_rd_en,
  output logic [7:0]    coef_rd_addr,
  input  logic [103:0]  coef_rd_data0,
  input  logic [103:0]  coef_rd_data1,

  // output pixels
  output logic          pix_valid,
  output logic [9:0]    pix_data,
  output logic          pix_first,
  output logic          pix_last
);

  // ==========================================================================
  // Slot flags
  // ==========================================================================

  logic        slot_start;
  logic [20:1] slot_valid;
  logic [20:1] slot_first;
  logic [20:1] slot_last;
  logic [11:1] slot_first_col;

  assign slot_start = (out_col == 11'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid     <= 20'd0;
      slot_first     <= 20'd0;
      slot_last      <= 20'd0;
      slot_first_col <= 11'd0;
    end else begin
      slot_valid     <= {slot_valid[19:1], out_valid};
      slot_first     <= {slot_first[19:1], out_valid && out_first};
      slot_last      <= {slot_last[19:1], out_valid && out_last_col};
      slot_first_col <= {slot_first_col[10:1], out_valid && slot_start};
    end
  end

  // ==========================================================================
  // Quarter columns and pair reads
  // ==========================================================================

  // Phase i = (c - 2) mod 4. When it wraps to 0 the right quarter column
  // k1 = floor((c - 2) / 4) + 1 advances. Pair 0 is read at the first slot of
  // a row and pair 1 in the next cycle. After that, the slot that first needs
  // pair j reads pair j + 1.
  logic [1:0]  column_phase_last;
  logic [8:0]  right_last;
  logic [1:0]  column_phase;
  logic        advance;
  logic [8:0]  right;
  logic        right_inside;
  logic        pair_ahead;
  logic        second_pair;

  assign column_phase = slot_start ? 2'd2 : column_phase_last + 2'd1;
  assign advance      = !slot_start && (column_phase == 2'd0);
  assign right        = slot_start ? 9'd0 : advance ? right_last + 9'd1 : right_last;
  assign right_inside = (right < out_width[10:2]);
  assign pair_ahead   = advance && !right[0] && ({1'b0, right} + 10'd2 < {1'b0, out_width[10:2]});

  always_ff @(posedge clk) begin
    if (reset) begin
      column_phase_last <= 2'd0;
      right_last        <= 9'd0;
      second_pair       <= 1'b0;
      coef_rd_en        <= 1'b0;
    end else begin
      if (out_valid) begin
        column_phase_last <= column_phase;
        right_last        <= right;
      end
      second_pair <= out_valid && slot_start;
      coef_rd_en  <= (out_valid && (slot_start || pair_ahead)) || second_pair;
    end
  end

  always_ff @(posedge clk) begin
    if ((out_valid && (slot_start || pair_ahead)) || second_pair) begin
      coef_rd_addr <= second_pair ? 8'd1 : slot_start ? 8'd0 : right[8:1] + 8'd1;
    end
  end

  // ==========================================================================
  // Quarter rows
  // ==========================================================================

  // n0 = floor((r - 2) / 4) and n1 = n0 + 1, both clamped to 0..Q-1. Only
  // their parities are needed, to pick the coefficient SRAM of each.
  logic [2:0]  row_offset;
  logic        row_top;
  logic        row_bottom;
  logic        top_sram;
  logic        bottom_sram;

  assign row_offset  = out_row[2:0] - 3'd2;
  assign row_top     = (out_row < 12'd2);
  assign row_bottom  = ({1'b0, out_row} + 13'd2 >= {1'b0, out_height});
  assign top_sram    = out_par_base ^ (!row_top && row_offset[2]);
  assign bottom_sram = out_par_base ^ (row_top ? 1'b0 : row_bottom ? row_offset[2] : !row_offset[2]);

  // ==========================================================================
  // Slot fields up to stage 4
  // ==========================================================================

  logic [1:0]  row_phase_s1;
  logic [1:0]  row_phase_s2;
  logic [1:0]  row_phase_s3;
  logic [1:0]  row_phase_s4;
  logic        top_sram_s1;
  logic        top_sram_s2;
  logic        top_sram_s3;
  logic        top_sram_s4;
  logic        bottom_sram_s1;
  logic        bottom_sram_s2;
  logic        bottom_sram_s3;
  logic        bottom_sram_s4;
  logic [1:0]  column_s1;
  logic [1:0]  column_s2;
  logic [1:0]  column_s3;
  logic [1:0]  column_s4;
  logic        advance_s1;
  logic        advance_s2;
  logic        advance_s3;
  logic        advance_s4;
  logic        inside_s1;
  logic        inside_s2;
  logic        inside_s3;
  logic        inside_s4;
  logic [1:0]  column_phase_s1;
  logic [1:0]  column_phase_s2;
  logic [1:0]  column_phase_s3;
  logic [1:0]  column_phase_s4;
  logic [1:0]  column_phase_s5;

  always_ff @(posedge clk) begin
    if (out_valid) begin
      row_phase_s1    <= row_offset[1:0];
      top_sram_s1     <= top_sram;
      bottom_sram_s1  <= bottom_sram;
      column_s1       <= right[1:0];
      advance_s1      <= advance;
      inside_s1       <= right_inside;
      column_phase_s1 <= column_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[1]) begin
      row_phase_s2    <= row_phase_s1;
      top_sram_s2     <= top_sram_s1;
      bottom_sram_s2  <= bottom_sram_s1;
      column_s2       <= column_s1;
      advance_s2      <= advance_s1;
      inside_s2       <= inside_s1;
      column_phase_s2 <= column_phase_s1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[2]) begin
      row_phase_s3    <= row_phase_s2;
      top_sram_s3     <= top_sram_s2;
      bottom_sram_s3  <= bottom_sram_s2;
      column_s3       <= column_s2;
      advance_s3      <= advance_s2;
      inside_s3       <= inside_s2;
      column_phase_s3 <= column_phase_s2;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[3]) begin
      row_phase_s4    <= row_phase_s3;
      top_sram_s4     <= top_sram_s3;
      bottom_sram_s4  <= bottom_sram_s3;
      column_s4       <= column_s3;
      advance_s4      <= advance_s3;
      inside_s4       <= inside_s3;
      column_phase_s4 <= column_phase_s3;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[4]) begin
      column_phase_s5 <= column_phase_s4;
    end
  end

  // ==========================================================================
  // Coefficient banks
  // ==========================================================================

  // Two pairs, by pair parity. Each holds the results of both SRAMs.
  logic [2:1]  coef_wait;
  logic [2:1]  coef_parity;
  logic [61:0] coef_bank [2][2];

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_wait <= 2'd0;
    end else begin
      coef_wait <= {coef_wait[1], coef_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    coef_parity <= {coef_parity[1], coef_rd_addr[0]};
  end

  always_ff @(posedge clk) begin
    if (coef_wait[2]) begin
      coef_bank[coef_parity[2]][0] <= coef_rd_data0[61:0];
      coef_bank[coef_parity[2]][1] <= coef_rd_data1[61:0];
    end
  end

  // ==========================================================================
  // Stage 4: vertical interpolation of one quarter column
  // ==========================================================================

  logic [61:0]        top_pair;
  logic [61:0]        bottom_pair;
  logic [30:0]        top_result;
  logic [30:0]        bottom_result;
  logic signed [3:0]  weight_top;
  logic signed [3:0]  weight_bottom;
  logic [9:0]         top_base;
  logic [9:0]         bottom_base;
  logic signed [9:0]  top_a;
  logic signed [9:0]  bottom_a;
  logic signed [10:0] top_b;
  logic signed [10:0] bottom_b;
  logic [12:0]        column_base;
  logic signed [13:0] column_a;
  logic signed [14:0] column_b;

  // At the first slot the column is 0, otherwise the new right column.
  assign top_pair      = coef_bank[column_s4[1] && !slot_first_col[4]][top_sram_s4];
  assign bottom_pair   = coef_bank[column_s4[1] && !slot_first_col[4]][bottom_sram_s4];
  assign top_result    = (column_s4[0] && !slot_first_col[4]) ? top_pair[61:31] : top_pair[30:0];
  assign bottom_result = (column_s4[0] && !slot_first_col[4]) ? bottom_pair[61:31] : bottom_pair[30:0];

  assign weight_top    = 4'sd7 - signed'({1'b0, row_phase_s4, 1'b0});
  assign weight_bottom = 4'sd1 + signed'({1'b0, row_phase_s4, 1'b0});

  assign top_a       = top_result[9:0];
  assign top_b       = top_result[20:10];
  assign top_base    = top_result[30:21];
  assign bottom_a    = bottom_result[9:0];
  assign bottom_b    = bottom_result[20:10];
  assign bottom_base = bottom_result[30:21];

  assign column_base = {10'd0, weight_top[2:0]} * {3'd0, top_base} + {10'd0, weight_bottom[2:0]} * {3'd0, bottom_base};
  assign column_a    = weight_top * top_a + weight_bottom * bottom_a;
  assign column_b    = weight_top * top_b + weight_bottom * bottom_b;

  logic [12:0]        left_base;
  logic signed [13:0] left_a;
  logic signed [14:0] left_b;
  logic [12:0]        right_base;
  logic signed [13:0] right_a;
  logic signed [14:0] right_b;

  always_ff @(posedge clk) begin
    if (slot_valid[4]) begin
      if (slot_first_col[4]) begin
        left_base  <= column_base;
        left_a     <= column_a;
        left_b     <= column_b;
        right_base <= column_base;
        right_a    <= column_a;
        right_b    <= column_b;
      end else if (advance_s4) begin
        left_base <= right_base;
        left_a    <= right_a;
        left_b    <= right_b;
        if (inside_s4) begin
          right_base <= column_base;
          right_a    <= column_a;
          right_b    <= column_b;
        end
      end
    end
  end

  // ==========================================================================
  // Stage 5: horizontal interpolation
  // ==========================================================================

  logic signed [3:0]  weight_left;
  logic signed [3:0]  weight_right;
  logic [15:0]        sum_base;
  logic signed [17:0] sum_a;
  logic signed [17:0] sum_b;
  logic [15:0]        round_base;
  logic signed [17:0] round_a;
  logic signed [17:0] round_b;

  assign weight_left  = 4'sd7 - signed'({1'b0, column_phase_s5, 1'b0});
  assign weight_right = 4'sd1 + signed'({1'b0, column_phase_s5, 1'b0});
  assign sum_base     = {13'd0, weight_left[2:0]} * {3'd0, left_base} + {13'd0, weight_right[2:0]} * {3'd0, right_base};
  assign sum_a        = weight_left * left_a + weight_right * right_a;
  assign sum_b        = weight_left * left_b + weight_right * right_b;
  assign round_base   = sum_base + 16'd32;
  assign round_a      = sum_a + 18'sd32;
  assign round_b      = sum_b + 18'sd32;

  logic [9:0]         base_up;
  logic signed [9:0]  a_up;
  logic signed [10:0] b_up;

  always_ff @(posedge clk) begin
    if (slot_valid[5]) begin
      base_up <= round_base[15:6];
      a_up    <= round_a[15:6];
      b_up    <= round_b[16:6];
    end
  end

  // ==========================================================================
  // Stage 5: window terms
  // ==========================================================================

  logic [9:0]  pixel [5][5];
  logic [7:0]  guide [5][5];
  logic [10:0] column_guide [5];
  logic [13:0] low_sum;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int j = 0; j < 5; j++) begin
        pixel[k][j] = win_luma[10 * (5 * k + j) +: 10];
        guide[k][j] = pixel[k][j][9:2];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      column_guide[j] = 11'd0;
      for (int k = 0; k < 5; k++) begin
        column_guide[j] = column_guide[j] + {3'd0, guide[k][j]};
      end
    end
  end

  // [1 2 1; 2 4 2; 1 2 1] over the centre 3x3
  always_comb begin
    low_sum = 14'd0;
    for (int k = 1; k < 4; k++) begin
      for (int j = 1; j < 4; j++) begin
        low_sum = low_sum + ({4'd0, pixel[k][j]} << ((k == 2 ? 1 : 0) + (j == 2 ? 1 : 0)));
      end
    end
  end

  // Columns 2 and 3 of the window are summed only at the first slot of a
  // row, when they are new. Column 4 is new at every slot.
  logic [15:0] square [5][2:4];
  logic [10:0] column_sum [2:4];
  logic [13:0] low_sum_s6;
  logic [9:0]  luma_s6;

  always_ff @(posedge clk) begin
    if (slot_valid[5]) begin
      for (int k = 0; k < 5; k++) begin
        square[k][4] <= guide[k][4] * guide[k][4];
      end
      column_sum[4] <= column_guide[4];
      low_sum_s6    <= low_sum;
      luma_s6       <= pixel[2][2];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[5] && slot_first_col[5]) begin
      for (int k = 0; k < 5; k++) begin
        square[k][2] <= guide[k][2] * guide[k][2];
        square[k][3] <= guide[k][3] * guide[k][3];
      end
      column_sum[2] <= column_guide[2];
      column_sum[3] <= column_guide[3];
    end
  end

  // ==========================================================================
  // Stage 6: column sums, mask product, mid band
  // ==========================================================================

  logic [18:0] column_square [2:4];
  logic [10:0] sum1_column [5];
  logic [18:0] sum2_column [5];

  always_comb begin
    for (int j = 2; j < 5; j++) begin
      column_square[j] = 19'd0;
      for (int k = 0; k < 5; k++) begin
        column_square[j] = column_square[j] + {3'd0, square[k][j]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[6]) begin
      if (slot_first_col[6]) begin
        sum1_column[0] <= column_sum[2];
        sum1_column[1] <= column_sum[2];
        sum1_column[2] <= column_sum[2];
        sum1_column[3] <= column_sum[3];
        sum2_column[0] <= column_square[2];
        sum2_column[1] <= column_square[2];
        sum2_column[2] <= column_square[2];
        sum2_column[3] <= column_square[3];
      end else begin
        sum1_column[0] <= sum1_column[1];
        sum1_column[1] <= sum1_column[2];
        sum1_column[2] <= sum1_column[3];
        sum1_column[3] <= sum1_column[4];
        sum2_column[0] <= sum2_column[1];
        sum2_column[1] <= sum2_column[2];
        sum2_column[2] <= sum2_column[3];
        sum2_column[3] <= sum2_column[4];
      end
      sum1_column[4] <= column_sum[4];
      sum2_column[4] <= column_square[4];
    end
  end

  logic signed [8:0]  guide_centre;
  logic signed [17:0] mask_product;
  logic [9:0]         low;
  logic signed [10:0] band;
  logic signed [10:0] b_up_s7;
  logic [9:0]         luma_s7;

  assign guide_centre = {1'b0, luma_s6[9:2]};
  assign low          = 10'((low_sum_s6 + 14'd8) >> 4);

  always_ff @(posedge clk) begin
    if (slot_valid[6]) begin
      mask_product <= a_up * guide_centre;
      band         <= signed'({1'b0, low}) - signed'({1'b0, base_up});
      b_up_s7      <= b_up;
      luma_s7      <= luma_s6;
    end
  end

  // ==========================================================================
  // Stage 7: window sums and refined mask
  // ==========================================================================

  logic [12:0]        sum1;
  logic [20:0]        sum2;
  logic [12:0]        sum1_s8;
  logic [20:0]        sum2_s8;
  logic signed [17:0] mask_round;
  logic signed [11:0] mask_sum;
  logic [7:0]         mask_s8;
  logic signed [10:0] band_s8;
  logic [9:0]         luma_s8;

  always_comb begin
    sum1 = 13'd0;
    sum2 = 21'd0;
    for (int j = 0; j < 5; j++) begin
      sum1 = sum1 + {2'd0, sum1_column[j]};
      sum2 = sum2 + {2'd0, sum2_column[j]};
    end
  end

  assign mask_round = mask_product + 18'sd128;
  assign mask_sum   = 12'(mask_round >>> 8) + 12'(b_up_s7);

  always_ff @(posedge clk) begin
    if (slot_valid[7]) begin
      sum1_s8 <= sum1;
      sum2_s8 <= sum2;
      mask_s8 <= (mask_sum < 0) ? 8'd0 : (mask_sum > 12'sd255) ? 8'd255 : mask_sum[7:0];
      band_s8 <= band;
      luma_s8 <= luma_s7;
    end
  end

  // ==========================================================================
  // Stage 8 and 9: variance and scaled mask
  // ==========================================================================

  logic [8:0]         strength;
  logic [25:0]        square_sum1;
  logic [25:0]        scaled_sum2;
  logic [8:0]         scaled_mask_s9;
  logic [16:0]        mask_strength;
  logic signed [10:0] band_s9;
  logic [9:0]         luma_s9;

  always_ff @(posedge clk) begin
    if (slot_first[7]) begin
      strength <= out_strength;
    end
  end

  assign mask_strength = strength * mask_s8;

  always_ff @(posedge clk) begin
    if (slot_valid[8]) begin
      square_sum1    <= sum1_s8 * sum1_s8;
      scaled_sum2    <= {sum2_s8, 4'd0} + {1'b0, sum2_s8, 3'd0} + {5'd0, sum2_s8};
      scaled_mask_s9 <= mask_strength[16:8];
      band_s9        <= band_s8;
      luma_s9        <= luma_s8;
    end
  end

  logic [25:0]        spread;
  logic [8:0]         scaled_mask_s10;
  logic signed [10:0] band_s10;
  logic [9:0]         luma_s10;

  always_ff @(posedge clk) begin
    if (slot_valid[9]) begin
      spread          <= scaled_sum2 - square_sum1;
      scaled_mask_s10 <= scaled_mask_s9;
      band_s10        <= band_s9;
      luma_s10        <= luma_s9;
    end
  end

  // ==========================================================================
  // Stage 10: detail test
  // ==========================================================================

  logic [15:0]        var_thresh;
  logic [8:0]         target;
  logic signed [10:0] band_s11;
  logic [9:0]         luma_s11;

  always_ff @(posedge clk) begin
    if (slot_first[9]) begin
      var_thresh <= out_var_thresh;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[10]) begin
      target   <= (spread[25:8] > {2'd0, var_thresh}) ? 9'd0 : scaled_mask_s10;
      band_s11 <= band_s10;
      luma_s11 <= luma_s10;
    end
  end

  // ==========================================================================
  // Stage 11: gain recursion
  // ==========================================================================

  // Subtract, shift, add and clamp close in one cycle on the gain register.
  logic [2:0]         gain_shift;
  logic [8:0]         gain;
  logic signed [9:0]  gain_error;
  logic signed [9:0]  gain_step;
  logic signed [10:0] gain_next;
  logic signed [10:0] band_s12;
  logic [9:0]         luma_s12;

  always_ff @(posedge clk) begin
    if (slot_first[10]) begin
      gain_shift <= out_gain_shift;
    end
  end

  assign gain_error = signed'({1'b0, target}) - signed'({1'b0, gain});
  assign gain_step  = gain_error >>> gain_shift;
  assign gain_next  = signed'({2'b0, gain}) + 11'(gain_step);

  always_ff @(posedge clk) begin
    if (slot_valid[11]) begin
      if (slot_first_col[11]) begin
        gain <= target;
      end else begin
        gain <= (gain_next < 0) ? 9'd0 : (gain_next > 11'sd511) ? 9'd511 : gain_next[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[11]) begin
      band_s12 <= band_s11;
      luma_s12 <= luma_s11;
    end
  end

  // ==========================================================================
  // Stage 12 and 13: output
  // ==========================================================================

  logic signed [19:0] gain_product;
  logic [9:0]         luma_s13;
  logic               enable;
  logic signed [12:0] smoothed;
  logic [9:0]         result_s14;

  always_ff @(posedge clk) begin
    if (slot_valid[12]) begin
      gain_product <= signed'({1'b0, gain}) * band_s12;
      luma_s13     <= luma_s12;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_first[12]) begin
      enable <= out_enable;
    end
  end

  assign smoothed = signed'({3'd0, luma_s13}) - 13'(gain_product >>> 8);

  always_ff @(posedge clk) begin
    if (slot_valid[13]) begin
      if (!enable) begin
        result_s14 <= luma_s13;
      end else if (smoothed < 0) begin
        result_s14 <= 10'd0;
      end else if (smoothed > 13'sd1023) begin
        result_s14 <= 10'd1023;
      end else begin
        result_s14 <= smoothed[9:0];
      end
    end
  end

  // ==========================================================================
  // Delay to the output slot
  // ==========================================================================

  logic [9:0] result_delay [15:20];

  always_ff @(posedge clk) begin
    if (slot_valid[14]) begin
      result_delay[15] <= result_s14;
    end
    for (int s = 16; s <= 20; s++) begin
      if (slot_valid[s - 1]) begin
        result_delay[s] <= result_delay[s - 1];
      end
    end
  end

  assign pix_valid = slot_valid[20];
  assign pix_first = slot_first[20];
  assign pix_last  = slot_last[20];
  assign pix_data  = result_delay[20];

endmodule
