// ============================================================================
// prs_tb_pkg.sv : state shared by the testbench and SRAM models
// ============================================================================

package prs_tb_pkg;

  // Set by the testbench while rst_n is asserted and for three cycles after. The
  // line-store models then drop their overwrite history, because rows cut off
  // by a reset are never read.
  bit core_reset_held = 1'b1;

  // Cycles with core_reset_held set. The SRAM clocks are gated by their
  // enables, so the models compare this count between their own edges.
  int unsigned core_reset_cycles = 0;

  // Overwrite violations seen by the line-store models
  int unsigned overwrite_errors = 0;

endpackage
