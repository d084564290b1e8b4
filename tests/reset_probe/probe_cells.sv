// ============================================================================
// probe_cells.sv : clock gate and SRAM models with random start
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

// The arrays and the read noise have no initial value, so each model starts
// with the simulator's random contents, as a macro does at power-up.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic [63:0] noise;

  // Read data is valid only in the cycle after a read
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
  logic [127:0] noise;

  always @(posedge clk) begin
    noise <= noise ^ (noise << 13) ^ (noise >> 7) ^ (noise << 17);
    if (ce_in && !we_in) rd_out <= memory[addr_in];
    else rd_out <= noise;
    if (ce_in && we_in) memory[addr_in] <= wd_in;
  end

endmodule
