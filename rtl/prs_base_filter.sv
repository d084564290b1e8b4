// ============================================================================
// prs_base_filter.sv : 5x5 range-weighted quarter luma low-pass
// ============================================================================

module prs_base_filter #(
  parameter int BASE_TAPS = 25
) (
  input  logic         clk,
  input  logic         reset,

  // column events, rows n - 4 .. n
  input  logic         ev_valid,
  input  logic [9:0]   ev_col,
  input  logic         ev_first,
  input  logic [49:0]  ev_luma,

  // job context and tables
  input  logic         ctx_bank,
  input  logic [2:0]   ctx_range_shift,
  input  logic [863:0] ring_table0,
  input  logic [863:0] ring_table1,

  // base of row n - 2
  output logic         base_valid,
  output logic [8:0]   base_col,
  output logic [9:0]   base_value
);

  localparam int PASSES = (25 + BASE_TAPS - 1) / BASE_TAPS;

  function automatic int node_count(input int level);
    int count;
    count = BASE_TAPS;
    for (int i = 0; i < level; i++) begin
      count = (count + 2) / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int levels;
    count = BASE_TAPS;
    levels = 0;
    while (count > 1) begin
      count = (count + 2) / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // Ring of window tap t, row t / 5 and column t % 5
  function automatic int ring_of(input int tap);
    int distance;
    distance = (tap / 5 - 2) * (tap / 5 - 2) + (tap % 5 - 2) * (tap % 5 - 2);
    case (distance)
      0:       return 0;
      1:       return 1;
      2:       return 2;
      4:       return 3;
      5:       return 4;
      default: return 5;
    endcase
  endfunction

  // Ring of each tap slot, 3 bits per slot. The lookup reads this constant
  // rather than calling ring_of() in its loop, which Yosys elaborates as
  // logic with a 32-bit shifter on every table slice.
  function automatic logic [3*PASSES*BASE_TAPS-1:0] tap_ring_table();
    logic [3*PASSES*BASE_TAPS-1:0] entries;
    for (int tap = 0; tap < PASSES * BASE_TAPS; tap++) begin
      entries[3 * tap +: 3] = 3'(ring_of(tap));
    end
    return entries;
  endfunction

  localparam logic [3*PASSES*BASE_TAPS-1:0] TAP_RING = tap_ring_table();

  // Normalizer table, RB[f] = round(2^23 / (128 + f))
  function automatic logic [128*17-1:0] reciprocal_table();
    logic [128*17-1:0] entries;
    for (int f = 0; f < 128; f++) begin
      entries[17 * f +: 17] = 17'((2 ** 24 + 128 + f) / (2 * (128 + f)));
    end
    return entries;
  endfunction

  localparam logic [128*17-1:0] RECIPROCAL = reciprocal_table();

  // --------------------------------------------------------------------------
  // Window and passes
  // --------------------------------------------------------------------------

  // Tap t = 5 x row + column holds row n - 4 + row of column e - 4 + column.
  // The first event of a job fills every column (left edge).
  logic [249:0] window;
  logic [9:0]   window_col;
  logic         pass_active;
  logic [1:0]   pass_index;

  always_ff @(posedge clk) begin
    if (ev_valid) begin
      window_col <= ev_col;
      for (int row = 0; row < 5; row++) begin
        for (int col = 0; col < 4; col++) begin
          window[10 * (5 * row + col) +: 10] <= ev_first ? ev_luma[10 * row +: 10]
                                                         : window[10 * (5 * row + col + 1) +: 10];
        end
        window[10 * (5 * row + 4) +: 10] <= ev_luma[10 * row +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_active <= 1'b0;
      pass_index  <= 2'd0;
    end else if (ev_valid) begin
      pass_active <= 1'b1;
      pass_index  <= 2'd0;
    end else if (pass_active) begin
      if (pass_index == 2'(PASSES - 1)) begin
        pass_active <= 1'b0;
      end else begin
        pass_index <= pass_index + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Range index per tap
  // --------------------------------------------------------------------------

  logic [9:0]  centre;
  logic [9:0]  tap_value [BASE_TAPS];
  logic [10:0] tap_difference [BASE_TAPS];
  logic [9:0]  tap_magnitude [BASE_TAPS];
  logic [9:0]  tap_shifted [BASE_TAPS];
  logic [3:0]  tap_index [BASE_TAPS];

  always_comb begin
    centre = window[10 * 12 +: 10];
    for (int i = 0; i < BASE_TAPS; i++) begin
      tap_value[i] = '0;
      for (int p = 0; p < PASSES; p++) begin
        if (pass_index == 2'(p) && p * BASE_TAPS + i < 25) begin
          tap_value[i] = window[10 * (p * BASE_TAPS + i) +: 10];
        end
      end
      // Both differences in parallel, so the absolute value costs one carry chain
      tap_difference[i] = 11'(tap_value[i]) - 11'(centre);
      tap_magnitude[i]  = tap_difference[i][10] ? 10'(centre - tap_value[i]) : tap_difference[i][9:0];
      tap_shifted[i]    = tap_magnitude[i] >> ctx_range_shift;
      tap_index[i]      = (tap_shifted[i] > 10'd15) ? 4'd15 : tap_shifted[i][3:0];
    end
  end

  logic        index_valid;
  logic        index_first;
  logic        index_last;
  logic [1:0]  index_pass;
  logic [9:0]  index_centre;
  logic [9:0]  index_col;
  logic [BASE_TAPS-1:0][9:0] index_value;
  logic [BASE_TAPS-1:0][3:0] index_tap;

  always_ff @(posedge clk) begin
    if (reset) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= pass_active;
    end
  end

  always_ff @(posedge clk) begin
    index_first <= pass_index == 2'd0;
    index_last  <= pass_index == 2'(PASSES - 1);
    index_pass  <= pass_index;
  end

  always_ff @(posedge clk) begin
    if (pass_active) begin
      index_centre <= centre;
      index_col    <= window_col;
      for (int i = 0; i < BASE_TAPS; i++) begin
        index_value[i] <= tap_value[i];
        index_tap[i]   <= tap_index[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring weights
  // --------------------------------------------------------------------------

  // The lookup takes two stages: each tap first reads the entry of every
  // ring it can meet in a pass, and the pass then picks one of them.
  logic [8:0] candidate_weight [BASE_TAPS][PASSES];

  always_comb begin
    for (int i = 0; i < BASE_TAPS; i++) begin
      for (int p = 0; p < PASSES; p++) begin
        candidate_weight[i][p] = '0;
        if (p * BASE_TAPS + i < 25) begin
          for (int entry = 0; entry < 16; entry++) begin
            if (index_tap[i] == 4'(entry)) begin
              candidate_weight[i][p] = ctx_bank ? ring_table1[9 * (16 * TAP_RING[3 * (p * BASE_TAPS + i) +: 3] + entry) +: 9]
                                                : ring_table0[9 * (16 * TAP_RING[3 * (p * BASE_TAPS + i) +: 3] + entry) +: 9];
            end
          end
        end
      end
    end
  end

  logic        lookup_valid;
  logic        lookup_first;
  logic        lookup_last;
  logic [1:0]  lookup_pass;
  logic [9:0]  lookup_centre;
  logic [9:0]  lookup_col;
  logic [BASE_TAPS-1:0][9:0] lookup_value;
  logic [BASE_TAPS-1:0][PASSES-1:0][8:0] lookup_weight;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_first <= index_first;
    lookup_last  <= index_last;
    lookup_pass  <= index_pass;
  end

  always_ff @(posedge clk) begin
    if (index_valid) begin
      lookup_centre <= index_centre;
      lookup_col    <= index_col;
      for (int i = 0; i < BASE_TAPS; i++) begin
        lookup_value[i] <= index_value[i];
        for (int p = 0; p < PASSES; p++) begin
          lookup_weight[i][p] <= candidate_weight[i][p];
        end
      end
    end
  end

  logic [8:0] tap_weight [BASE_TAPS];

  always_comb begin
    for (int i = 0; i < BASE_TAPS; i++) begin
      tap_weight[i] = '0;
      for (int p = 0; p < PASSES; p++) begin
        if (lookup_pass == 2'(p)) begin
          tap_weight[i] = lookup_weight[i][p];
        end
      end
    end
  end

  logic        weight_valid;
  logic        weight_first;
  logic        weight_last;
  logic [9:0]  weight_centre;
  logic [9:0]  weight_col;
  logic [BASE_TAPS-1:0][9:0] weight_value;
  logic [BASE_TAPS-1:0][8:0] weight;

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    weight_first <= lookup_first;
    weight_last  <= lookup_last;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      weight_centre <= lookup_centre;
      weight_col    <= lookup_col;
      for (int i = 0; i < BASE_TAPS; i++) begin
        weight_value[i] <= lookup_value[i];
        weight[i]       <= tap_weight[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Products and adder tree
  // --------------------------------------------------------------------------

  logic [LEVELS:0][BASE_TAPS-1:0][23:0] tree_product;
  logic [LEVELS:0][BASE_TAPS-1:0][13:0] tree_weight;
  logic        tree_valid [LEVELS + 1];
  logic        tree_first [LEVELS + 1];
  logic        tree_last [LEVELS + 1];
  logic [9:0]  tree_centre [LEVELS + 1];
  logic [9:0]  tree_col [LEVELS + 1];

  always_ff @(posedge clk) begin
    if (weight_valid) begin
      for (int i = 0; i < BASE_TAPS; i++) begin
        tree_product[0][i] <= 24'(weight[i]) * 24'(weight_value[i]);
        tree_weight[0][i]  <= 14'(weight[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int level = 0; level <= LEVELS; level++) begin
        tree_valid[level] <= 1'b0;
      end
    end else begin
      tree_valid[0] <= weight_valid;
      for (int level = 1; level <= LEVELS; level++) begin
        tree_valid[level] <= tree_valid[level - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tree_first[0] <= weight_first;
    tree_last[0]  <= weight_last;
    for (int level = 1; level <= LEVELS; level++) begin
      tree_first[level] <= tree_first[level - 1];
      tree_last[level]  <= tree_last[level - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (weight_valid) begin
      tree_centre[0] <= weight_centre;
      tree_col[0]    <= weight_col;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      if (tree_valid[level - 1]) begin
        tree_centre[level] <= tree_centre[level - 1];
        tree_col[level]    <= tree_col[level - 1];
      end
    end
  end

  // Three-input adds, one level per stage
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS  = node_count(level);
    localparam int OUTPUTS = node_count(level + 1);

    for (genvar node = 0; node < OUTPUTS; node++) begin : g_node
      localparam int FIRST = 3 * node;
      localparam int COUNT = (INPUTS - FIRST >= 3) ? 3 : INPUTS - FIRST;

      if (COUNT == 3) begin : g_three
        always_ff @(posedge clk) begin
          if (tree_valid[level]) begin
            tree_product[level + 1][node] <= tree_product[level][FIRST] + tree_product[level][FIRST + 1]
                                             + tree_product[level][FIRST + 2];
            tree_weight[level + 1][node]  <= tree_weight[level][FIRST] + tree_weight[level][FIRST + 1]
                                             + tree_weight[level][FIRST + 2];
          end
        end
      end else if (COUNT == 2) begin : g_two
        always_ff @(posedge clk) begin
          if (tree_valid[level]) begin
            tree_product[level + 1][node] <= tree_product[level][FIRST] + tree_product[level][FIRST + 1];
            tree_weight[level + 1][node]  <= tree_weight[level][FIRST] + tree_weight[level][FIRST + 1];
          end
        end
      end else begin : g_one
        always_ff @(posedge clk) begin
          if (tree_valid[level]) begin
            tree_product[level + 1][node] <= tree_product[level][FIRST];
            tree_weight[level + 1][node]  <= tree_weight[level][FIRST];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulation over passes
  // --------------------------------------------------------------------------

  logic [23:0] total_product;
  logic [13:0] total_weight;
  logic        total_valid;
  logic [9:0]  total_centre;
  logic [9:0]  total_col;

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= tree_valid[LEVELS] && tree_last[LEVELS];
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid[LEVELS]) begin
      if (tree_first[LEVELS]) begin
        total_product <= tree_product[LEVELS][0];
        total_weight  <= tree_weight[LEVELS][0];
      end else begin
        total_product <= total_product + tree_product[LEVELS][0];
        total_weight  <= total_weight + tree_weight[LEVELS][0];
      end
      total_centre <= tree_centre[LEVELS];
      total_col    <= tree_col[LEVELS];
    end
  end

  // --------------------------------------------------------------------------
  // Normalizer
  // --------------------------------------------------------------------------

  logic [3:0]  leading;
  logic [13:0] normalized;

  always_comb begin
    leading = 4'd0;
    for (int i = 1; i < 14; i++) begin
      if (total_weight[i]) begin
        leading = 4'(i);
      end
    end
    normalized = total_weight << (4'd13 - leading);
  end

  logic        scale_valid;
  logic [6:0]  scale_fraction;
  logic [3:0]  scale_exponent;
  logic        scale_zero;
  logic [23:0] scale_product;
  logic [9:0]  scale_centre;
  logic [9:0]  scale_col;

  always_ff @(posedge clk) begin
    if (total_valid) begin
      scale_fraction <= normalized[12:6];
      scale_exponent <= leading;
      scale_zero     <= total_weight == '0;
      scale_product  <= total_product;
      scale_centre   <= total_centre;
      scale_col      <= total_col;
    end
  end

  logic        recip_valid;
  logic [16:0] recip;
  logic [3:0]  recip_exponent;
  logic        recip_zero;
  logic [23:0] recip_product;
  logic [9:0]  recip_centre;
  logic [9:0]  recip_col;

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      recip          <= RECIPROCAL[17 * scale_fraction +: 17];
      recip_exponent <= scale_exponent;
      recip_zero     <= scale_zero;
      recip_product  <= scale_product;
      recip_centre   <= scale_centre;
      recip_col      <= scale_col;
    end
  end

  // SWX * RB[f] as four 12 x 9 partial products
  logic        part_valid;
  logic [19:0] part_low_low;
  logic [20:0] part_low_high;
  logic [19:0] part_high_low;
  logic [20:0] part_high_high;
  logic [3:0]  part_exponent;
  logic        part_zero;
  logic [9:0]  part_centre;
  logic [9:0]  part_col;

  always_ff @(posedge clk) begin
    if (recip_valid) begin
      part_low_low   <= 20'(recip_product[11:0]) * 20'(recip[7:0]);
      part_low_high  <= 21'(recip_product[11:0]) * 21'(recip[16:8]);
      part_high_low  <= 20'(recip_product[23:12]) * 20'(recip[7:0]);
      part_high_high <= 21'(recip_product[23:12]) * 21'(recip[16:8]);
      part_exponent  <= recip_exponent;
      part_zero      <= recip_zero;
      part_centre    <= recip_centre;
      part_col       <= recip_col;
    end
  end

  logic        half_valid;
  logic [28:0] half_low;
  logic [28:0] half_high;
  logic [3:0]  half_exponent;
  logic        half_zero;
  logic [9:0]  half_centre;
  logic [9:0]  half_col;

  always_ff @(posedge clk) begin
    if (part_valid) begin
      half_low      <= 29'(part_low_low) + (29'(part_low_high) << 8);
      half_high     <= 29'(part_high_low) + (29'(part_high_high) << 8);
      half_exponent <= part_exponent;
      half_zero     <= part_zero;
      half_centre   <= part_centre;
      half_col      <= part_col;
    end
  end

  logic        full_valid;
  logic [40:0] full_product;
  logic [3:0]  full_exponent;
  logic        full_zero;
  logic [9:0]  full_centre;
  logic [9:0]  full_col;

  always_ff @(posedge clk) begin
    if (half_valid) begin
      full_product  <= {half_high + 29'(half_low[28:12]), half_low[11:0]};
      full_exponent <= half_exponent;
      full_zero     <= half_zero;
      full_centre   <= half_centre;
      full_col      <= half_col;
    end
  end

  // Rounding by 2^(15 + e) before the shift by 16 + e equals shifting by
  // 15 + e, adding one and halving.
  logic [25:0] quotient;
  logic        saturate;
  logic [10:0] rounded;

  always_comb begin
    quotient = 26'(full_product >> (6'd15 + 6'(full_exponent)));
    saturate = quotient[25:11] != '0 || quotient[10:0] == 11'h7ff;
    rounded  = quotient[10:0] + 11'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_valid <= 1'b0;
      recip_valid <= 1'b0;
      part_valid  <= 1'b0;
      half_valid  <= 1'b0;
      full_valid  <= 1'b0;
      base_valid  <= 1'b0;
    end else begin
      scale_valid <= total_valid;
      recip_valid <= scale_valid;
      part_valid  <= recip_valid;
      half_valid  <= part_valid;
      full_valid  <= half_valid;
      base_valid  <= full_valid && full_col >= 10'd2;
    end
  end

  // Data outputs load only on results, so readers must take them with base_valid
  always_ff @(posedge clk) begin
    if (full_valid) begin
      base_col <= 9'(full_col - 10'd2);
      if (full_zero) begin
        base_value <= full_centre;
      end else if (saturate) begin
        base_value <= 10'd1023;
      end else begin
        base_value <= rounded[10:1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(ev_valid && pass_active && pass_index != 2'(PASSES - 1)))
        else $error("prs_base_filter: column event before the passes ended");
    end
  end

endmodule
