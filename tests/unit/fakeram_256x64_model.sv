// ============================================================================
// fakeram_256x64_model.sv : behavioural line SRAM for unit tests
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

  // Read data is only defined in the cycle after a read, so other cycles
  // return noise to expose a consumer that samples it then.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom};
    end
  end

endmodule
