// ============================================================================
// prs_line_store.sv : line SRAMs and 5x5 luma window
// ============================================================================

module prs_line_store (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          reset,

  // input stream
  input  logic          in_valid,
  input  logic [9:0]    in_luma,
  input  logic [10:0]   in_col,
  input  logic          in_last_col,
  input  logic [3:0]    in_line_slot,

  // output stream
  input  logic          out_valid,
  input  logic [11:0]   out_row,
  input  logic [10:0]   out_col,
  input  logic [10:0]   out_width,
  input  logic [11:0]   out_height,
  input  logic [3:0]    out_line_base,

  // window, five cycles after out_valid
  output logic [249:0]  win_luma
);

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  logic [2:0]  fill_lane;
  logic [7:0]  fill_word;
  logic [2:0]  pixel_lane;
  logic [7:0]  pixel_word;
  logic        word_complete;
  logic [9:0]  assembly [6];
  logic [59:0] assembly_word;
  logic        word_ready;
  logic [7:0]  ready_addr;
  logic [3:0]  ready_slot;

  assign pixel_lane    = (in_col == 11'd0) ? 3'd0 : fill_lane;
  assign pixel_word    = (in_col == 11'd0) ? 8'd0 : fill_word;
  assign word_complete = (pixel_lane == 3'd5) || in_last_col;
  assign assembly_word = {assembly[5], assembly[4], assembly[3], assembly[2], assembly[1], assembly[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_lane <= 3'd0;
      fill_word <= 8'd0;
    end else if (in_valid) begin
      fill_lane <= (pixel_lane == 3'd5) ? 3'd0 : pixel_lane + 3'd1;
      fill_word <= (pixel_lane == 3'd5) ? pixel_word + 8'd1 : pixel_word;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      assembly[pixel_lane] <= in_luma;
    end
  end

  // The word is queued one cycle after its last pixel, while the first pixel
  // of the next word lands in lane 0 at the same edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= in_valid && word_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && word_complete) begin
      ready_addr <= pixel_word;
      ready_slot <= in_line_slot;
    end
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  logic        queue_valid [2];
  logic [7:0]  queue_addr [2];
  logic [3:0]  queue_slot [2];
  logic [59:0] queue_data [2];
  logic        queue_head;
  logic        queue_tail;
  logic        write_go;

  always_ff @(posedge clk) begin
    if (word_ready) begin
      queue_addr[queue_tail] <= ready_addr;
      queue_slot[queue_tail] <= ready_slot;
      queue_data[queue_tail] <= assembly_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
      queue_head     <= 1'b0;
      queue_tail     <= 1'b0;
    end else begin
      if (word_ready) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail              <= !queue_tail;
      end
      if (write_go) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= !queue_head;
      end
    end
  end

  // ==========================================================================
  // Tap rows of the output row
  // ==========================================================================

  // Rows r-2 to r+2 are always read from five neighbouring SRAMs. Rows
  // outside the stripe are replaced at the window, on 10-bit pixels, which
  // is cheaper than on the 60-bit words.
  logic        slot_start;
  logic [3:0]  first_tap_now;
  logic [31:0] tap_mask_double;
  logic [15:0] tap_mask_now;
  logic [3:0]  first_tap;
  logic [15:0] tap_mask;
  logic [3:0]  row_edge;

  assign slot_start      = (out_col == 11'd0);
  assign first_tap_now   = out_line_base + out_row[3:0] - 4'd2;
  assign tap_mask_double = {16'h001F, 16'h001F} << first_tap_now;
  assign tap_mask_now    = tap_mask_double[31:16];

  // first, second, next to last and last row
  assign row_edge[0] = (out_row == 12'd0);
  assign row_edge[1] = (out_row == 12'd1);
  assign row_edge[2] = ({1'b0, out_row} + 13'd2 == {1'b0, out_height});
  assign row_edge[3] = ({1'b0, out_row} + 13'd1 == {1'b0, out_height});

  always_ff @(posedge clk) begin
    if (out_valid && slot_start) begin
      first_tap <= first_tap_now;
      tap_mask  <= tap_mask_now;
    end
  end

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // Each slot pushes column min(c + 2, W - 1) into the window. Word 0 is read
  // at the first slot of a row and word 1 in the next cycle. After that, the
  // slot that first pushes lane 0 of word w reads word w + 1.
  logic [2:0]  push_lane_last;
  logic [7:0]  push_word_last;
  logic        push_advance;
  logic [2:0]  push_lane;
  logic [7:0]  push_word;
  logic        read_ahead;
  logic        second_read;
  logic        read_go;
  logic [7:0]  read_addr;
  logic [15:0] read_mask;

  assign push_advance = ({1'b0, out_col} + 12'd3 <= {1'b0, out_width});

  always_comb begin
    if (slot_start) begin
      push_lane = 3'd2;
      push_word = 8'd0;
    end else if (!push_advance) begin
      push_lane = push_lane_last;
      push_word = push_word_last;
    end else if (push_lane_last == 3'd5) begin
      push_lane = 3'd0;
      push_word = push_word_last + 8'd1;
    end else begin
      push_lane = push_lane_last + 3'd1;
      push_word = push_word_last;
    end
  end

  assign read_ahead = !slot_start && (push_lane == 3'd0) && ({1'b0, out_col} + 12'd8 < {1'b0, out_width});

  assign read_go   = (out_valid && (slot_start || read_ahead)) || second_read;
  assign read_addr = second_read ? 8'd1 : slot_start ? 8'd0 : push_word + 8'd1;
  assign read_mask = (out_valid && slot_start) ? tap_mask_now : tap_mask;
  assign write_go  = queue_valid[queue_head] && !read_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_lane_last <= 3'd0;
      push_word_last <= 8'd0;
      second_read    <= 1'b0;
    end else begin
      if (out_valid) begin
        push_lane_last <= push_lane;
        push_word_last <= push_word;
      end
      second_read <= out_valid && slot_start;
    end
  end

  // ==========================================================================
  // Line SRAMs
  // ==========================================================================

  logic [15:0] sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [59:0] sram_wdata;
  logic [15:0] write_mask;
  logic [59:0] line_word [16];

  always_comb begin
    write_mask                         = 16'd0;
    write_mask[queue_slot[queue_head]] = 1'b1;
  end

  // Writes yield to every read, not only to reads of their own SRAM,
  // because all sixteen SRAMs share one address.
  always_ff @(posedge clk) begin
    if (reset) begin
      sram_ce <= 16'd0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= read_go ? read_mask : write_go ? write_mask : 16'd0;
      sram_we <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go || write_go) begin
      sram_addr <= read_go ? read_addr : queue_addr[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      sram_wdata <= queue_data[queue_head];
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_line
    logic [63:0] rdata;
    logic        read_done;
    logic [59:0] read_word;

    prs_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (sram_ce[i]),
      .we      (sram_we),
      .addr    (sram_addr),
      .wdata   ({4'd0, sram_wdata}),
      .rdata   (rdata)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        read_done <= 1'b0;
      end else begin
        read_done <= sram_ce[i] && !sram_we;
      end
    end

    always_ff @(posedge clk) begin
      if (read_done) begin
        read_word <= rdata[59:0];
      end
    end

    assign line_word[i] = read_word;
  end

  // ==========================================================================
  // Slot and fetch pipeline
  // ==========================================================================

  logic [4:1]  slot_valid;
  logic [4:1]  slot_first_col;
  logic [2:0]  lane_s1;
  logic [2:0]  lane_s2;
  logic [2:0]  lane_s3;
  logic [2:0]  lane_s4;
  logic [4:1]  parity;
  logic [3:0]  edge_s1;
  logic [3:0]  edge_s2;
  logic [3:0]  edge_s3;
  logic [3:0]  edge_s4;
  logic [3:1]  fetch;
  logic [3:1]  fetch_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid     <= 4'd0;
      slot_first_col <= 4'd0;
      fetch          <= 3'd0;
    end else begin
      slot_valid     <= {slot_valid[3:1], out_valid};
      slot_first_col <= {slot_first_col[3:1], out_valid && slot_start};
      fetch          <= {fetch[2:1], read_go};
    end
  end

  always_ff @(posedge clk) begin
    fetch_parity <= {fetch_parity[2:1], read_addr[0]};
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      lane_s1   <= push_lane;
      edge_s1   <= row_edge;
      parity[1] <= push_word[0];
    end
    if (slot_valid[1]) begin
      lane_s2   <= lane_s1;
      edge_s2   <= edge_s1;
      parity[2] <= parity[1];
    end
    if (slot_valid[2]) begin
      lane_s3   <= lane_s2;
      edge_s3   <= edge_s2;
      parity[3] <= parity[2];
    end
    if (slot_valid[3]) begin
      lane_s4   <= lane_s3;
      edge_s4   <= edge_s3;
      parity[4] <= parity[3];
    end
  end

  // ==========================================================================
  // Word banks
  // ==========================================================================

  // SRAMs first_tap to first_tap + 4 are rotated onto the five tap rows.
  logic [59:0] rotate_8 [16];
  logic [59:0] rotate_4 [16];
  logic [59:0] rotate_2 [16];
  logic [59:0] rotate_1 [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rotate_8[i] = first_tap[3] ? line_word[(i + 8) % 16] : line_word[i];
    end
    for (int i = 0; i < 16; i++) begin
      rotate_4[i] = first_tap[2] ? rotate_8[(i + 4) % 16] : rotate_8[i];
    end
    for (int i = 0; i < 16; i++) begin
      rotate_2[i] = first_tap[1] ? rotate_4[(i + 2) % 16] : rotate_4[i];
    end
    for (int i = 0; i < 16; i++) begin
      rotate_1[i] = first_tap[0] ? rotate_2[(i + 1) % 16] : rotate_2[i];
    end
  end

  // Two words per tap row, by word parity. Word w + 2 replaces word w only
  // after the last slot that pushes a column of word w.
  logic [4:0][1:0][59:0] tap_bank;
  logic [9:0]  bank_pixel [5][2][6];

  always_ff @(posedge clk) begin
    if (fetch[3]) begin
      for (int k = 0; k < 5; k++) begin
        tap_bank[k][fetch_parity[3]] <= rotate_1[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int p = 0; p < 2; p++) begin
        for (int l = 0; l < 6; l++) begin
          bank_pixel[k][p][l] = tap_bank[k][p][10 * l +: 10];
        end
      end
    end
  end

  // rows outside the stripe
  logic [2:0] source [5];
  logic [9:0] column_pixel [5];
  logic [9:0] tap_pixel [5];
  logic [9:0] start_pixel [5][3];

  assign source[0] = edge_s4[0] ? 3'd2 : edge_s4[1] ? 3'd1 : 3'd0;
  assign source[1] = edge_s4[0] ? 3'd2 : 3'd1;
  assign source[2] = 3'd2;
  assign source[3] = edge_s4[3] ? 3'd2 : 3'd3;
  assign source[4] = edge_s4[3] ? 3'd2 : edge_s4[2] ? 3'd3 : 3'd4;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      column_pixel[k] = bank_pixel[k][parity[4]][lane_s4];
    end
    for (int k = 0; k < 5; k++) begin
      tap_pixel[k] = column_pixel[source[k]];
      for (int l = 0; l < 3; l++) begin
        start_pixel[k][l] = bank_pixel[source[k]][0][l];
      end
    end
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  logic [9:0] window [5][5];

  always_ff @(posedge clk) begin
    if (slot_valid[4]) begin
      for (int k = 0; k < 5; k++) begin
        if (slot_first_col[4]) begin
          window[k][0] <= start_pixel[k][0];
          window[k][1] <= start_pixel[k][0];
          window[k][2] <= start_pixel[k][0];
          window[k][3] <= start_pixel[k][1];
          window[k][4] <= start_pixel[k][2];
        end else begin
          window[k][0] <= window[k][1];
          window[k][1] <= window[k][2];
          window[k][2] <= window[k][3];
          window[k][3] <= window[k][4];
          window[k][4] <= tap_pixel[k];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int j = 0; j < 5; j++) begin
        win_luma[10 * (5 * k + j) +: 10] = window[k][j];
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(word_ready && queue_valid[queue_tail]))
        else $error("line store write queue overflow");
    end
  end

endmodule
