// ============================================================================
// prs_decimator.sv : 4x4 luma and mask averages
// ============================================================================

module prs_decimator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  input  logic        in_valid,
  input  logic [9:0]  in_luma,
  input  logic [7:0]  in_mask,
  input  logic [11:0] in_row,
  input  logic [10:0] in_col,
  input  logic        in_last_col,

  output logic        dec_valid,
  output logic [8:0]  dec_col,
  output logic        dec_last,
  output logic [9:0]  dec_luma,
  output logic [7:0]  dec_mask
);

  // --------------------------------------------------------------------------
  // Row sums of four pixels
  // --------------------------------------------------------------------------

  logic [11:0] row_luma;
  logic [9:0]  row_mask;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (in_col[1:0] == 2'd0) begin
        row_luma <= 12'(in_luma);
        row_mask <= 10'(in_mask);
      end else begin
        row_luma <= row_luma + 12'(in_luma);
        row_mask <= row_mask + 10'(in_mask);
      end
    end
  end

  // Quarter column complete
  logic       span_valid;
  logic       span_odd;
  logic       span_fresh;
  logic       span_emit;
  logic       span_last;
  logic [8:0] span_col;

  always_ff @(posedge clk) begin
    if (reset) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= in_valid && in_col[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_col[1:0] == 2'd3) begin
      span_odd   <= in_col[2];
      span_fresh <= in_row[1:0] == 2'd0;
      span_emit  <= in_row[1:0] == 2'd3;
      span_last  <= in_last_col;
      span_col   <= in_col[10:2];
    end
  end

  // --------------------------------------------------------------------------
  // Partial-sum SRAM
  // --------------------------------------------------------------------------

  // Word w holds the 4-row sums of quarter columns 2w (low half) and 2w + 1.
  // It is read at pixel 8w + 2 and written two cycles after pixel 8w + 7, so
  // the read of the next word always falls after the write.
  logic        psum_read;
  logic        psum_read_done;
  logic        write_pending;
  logic [7:0]  write_addr;
  logic [13:0] even_luma;
  logic [11:0] even_mask;
  logic [13:0] odd_luma;
  logic [11:0] odd_mask;
  logic [63:0] psum_rdata;
  logic [63:0] psum_word;

  assign psum_read = in_valid && in_col[2:0] == 3'd2 && in_row[1:0] != 2'd0;

  prs_sram_256x64 u_psum_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (psum_read || write_pending),
    .we      (write_pending),
    .addr    (write_pending ? write_addr : in_col[10:3]),
    .wdata   ({12'd0, odd_mask, odd_luma, even_mask, even_luma}),
    .rdata   (psum_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      psum_read_done <= 1'b0;
    end else begin
      psum_read_done <= psum_read;
    end
  end

  always_ff @(posedge clk) begin
    if (psum_read_done) begin
      psum_word <= psum_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Column sums and averages
  // --------------------------------------------------------------------------

  logic [13:0] prior_luma;
  logic [11:0] prior_mask;
  logic [13:0] total_luma;
  logic [11:0] total_mask;

  always_comb begin
    prior_luma = span_odd ? psum_word[39:26] : psum_word[13:0];
    prior_mask = span_odd ? psum_word[51:40] : psum_word[25:14];
    if (span_fresh) begin
      prior_luma = 14'd0;
      prior_mask = 12'd0;
    end
    total_luma = prior_luma + 14'(row_luma);
    total_mask = prior_mask + 12'(row_mask);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      dec_valid     <= 1'b0;
    end else begin
      write_pending <= span_valid && span_odd && !span_emit;
      dec_valid     <= span_valid && span_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (span_valid && !span_emit && !span_odd) begin
      even_luma <= total_luma;
      even_mask <= total_mask;
    end
    if (span_valid && !span_emit && span_odd) begin
      odd_luma   <= total_luma;
      odd_mask   <= total_mask;
      write_addr <= span_col[8:1];
    end
  end

  // Rounded average of the 16 pixels
  always_ff @(posedge clk) begin
    if (span_valid && span_emit) begin
      dec_col  <= span_col;
      dec_last <= span_last;
      dec_luma <= 10'((total_luma + 14'd8) >> 4);
      dec_mask <= 8'((total_mask + 12'd8) >> 4);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(psum_read && write_pending))
        else $error("prs_decimator: partial-sum read and write in one cycle");
    end
  end

endmodule
