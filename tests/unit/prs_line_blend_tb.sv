// ============================================================================
// prs_line_blend_tb.sv : unit testbench of line store and blend
// ============================================================================

`timescale 1ns/1ps

module prs_line_blend_tb;

  localparam int MAX_CYCLES   = 1 << 18;
  localparam int MAX_PIXELS   = 1 << 17;
  localparam int MAX_COEF     = 1 << 17;
  localparam int RESET_CYCLES = 6;
  localparam int LATENCY      = 20;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.4445 clk = !clk;

  // ==========================================================================
  // Test data
  // ==========================================================================

  logic [127:0] vectors [MAX_CYCLES];
  logic [103:0] coef0 [MAX_COEF];
  logic [103:0] coef1 [MAX_COEF];
  logic [11:0]  expected [MAX_PIXELS];
  logic [31:0]  counts [3];
  string        directory;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "build/unit/basic";
    end
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/vectors.hex"}, vectors, 0, counts[0] - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, counts[1] - 1);
    $readmemh({directory, "/coef0.hex"}, coef0, 0, 256 * counts[2] - 1);
    $readmemh({directory, "/coef1.hex"}, coef1, 0, 256 * counts[2] - 1);
  end

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  int           cycle = 0;
  logic [127:0] vector = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset <= (cycle < RESET_CYCLES);
    vector <= (cycle < counts[0]) ? vectors[cycle] : '0;
  end

  logic        in_valid;
  logic [9:0]  in_luma;
  logic [10:0] in_col;
  logic        in_last_col;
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
  logic [15:0] row_id;

  assign {row_id, out_gain_shift, out_var_thresh, out_strength, out_enable, out_par_base,
          out_line_base, out_height, out_width, out_last_col, out_first, out_col, out_row,
          out_valid, in_line_slot, in_last_col, in_col, in_luma, in_valid} = vector[125:0];

  // ==========================================================================
  // Coefficient port
  // ==========================================================================

  logic         coef_rd_en;
  logic [7:0]   coef_rd_addr;
  logic [103:0] coef_rd_data0;
  logic [103:0] coef_rd_data1;
  logic         request;
  logic [16:0]  request_index;

  always @(posedge clk) begin
    request       <= coef_rd_en;
    request_index <= {row_id[8:0], coef_rd_addr};
    if (request) begin
      coef_rd_data0 <= coef0[request_index];
      coef_rd_data1 <= coef1[request_index];
    end else begin
      coef_rd_data0 <= {$urandom, $urandom, $urandom, $urandom} >> 24;
      coef_rd_data1 <= {$urandom, $urandom, $urandom, $urandom} >> 24;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [249:0] win_luma;
  logic         pix_valid;
  logic [9:0]   pix_data;
  logic         pix_first;
  logic         pix_last;

  prs_line_store u_line_store (
    .clk           (clk),
    .reset         (reset),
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
    .reset          (reset),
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
  // Checks
  // ==========================================================================

  // occupancy of the line store write queue
  int queue_full = 0;

  always @(posedge clk) begin
    if (u_line_store.queue_valid[0] && u_line_store.queue_valid[1]) begin
      queue_full <= queue_full + 1;
    end
  end

  logic [LATENCY:1] slot_delay = '0;
  int               received = 0;
  int               errors = 0;

  always @(posedge clk) begin
    slot_delay <= {slot_delay[LATENCY-1:1], out_valid && !reset};
    if (!reset && (pix_valid !== slot_delay[LATENCY])) begin
      errors <= errors + 1;
      $display("ERROR cycle %0d: pix_valid %b, slot %0d cycles earlier %b", cycle, pix_valid, LATENCY,
               slot_delay[LATENCY]);
    end
    if (!reset && pix_valid) begin
      received <= received + 1;
      if ({pix_first, pix_last, pix_data} !== expected[received]) begin
        errors <= errors + 1;
        if (errors < 20) begin
          $display("ERROR pixel %0d: got first %b last %b data %0d, expected first %b last %b data %0d",
                   received, pix_first, pix_last, pix_data, expected[received][11],
                   expected[received][10], expected[received][9:0]);
        end
      end
    end
  end

  initial begin
    wait (cycle == counts[0] + 4);
    if (received != counts[1]) begin
      $display("ERROR received %0d pixels, expected %0d", received, counts[1]);
      errors = errors + 1;
    end
    $display("%s: %0d cycles, %0d pixels, %0d errors, write queue full in %0d cycles", directory, counts[0],
             received, errors, queue_full);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
