// ============================================================================
// fakeram_256x64.sv : behavioural model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  bit          written [256];
  bit          read_since_write [256];
  bit          line_store;
  int unsigned reset_cycles_seen = 0;
  logic [63:0] scramble;

  // Overwrite rule applies to line SRAMs only
  initial begin
    string path;
    path = $sformatf("%m");
    line_store = 1'b0;
    for (int i = 0; i + 12 <= path.len(); i++)
      if (path.substr(i, i + 11) == "u_line_store")
        line_store = 1'b1;
    scramble = {$urandom, $urandom} | 64'd1;
  end

  always @(posedge clk) begin
    if ($isunknown(ce_in))
      $error("%m: ce_in is unknown");
    if (ce_in === 1'b1 && $isunknown({we_in, addr_in}))
      $error("%m: we_in or addr_in unknown while ce_in is asserted");

    // The clock is gated by the chip enable, so a core reset can pass
    // between two edges of this macro.
    if (prs_tb_pkg::core_reset_held || reset_cycles_seen != prs_tb_pkg::core_reset_cycles) begin
      written           = '{default: 1'b0};
      read_since_write  = '{default: 1'b0};
      reset_cycles_seen = prs_tb_pkg::core_reset_cycles;
    end

    // Output is valid only in the cycle after a read. Other cycles return
    // noise, so a late or early capture of rd_out corrupts the result.
    scramble = scramble ^ (scramble << 13);
    scramble = scramble ^ (scramble >> 7);
    scramble = scramble ^ (scramble << 17);
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
      read_since_write[addr_in] = 1'b1;
    end else begin
      rd_out <= scramble;
    end

    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (line_store && written[addr_in] && !read_since_write[addr_in]) begin
        prs_tb_pkg::overwrite_errors++;
        $error("%m: word %0d overwritten before it was read", addr_in);
      end
      memory[addr_in]           <= wd_in;
      written[addr_in]          = 1'b1;
      read_since_write[addr_in] = 1'b0;
    end
  end

endmodule
