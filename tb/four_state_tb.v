// ============================================================================
// four_state_tb.v : control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // The clk period is rounded to 888 ps, so that s_axil_aclk stays exactly
  // 2:1 with it in 1 ps steps.
  parameter HALF   = 0.444;
  parameter CYCLES = 400;

  reg clk            = 1'b0;
  reg s_axil_aclk    = 1'b0;
  reg rst_n          = 1'b0;
  reg s_axil_aresetn = 1'b0;

  wire        m_axis_tvalid;
  wire [9:0]  m_axis_tdata;
  wire        m_axis_tuser;
  wire        m_axis_tlast;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire        s_axil_bvalid;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_arready;
  wire        s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        irq;
  wire [7:0]  scan_out;

  prs_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (1'b0),
    .s_axis_tdata   (18'd0),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  // s_axil_aclk rises with every second rising edge of clk.
  always #(HALF) clk = ~clk;
  initial begin
    #(HALF);
    forever begin
      s_axil_aclk = 1'b1;
      #(2 * HALF);
      s_axil_aclk = 1'b0;
      #(2 * HALF);
    end
  end

  // Checked outputs
  localparam OUTPUTS = 12;

  wire [OUTPUTS - 1:0] unknown = {
    ^m_axis_tvalid === 1'bx, ^m_axis_tdata === 1'bx, ^m_axis_tuser === 1'bx,
    ^m_axis_tlast === 1'bx, ^s_axil_awready === 1'bx, ^s_axil_wready === 1'bx,
    ^s_axil_bvalid === 1'bx, ^s_axil_bresp === 1'bx, ^s_axil_arready === 1'bx,
    ^s_axil_rvalid === 1'bx, ^s_axil_rresp === 1'bx, ^irq === 1'bx
  };

  function [8 * 16 - 1:0] name;
    input integer index;
    case (index)
      11: name = "m_axis_tvalid";
      10: name = "m_axis_tdata";
      9:  name = "m_axis_tuser";
      8:  name = "m_axis_tlast";
      7:  name = "s_axil_awready";
      6:  name = "s_axil_wready";
      5:  name = "s_axil_bvalid";
      4:  name = "s_axil_bresp";
      3:  name = "s_axil_arready";
      2:  name = "s_axil_rvalid";
      1:  name = "s_axil_rresp";
      0:  name = "irq";
    endcase
  endfunction

  integer count [0:OUTPUTS - 1];
  integer first [0:OUTPUTS - 1];
  integer scan_unknown;
  integer cycle;
  integer index;
  integer failures;
  reg [8 * 14 - 1:0] when;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      count[index] = 0;
      first[index] = -1;
    end
    scan_unknown = 0;

    // Resets at their minimum lengths
    // rst_n is sampled low at two rising edges of clk and s_axil_aresetn at
    // one of s_axil_aclk. Both are first sampled high at the third rising
    // edge of clk, which is where the check starts.
    @(posedge clk);
    @(negedge clk);
    s_axil_aresetn = 1'b1;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    // Idle cycles
    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (index = 0; index < OUTPUTS; index = index + 1)
        if (unknown[index]) begin
          if (first[index] < 0)
            first[index] = cycle;
          count[index] = count[index] + 1;
        end
      if (^scan_out === 1'bx)
        scan_unknown = scan_unknown + 1;
    end

    // Summary
    failures = 0;
    $display("%-16s %-12s %14s %9s  %s", "output", "clock", "first unknown", "unknowns", "result");
    for (index = OUTPUTS - 1; index >= 0; index = index - 1) begin
      if (count[index] > 0)
        failures = failures + 1;
      if (first[index] < 0)
        when = "-";
      else
        $sformat(when, "cycle %0d", first[index]);
      $display("%-16s %-12s %14s %9d  %s", name(index), index > 7 ? "clk" : "s_axil_aclk",
               when, count[index], count[index] > 0 ? "FAIL" : "PASS");
    end
    $display("%-16s %-12s %14s %9d  %s", "scan_out", "", "", scan_unknown,
             "not checked, undefined in functional mode");
    $display("four_state: %0d clk cycles after both resets, rst_n 2 clk cycles, s_axil_aresetn 1 s_axil_aclk cycle",
             CYCLES);
    if (failures > 0) begin
      $display("FOUR STATE FAIL: %0d of %0d outputs unknown after reset", failures, OUTPUTS);
      $fatal(1);
    end
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
