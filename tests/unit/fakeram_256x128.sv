// ============================================================================
// fakeram_256x128.sv : behavioural SRAM for unit testbenches
// ============================================================================

module fakeram_256x128 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Read data is scrambled in every cycle that does not follow a read, so a
  // late or early sample of rd_out shows up as a mismatch.
  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = {4{$urandom()}};
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {4{$urandom()}};
    end
  end

endmodule
