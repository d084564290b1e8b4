// ============================================================================
// compare_cells.sv : clock gate and SRAM models with equal contents
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Both models load the same words at time zero, whatever the simulator's
// random start, so that a difference comes from the RTL. Idle reads return
// a noise sequence that is also equal in both.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic [63:0] noise = 64'h9e3779b97f4a7c15;

  initial begin
    logic [63:0] fill;
    fill = '1;
    for (int i = 0; i < 256; i++) begin
      fill = fill ^ (fill << 13) ^ (fill >> 7) ^ (fill << 17);
      memory[i] = fill;
    end
  end

  always @(posedge clk) begin
    noise <= noise ^ (noise << 13) ^ (noise >> 7) ^ (noise << 17);
    if (ce_in && !we_in) rd_out <= memory[addr_in];
    else rd_out <= noise;
    if (ce_in && we_in) memory[addr_in] <= wd_in;
  end

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  logic [127:0] noise = 128'hc2b2ae3d27d4eb4f165667b19e3779f9;

  initial begin
    logic [127:0] fill;
    fill = '1;
    for (int i = 0; i < 256; i++) begin
      fill = fill ^ (fill << 13) ^ (fill >> 7) ^ (fill << 17);
      memory[i] = fill;
    end
  end

  always @(posedge clk) begin
    noise <= noise ^ (noise << 13) ^ (noise >> 7) ^ (noise << 17);
    if (ce_in && !we_in) rd_out <= memory[addr_in];
    else rd_out <= noise;
    if (ce_in && we_in) memory[addr_in] <= wd_in;
  end

endmodule
