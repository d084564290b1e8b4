// ============================================================================
// fakeram_256x64_blackbox.sv : line SRAM macro stub for synthesis checks
// ============================================================================

(* blackbox *)
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule
