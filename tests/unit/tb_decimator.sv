// ============================================================================
// tb_decimator.sv : decimator against the 4x4 average formula
// ============================================================================

`timescale 1ns/1ps

module tb_decimator;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [9:0]  in_luma = '0;
  logic [7:0]  in_mask = '0;
  logic [11:0] in_row = '0;
  logic [10:0] in_col = '0;
  logic        in_last_col = 1'b0;
  logic        dec_valid;
  logic [8:0]  dec_col;
  logic        dec_last;
  logic [9:0]  dec_luma;
  logic [7:0]  dec_mask;

  prs_decimator dut (
    .clk         (clk),
    .reset       (reset),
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

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Expected outputs
  // --------------------------------------------------------------------------

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int sum_luma [384];
  int sum_mask [384];
  int expect_cycle [$];
  int expect_col [$];
  int expect_last [$];
  int expect_luma [$];
  int expect_mask [$];

  int k;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid) begin
      k = in_col / 4;
      if (in_row % 4 == 0 && in_col % 4 == 0) begin
        sum_luma[k] = in_luma;
        sum_mask[k] = in_mask;
      end else begin
        sum_luma[k] = sum_luma[k] + in_luma;
        sum_mask[k] = sum_mask[k] + in_mask;
      end
      if (in_row % 4 == 3 && in_col % 4 == 3) begin
        expect_cycle.push_back(cycle + 2);
        expect_col.push_back(k);
        expect_last.push_back(in_last_col);
        expect_luma.push_back((sum_luma[k] + 8) >> 4);
        expect_mask.push_back((sum_mask[k] + 8) >> 4);
      end
    end
    if (dec_valid) begin
      if (expect_cycle.size() == 0) begin
        $display("TEST FAIL: unexpected output at cycle %0d", cycle);
        errors++;
      end else begin
        if (expect_cycle[0] != cycle || expect_col[0] != dec_col || expect_last[0] != dec_last
            || expect_luma[0] != dec_luma || expect_mask[0] != dec_mask) begin
          if (errors < 10) begin
            $display("mismatch cycle %0d/%0d col %0d/%0d last %0d/%0d luma %0d/%0d mask %0d/%0d",
                     cycle, expect_cycle[0], dec_col, expect_col[0], dec_last, expect_last[0],
                     dec_luma, expect_luma[0], dec_mask, expect_mask[0]);
          end
          errors++;
        end
        void'(expect_cycle.pop_front());
        void'(expect_col.pop_front());
        void'(expect_last.pop_front());
        void'(expect_luma.pop_front());
        void'(expect_mask.pop_front());
        checked++;
      end
    end
    if (expect_cycle.size() != 0 && expect_cycle[0] < cycle) begin
      $display("TEST FAIL: output for column %0d missing", expect_col[0]);
      errors++;
      void'(expect_cycle.pop_front());
      void'(expect_col.pop_front());
      void'(expect_last.pop_front());
      void'(expect_luma.pop_front());
      void'(expect_mask.pop_front());
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int seed = 1;
  int gap_percent;
  int width;
  int height;

  task automatic send_stripe(input int width, input int height, input int pattern);
    for (int row = 0; row < height; row++) begin
      for (int col = 0; col < width; col++) begin
        while ($urandom_range(99) < gap_percent) begin
          in_valid <= 1'b0;
          @(posedge clk);
        end
        in_valid    <= 1'b1;
        in_row      <= 12'(row);
        in_col      <= 11'(col);
        in_last_col <= col == width - 1;
        case (pattern)
          0: begin
            in_luma <= 10'($urandom_range(1023));
            in_mask <= 8'($urandom_range(255));
          end
          1: begin
            in_luma <= 10'd1023;
            in_mask <= 8'd255;
          end
          default: begin
            in_luma <= ((row + col) % 5 == 0) ? 10'd1023 : 10'd0;
            in_mask <= (col % 3 == 0) ? 8'd255 : 8'd1;
          end
        endcase
        @(posedge clk);
      end
    end
    in_valid <= 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    gap_percent = (seed % 2 == 0) ? 0 : 30;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    for (int stripe = 0; stripe < 6; stripe++) begin
      width = 8 * $urandom_range(8, 48);
      height = 4 * $urandom_range(4, 8);
      if (stripe == 5) begin
        width = 1536;
        height = 8;
      end
      send_stripe(width, height, stripe % 3);
      repeat ($urandom_range(2) == 0 ? 0 : $urandom_range(20)) @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (errors == 0 && expect_cycle.size() == 0 && checked > 0) begin
      $display("checked %0d quarter pixels", checked);
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors, %0d checked", errors, checked);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
