// ============================================================================
// fakeram_256x64.sv : behavioural SRAM for unit testbenches
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // Read data is scrambled in every cycle that does not follow a read, so a
  // late or early sample of rd_out shows up as a mismatch.
  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = {2{$urandom()}};
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {2{$urandom()}};
    end
  end

endmodule
