// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain on a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic       clk         = 1'b0;
  logic       s_axil_aclk = 1'b0;
  logic [7:0] scan_in     = '0;
  wire  [7:0] scan_out;

  // Both resets stay deasserted, so a clock gate can open during the shift
  // only through its SE pin and a gate that misses scan_en is seen.
  prs_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axis_tvalid  (1'b0),
    .s_axis_tdata   (18'd0),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .m_axis_tvalid  (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (1'b1),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .irq            (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clocks
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) s_axil_aclk = ~s_axil_aclk;

  int   traced [CHAINS];
  int   invert [CHAINS];
  int   cycles;
  logic pattern [CHAINS][];
  logic sampled [CHAINS][];

  // Expected length and polarity of each chain
  initial begin
    int longest;
    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", n), traced[n]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", n), invert[n]))
        $fatal(1, "scan_shift: FAIL no traced length or polarity for chain %0d", n);
      if (traced[n] > longest)
        longest = traced[n];
    end

    // The pattern runs for twice the longest chain, so that each chain
    // is compared over more bits than it holds.
    cycles = 2 * longest + 64;
    for (int n = 0; n < CHAINS; n++) begin
      logic [31:0] state;
      pattern[n] = new[cycles + 1];
      sampled[n] = new[cycles + 1];
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (n + 1));
      for (int k = 1; k <= cycles; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[n][k] = state[0];
      end
    end
  end

  // Shift
  // Bit k is applied before rising edge k and scan_out is read at the
  // falling edge after it, so a chain of L flip-flops returns bit
  // k - L + 1 in slot k.
  initial begin
    int failures;
    failures = 0;
    @(negedge clk);
    for (int n = 0; n < CHAINS; n++)
      scan_in[n] = pattern[n][1];
    for (int k = 1; k <= cycles; k++) begin
      @(negedge clk);
      for (int n = 0; n < CHAINS; n++) begin
        sampled[n][k] = scan_out[n];
        if (k < cycles)
          scan_in[n] = pattern[n][k + 1];
      end
    end

    // Compare
    $display("%-6s %-12s %8s %8s %9s %8s %9s  %s", "chain", "clock", "traced", "inverts",
             "measured", "inverts", "unknowns", "result");
    for (int n = 0; n < CHAINS; n++) begin
      int measured;
      int polarity;
      int unknowns;
      bit pass;
      measured = 0;
      polarity = 0;
      unknowns = 0;

      for (int k = traced[n] > 0 ? traced[n] : 1; k <= cycles; k++)
        if ($isunknown(sampled[n][k]))
          unknowns++;

      // Shortest delay and polarity that explain every filled slot
      for (int delay = 1; delay <= cycles / 2 && measured == 0; delay++)
        for (int sense = 0; sense < 2 && measured == 0; sense++) begin
          bit match;
          match = 1'b1;
          for (int k = delay; k <= cycles && match; k++)
            if (sampled[n][k] !== (pattern[n][k - delay + 1] ^ sense[0]))
              match = 1'b0;
          if (match) begin
            measured = delay;
            polarity = sense;
          end
        end

      pass = measured == traced[n] && polarity == invert[n] && unknowns == 0 && traced[n] > 0;
      if (!pass)
        failures++;
      $display("%-6d %s %8d %8s %9s %8s %9d  %s", n, n < 7 ? "clk         " : "s_axil_aclk ",
               traced[n], invert[n] ? "yes" : "no", measured > 0 ? $sformatf("%0d", measured) : "none",
               measured > 0 ? (polarity ? "yes" : "no") : "-", unknowns, pass ? "PASS" : "FAIL");
    end

    $display("scan_shift: %0d cycles at %0.1f ns on both clocks", cycles, PERIOD);
    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
