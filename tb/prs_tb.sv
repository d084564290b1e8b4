// ============================================================================
// prs_tb.sv : Duisburg-PRS self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module prs_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LATENCY       = 24;
  localparam int FLUSH_ROWS    = 14;
  localparam int RECORD_WORDS  = 10;
  localparam int CONFIG_WORDS  = 102;
  localparam int MAX_STRIPES   = 64;
  localparam int MAX_CONFIGS   = 32;
  localparam int MAX_EXPECTED  = 1 << 16;
  localparam int COMMIT_MARGIN = 8;
  localparam int AXI_TIMEOUT   = 4000;
  localparam int ERROR_LIMIT   = 20;
  localparam int unsigned QUIET = 32'hffff_ffff;

  // stripe flags
  localparam int EXACT        = 1 << 0;
  localparam int REFUSED      = 1 << 1;
  localparam int TUSER_MIDDLE = 1 << 2;
  localparam int TLAST_EARLY  = 1 << 3;
  localparam int TLAST_MISSED = 1 << 4;
  localparam int STRAY        = 1 << 5;
  localparam int CHECK_STATUS = 1 << 6;

  // STATUS bits
  localparam logic [31:0] TUSER_ERR = 32'h001;
  localparam logic [31:0] TLAST_ERR = 32'h002;
  localparam logic [31:0] GAP_ERR   = 32'h004;
  localparam logic [31:0] BANK      = 32'h100;
  localparam logic [31:0] FLUSH     = 32'h200;
  localparam logic [31:0] RECEIVING = 32'h400;

  // register map
  localparam logic [11:0] ID_ADDR         = 12'h000;
  localparam logic [11:0] CTRL_ADDR       = 12'h004;
  localparam logic [11:0] COMMIT_ADDR     = 12'h008;
  localparam logic [11:0] STATUS_ADDR     = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h010;
  localparam logic [11:0] STRIPE_ADDR     = 12'h014;
  localparam logic [11:0] STRENGTH_ADDR   = 12'h018;
  localparam logic [11:0] VAR_THRESH_ADDR = 12'h01c;
  localparam logic [11:0] EPS_ADDR        = 12'h020;
  localparam logic [11:0] SHIFTS_ADDR     = 12'h024;
  localparam logic [11:0] RING_ADDR       = 12'h400;
  localparam logic [31:0] ID_VALUE        = 32'h5052_5301;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // programmed registers, in configuration word order
  localparam int PROGRAMMED = 6;
  localparam logic [11:0] PROG_ADDR  [PROGRAMMED] = '{12'h004, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024};
  localparam logic [31:0] PROG_MASK  [PROGRAMMED] = '{32'h1, 32'h0fff_07ff, 32'h1ff, 32'hffff, 32'hffff, 32'h77};
  localparam logic [31:0] PROG_RESET [PROGRAMMED] = '{32'h1, 32'h0438_0600, 32'h100, 32'hc8, 32'h510, 32'h22};

  // ==========================================================================
  // Clocks and DUT
  // ==========================================================================

  logic clk         = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic rst_n          = 1'b0;
  logic s_axil_aresetn = 1'b0;

  logic        s_axis_tvalid = 1'b0;
  logic [17:0] s_axis_tdata  = '0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        m_axis_tvalid;
  logic [9:0]  m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;
  logic        irq;
  logic [7:0]  scan_out;

  real period_ns = 0.8889;

  // Both clocks come from one loop, so that rising edges of s_axil_aclk fall
  // in the same time step as every second rising edge of clk.
  initial begin
    longint period_ps;
    longint high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    #(period_ns);
    forever begin
      clk = 1'b1;
      s_axil_aclk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      s_axil_aclk = 1'b0;
      #(high_ps * 1ps);
      clk = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  prs_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Shared state
  // ==========================================================================

  typedef struct {
    longint due;
    int     stripe;
    int     index;
  } slot_t;

  longint cycle      = 0;
  longint aclk_cycle = 0;
  slot_t  slots[$];

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string test_name = "workload";
  bit    trace     = 1'b0;
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL %s: %0d errors, stopped", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void finish_test();
    if (slots.size() != 0)
      fail($sformatf("%0d expected output pixels never appeared", slots.size()));
    if (prs_tb_pkg::overwrite_errors != 0)
      fail($sformatf("%0d line-store words overwritten before their last read", prs_tb_pkg::overwrite_errors));
    $display("%s: %0d output pixels checked, %0d writes and %0d reads answered, %0d cycles", test_name,
             output_count, write_count, read_count, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] stripe_words   [2 + MAX_STRIPES * RECORD_WORDS];
  logic [31:0] config_words   [MAX_CONFIGS * CONFIG_WORDS];
  logic [31:0] expected_words [MAX_EXPECTED];

  function automatic int field(int stripe, int index);
    return int'(stripe_words[2 + stripe * RECORD_WORDS + index]);
  endfunction

  function automatic int stripe_count();       return int'(stripe_words[0]); endfunction
  function automatic int width_of(int s);      return field(s, 0); endfunction
  function automatic int height_of(int s);     return field(s, 1); endfunction
  function automatic int kind_of(int s);       return field(s, 2) >> 16; endfunction
  function automatic int seed_of(int s);       return field(s, 2) & 16'hffff; endfunction
  function automatic int config_of(int s);     return field(s, 3); endfunction
  function automatic int base_of(int s);       return field(s, 4); endfunction
  function automatic int unsigned gap_of(int s); return stripe_words[2 + s * RECORD_WORDS + 5]; endfunction
  function automatic int pause_of(int s);      return field(s, 6); endfunction
  function automatic int flags_of(int s);      return field(s, 7); endfunction
  function automatic int error_row_of(int s);  return field(s, 9) >> 16; endfunction
  function automatic int error_col_of(int s);  return field(s, 9) & 16'hffff; endfunction

  function automatic int rows_of(int s);
    return field(s, 8) != 0 ? field(s, 8) : height_of(s);
  endfunction

  function automatic logic [31:0] config_word(int config_index, int index);
    return config_words[config_index * CONFIG_WORDS + index];
  endfunction

  function automatic logic [9:0] expected_pixel(int s, int index);
    logic [31:0] word;
    word = expected_words[base_of(s) + index / 3];
    return word[(index % 3) * 10 +: 10];
  endfunction

  // ==========================================================================
  // Input images
  // ==========================================================================

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb_352d;
    value = value ^ (value >> 15);
    value = value * 32'h846c_a68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // Same integer recipe as image() in gen_cases.py
  function automatic logic [17:0] pixel_of(int kind, int seed, int r, int c);
    logic [31:0] key;
    logic [31:0] hash;
    logic [31:0] block;
    int row, dx, dy, e, luma, mask;
    key  = 32'(seed) * 32'h9e37_79b1;
    hash = mix(key ^ (32'(r) << 11) ^ 32'(c));
    case (kind)
      0: begin
        row = r + (seed * 37) % 300;
        dx  = c - (600 + (seed * 53) % 400);
        dy  = row - 300;
        e   = dx * dx / 2756 + dy * dy / 4225;
        if (e < 64) begin
          luma = 560 + (dx >>> 4) - (dy >>> 3) - 3 * e + int'(hash & 31) - 16;
          if (((hash >> 8) & 63) == 0)
            luma -= 90;
          mask = (e < 48 ? 228 : 228 - (e - 48) * 12) + int'((hash >> 16) & 15) - 8;
        end else if (e < 96) begin
          if ((c * 13 + row * 5) % 17 < 4)
            luma = 90 + int'((hash >> 4) & 63);
          else
            luma = 260 + int'((hash >> 4) & 127);
          mask = 20 + int'((hash >> 16) & 15);
        end else begin
          luma = 300 + (c >>> 2) + (row >>> 1) + int'((hash >> 4) & 63) - 32;
          mask = int'((hash >> 16) & 15);
        end
      end
      1: begin
        luma = int'(hash & 1023);
        mask = int'((hash >> 10) & 255);
      end
      2: begin
        block = mix(key ^ (32'(r >> 1) << 11) ^ 32'(c >> 1));
        luma  = block[0] ? 1023 : block[1] ? 0 : int'((block >> 2) & 1023);
        mask  = block[12] ? 255 : block[13] ? 0 : int'((block >> 14) & 255);
      end
      default: begin
        if ((hash & 31) == 0)
          luma = hash[5] ? 1023 : 0;
        else
          luma = 512 + int'((hash >> 6) & 7);
        mask = 128 + int'((hash >> 16) & 127);
      end
    endcase
    return {8'(clamp(mask, 0, 255)), 10'(clamp(luma, 0, 1023))};
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // driver tags that travel with the pixel pins
  int tag_stripe   = 0;
  int tag_row      = 0;
  int tag_col      = 0;
  bit tag_expected = 1'b0;
  bit tag_final    = 1'b0;

  longint started_at     [MAX_STRIPES];
  longint last_pixel_at  [MAX_STRIPES];
  longint output_count   = 0;
  longint first_output   = -1;
  longint last_output    = -1;

  // core reset episode: first edge sampled low, first edge sampled high
  longint core_low_at   = -1;
  longint core_high_at  = -1;
  int     core_low_run  = 0;
  bit     outputs_armed = 1'b0;

  // every core reset so far, high edge -1 while it lasts
  longint episode_low  [$];
  longint episode_high [$];

  function automatic void check_slot(slot_t slot, bit tolerant);
    int w;
    int r;
    int c;
    logic [9:0] value;
    w = width_of(slot.stripe);
    r = slot.index / w;
    c = slot.index % w;
    value = expected_pixel(slot.stripe, slot.index);
    if (m_axis_tvalid !== 1'b1) begin
      if (!tolerant)
        fail($sformatf("stripe %0d pixel (%0d, %0d) missing: expected %03x, m_axis_tvalid %b",
                       slot.stripe, r, c, value, m_axis_tvalid));
      return;
    end
    if (m_axis_tdata !== value || m_axis_tuser !== (slot.index == 0) || m_axis_tlast !== (c == w - 1))
      fail($sformatf("stripe %0d pixel (%0d, %0d): expected %03x user %0d last %0d, seen %03x user %b last %b",
                     slot.stripe, r, c, value, slot.index == 0, c == w - 1, m_axis_tdata, m_axis_tuser,
                     m_axis_tlast));
    output_count++;
    if (first_output < 0)
      first_output = cycle;
    last_output = cycle;
  endfunction

  function automatic void monitor_pixels();
    // core reset
    if (rst_n !== 1'b1) begin
      if (core_low_run == 0) begin
        core_low_at = cycle;
        episode_low.push_back(cycle);
        episode_high.push_back(-1);
        reset_mirror();
        board_reset_event(1'b1);
        if (trace)
          $display("trace cycle %0d: rst_n sampled low", cycle);
      end
      core_low_run++;
    end else if (core_low_run != 0) begin
      core_high_at = cycle;
      episode_high[episode_high.size() - 1] = cycle;
      board_reset_event(1'b0);
      if (trace)
        $display("trace cycle %0d: rst_n sampled high", cycle);
      core_low_run = 0;
    end

    // output side
    if (core_low_at >= 0 && cycle == core_low_at + 2) begin
      if (outputs_armed && slots.size() != 0 && slots[0].due == cycle)
        check_slot(slots[0], 1'b1);
      slots.delete();
      outputs_armed = 1'b1;
    end else if (outputs_armed) begin
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid is unknown");
      if (m_axis_tvalid === 1'b0 && {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== 12'd0)
        fail($sformatf("m_axis_tdata %03x tuser %b tlast %b while m_axis_tvalid is low", m_axis_tdata,
                       m_axis_tuser, m_axis_tlast));
      if (slots.size() != 0 && slots[0].due == cycle) begin
        check_slot(slots[0], 1'b0);
        void'(slots.pop_front());
      end else if (m_axis_tvalid === 1'b1) begin
        if (slots.size() != 0)
          fail($sformatf("unexpected output pixel %03x user %b last %b; next is stripe %0d index %0d due at cycle %0d",
                         m_axis_tdata, m_axis_tuser, m_axis_tlast, slots[0].stripe, slots[0].index, slots[0].due));
        else
          fail($sformatf("unexpected output pixel %03x user %b last %b, none due",
                         m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end
    end

    // input side
    if (rst_n === 1'b1 && s_axis_tvalid && tag_expected) begin
      int w;
      w = width_of(tag_stripe);
      if (tag_row == 0 && tag_col == 0) begin
        started_at[tag_stripe] = cycle;
        if (trace)
          $display("trace cycle %0d: stripe %0d starts, %0d x %0d, configuration %0d", cycle, tag_stripe,
                   width_of(tag_stripe), height_of(tag_stripe), config_of(tag_stripe));
      end
      if (tag_row >= FLUSH_ROWS)
        slots.push_back('{cycle + LATENCY, tag_stripe, (tag_row - FLUSH_ROWS) * w + tag_col});
      if (tag_final) begin
        last_pixel_at[tag_stripe] = cycle;
        for (int i = 0; i < FLUSH_ROWS * w; i++)
          slots.push_back('{cycle + 1 + i + LATENCY, tag_stripe, (height_of(tag_stripe) - FLUSH_ROWS) * w + i});
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // AXI4-Lite sampling and protocol
  // --------------------------------------------------------------------------

  typedef struct {
    logic awready, wready, bvalid, bready, arready, rvalid, rready, irq;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    bit aw_hs, w_hs, b_hs, ar_hs, r_hs;
  } axi_sample_t;

  axi_sample_t smp;
  axi_sample_t previous;
  longint aw_count = 0, w_count = 0, b_count = 0, ar_count = 0, r_count = 0;
  longint axi_low_at  = -1;
  longint axi_low_cycle = -1;
  longint axi_high_at = -1;
  int     axi_low_run = 0;
  bit     axi_armed   = 1'b0;
  bit          previous_awvalid = 1'b0;
  bit          previous_wvalid  = 1'b0;
  bit          previous_arvalid = 1'b0;
  logic [11:0] last_awaddr, last_araddr;
  logic [31:0] last_wdata;
  logic [3:0]  last_wstrb;

  // handshake cycles of the transfers not yet answered, and the cycle in
  // which the latest response was first shown
  longint aw_taken [$];
  longint w_taken  [$];
  longint ar_taken [$];
  longint b_shown_at = -1;
  longint r_shown_at = -1;

  // A transfer meets a core reset when it was taken before the reset ended
  // and its response was not shown before the reset began.
  function automatic bit core_reset_met(longint taken, longint shown, output longint low_at,
                                        output longint high_at);
    for (int i = episode_low.size() - 1; i >= 0; i--) begin
      if (episode_high[i] >= 0 && taken >= episode_high[i])
        break;
      if (shown >= episode_low[i]) begin
        low_at  = episode_low[i];
        high_at = episode_high[i];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Such a transfer ends SLVERR. OKAY is allowed only for a response shown
  // by cycle k + 6, from a core that acted before its reset did.
  function automatic void judge_core_reset_response(string what, longint taken, longint shown,
                                                    logic [1:0] resp);
    longint low_at;
    longint high_at;
    if (!core_reset_met(taken, shown, low_at, high_at))
      return;
    if (resp === OKAY && shown > low_at + 6)
      fail($sformatf("%s taken at %0d answered OKAY at %0d, after rst_n sampled low from %0d to %0d; expected SLVERR",
                     what, taken, shown, low_at, high_at < 0 ? cycle : high_at - 1));
    else if (resp !== OKAY && resp !== SLVERR)
      fail($sformatf("%s taken at %0d across rst_n answered %b", what, taken, resp));
  endfunction

  function automatic void monitor_axi();
    aclk_cycle++;
    previous = smp;
    smp.awready = s_axil_awready;
    smp.wready  = s_axil_wready;
    smp.bvalid  = s_axil_bvalid;
    smp.bready  = s_axil_bready;
    smp.arready = s_axil_arready;
    smp.rvalid  = s_axil_rvalid;
    smp.rready  = s_axil_rready;
    smp.irq     = irq;
    smp.bresp   = s_axil_bresp;
    smp.rresp   = s_axil_rresp;
    smp.rdata   = s_axil_rdata;
    smp.aw_hs   = s_axil_awvalid && s_axil_awready === 1'b1;
    smp.w_hs    = s_axil_wvalid && s_axil_wready === 1'b1;
    smp.b_hs    = s_axil_bvalid === 1'b1 && s_axil_bready;
    smp.ar_hs   = s_axil_arvalid && s_axil_arready === 1'b1;
    smp.r_hs    = s_axil_rvalid === 1'b1 && s_axil_rready;

    // register interface reset
    if (s_axil_aresetn !== 1'b1) begin
      if (axi_low_run == 0) begin
        axi_low_at    = aclk_cycle;
        board_reset_event(1'b0);
        axi_low_cycle = cycle;
        aw_count = 0;
        w_count  = 0;
        b_count  = 0;
        ar_count = 0;
        r_count  = 0;
        aw_taken.delete();
        w_taken.delete();
        ar_taken.delete();
      end
      axi_low_run++;
      previous_awvalid = 1'b0;
      previous_wvalid  = 1'b0;
      previous_arvalid = 1'b0;
      if (aclk_cycle >= axi_low_at + 3 && (smp.bvalid !== 1'b0 || smp.rvalid !== 1'b0 || smp.irq !== 1'b0))
        fail($sformatf("bvalid %b rvalid %b irq %b in the register interface reset", smp.bvalid, smp.rvalid, smp.irq));
      if (smp.aw_hs || smp.w_hs || smp.ar_hs)
        fail("AXI4-Lite handshake while s_axil_aresetn is asserted");
      return;
    end
    if (axi_low_run != 0) begin
      axi_high_at = aclk_cycle;
      board_reset_event(1'b0);
      axi_low_run = 0;
      axi_armed   = 1'b1;
    end
    if (!axi_armed)
      return;
    if (aclk_cycle <= axi_high_at + 1 && axi_low_at + 3 <= axi_high_at + 1 &&
        (smp.bvalid !== 1'b0 || smp.rvalid !== 1'b0 || smp.irq !== 1'b0))
      fail($sformatf("bvalid %b rvalid %b irq %b in the register interface reset", smp.bvalid, smp.rvalid, smp.irq));
    if (aclk_cycle == axi_high_at && (smp.aw_hs || smp.w_hs || smp.ar_hs))
      fail("AXI4-Lite handshake in the first cycle s_axil_aresetn is sampled high");

    // unknown outputs
    if ($isunknown({smp.awready, smp.wready, smp.bvalid, smp.arready, smp.rvalid, smp.irq}))
      fail("AXI4-Lite control output or irq unknown");
    if (smp.bvalid === 1'b1 && $isunknown(smp.bresp))
      fail("bresp unknown");
    if (smp.rvalid === 1'b1 && $isunknown({smp.rresp, smp.rdata}))
      fail("rresp or rdata unknown");

    // slave: VALID held until the handshake, payload stable
    if (aclk_cycle > axi_high_at + 1) begin
      if (previous.bvalid === 1'b1 && !previous.b_hs && (smp.bvalid !== 1'b1 || smp.bresp !== previous.bresp))
        fail("bvalid dropped or bresp changed before bready");
      if (previous.rvalid === 1'b1 && !previous.r_hs &&
          (smp.rvalid !== 1'b1 || smp.rresp !== previous.rresp || smp.rdata !== previous.rdata))
        fail("rvalid dropped or rdata changed before rready");
    end

    // master: the same rules for the testbench's own requests
    if (previous_awvalid && !previous.aw_hs && (!s_axil_awvalid || s_axil_awaddr != last_awaddr))
      fail("testbench dropped awvalid or changed awaddr before awready");
    if (previous_wvalid && !previous.w_hs && (!s_axil_wvalid || s_axil_wdata != last_wdata || s_axil_wstrb != last_wstrb))
      fail("testbench dropped wvalid or changed wdata before wready");
    if (previous_arvalid && !previous.ar_hs && (!s_axil_arvalid || s_axil_araddr != last_araddr))
      fail("testbench dropped arvalid or changed araddr before arready");
    previous_awvalid = s_axil_awvalid;
    previous_wvalid  = s_axil_wvalid;
    previous_arvalid = s_axil_arvalid;
    last_awaddr = s_axil_awaddr;
    last_wdata  = s_axil_wdata;
    last_wstrb  = s_axil_wstrb;
    last_araddr = s_axil_araddr;

    // exactly one response per request
    if (smp.aw_hs)
      aw_count++;
    if (smp.w_hs)
      w_count++;
    if (smp.ar_hs)
      ar_count++;
    if (smp.b_hs) begin
      b_count++;
      if (b_count > aw_count || b_count > w_count)
        fail("write response without an outstanding write");
    end
    if (smp.r_hs) begin
      r_count++;
      if (r_count > ar_count)
        fail("read response without an outstanding read");
    end

    // no handshake from cycle k + 2 of a core reset through cycle e + 1
    if ((smp.aw_hs || smp.w_hs || smp.ar_hs) && core_low_at >= 0 && cycle >= core_low_at + 2 &&
        (core_low_run != 0 || cycle <= core_high_at + 1))
      fail($sformatf("AXI4-Lite handshake (aw %b w %b ar %b) at cycle k + %0d of rst_n, sampled low from %0d%s",
                     smp.aw_hs, smp.w_hs, smp.ar_hs, cycle - core_low_at, core_low_at,
                     core_low_run != 0 ? "" : $sformatf(" to %0d", core_high_at - 1)));

    // responses of transfers that met a core reset
    if (smp.aw_hs)
      aw_taken.push_back(cycle);
    if (smp.w_hs)
      w_taken.push_back(cycle);
    if (smp.ar_hs)
      ar_taken.push_back(cycle);
    if (smp.bvalid === 1'b1 && !(previous.bvalid === 1'b1 && !previous.b_hs)) begin
      b_shown_at = cycle;
      if (aw_taken.size() != 0 && w_taken.size() != 0) begin
        longint aw_at;
        longint w_at;
        aw_at = aw_taken.pop_front();
        w_at  = w_taken.pop_front();
        judge_core_reset_response("write", aw_at < w_at ? aw_at : w_at, cycle, smp.bresp);
      end
    end
    if (smp.rvalid === 1'b1 && !(previous.rvalid === 1'b1 && !previous.r_hs)) begin
      r_shown_at = cycle;
      if (ar_taken.size() != 0)
        judge_core_reset_response("read", ar_taken.pop_front(), cycle, smp.rresp);
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    monitor_pixels();
    if (s_axil_aclk)
      monitor_axi();
    prs_tb_pkg::core_reset_held = rst_n !== 1'b1 || (core_high_at >= 0 && cycle <= core_high_at + 3);
    if (prs_tb_pkg::core_reset_held)
      prs_tb_pkg::core_reset_cycles++;
  end

  // ==========================================================================
  // Register scoreboard
  // ==========================================================================

  // Every write answered OKAY updates this copy of the registers and of both
  // table banks, and every read answered OKAY is compared with it, in every
  // run. A word keeps each value that it may hold: a write that met a reset
  // may or may not have acted, and a read then settles it. A read that
  // overlaps a write of its address may return the value before or after it.
  // While a commit is pending the idle bank is not known, so a table read
  // may return the entry of either bank.
  localparam int BOARD_FIELDS = 10;
  localparam int BOARD_KEYS   = BOARD_FIELDS + 2 * 96;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } flight_t;

  logic [31:0] board        [BOARD_KEYS][$];
  logic [31:0] board_before [BOARD_KEYS][$];
  longint      board_at     [BOARD_KEYS];
  flight_t     flights[$];
  int          board_idle;
  bit          board_pending;
  bit          board_unsure;
  longint      board_commit_at;
  int          reset_epoch = 0;

  function automatic bit board_table(logic [11:0] addr);
    return addr >= RING_ADDR && addr < RING_ADDR + 12'h180;
  endfunction

  function automatic logic [31:0] board_mask(logic [11:0] addr);
    if (board_table(addr))
      return 32'h1ff;
    if (addr == ID_ADDR)
      return 32'hffff_ffff;
    if (addr == IRQ_ENABLE_ADDR)
      return 32'h7;
    for (int i = 0; i < PROGRAMMED; i++)
      if (addr == PROG_ADDR[i])
        return PROG_MASK[i];
    return 32'h0;
  endfunction

  function automatic int board_key(logic [11:0] addr, int bank);
    if (board_table(addr))
      return BOARD_FIELDS + 96 * bank + int'((addr - RING_ADDR) >> 2);
    return int'(addr >> 2);
  endfunction

  function automatic bit board_has(logic [31:0] values[$], logic [31:0] value);
    foreach (values[i])
      if (values[i] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void board_reset();
    for (int key = 0; key < BOARD_KEYS; key++) begin
      board[key].delete();
      board_before[key].delete();
      board_at[key] = -1;
    end

    // Each word is assigned, not pushed. Verilator 5.046 carries the queue of
    // a push_back on an element with a computed index from one loop pass to
    // the next, which left every word holding the reset values before it.
    board[ID_ADDR >> 2]         = '{ID_VALUE};
    board[IRQ_ENABLE_ADDR >> 2] = '{32'h0};
    for (int i = 0; i < PROGRAMMED; i++)
      board[PROG_ADDR[i] >> 2] = '{PROG_RESET[i]};
    for (int i = 0; i < 96; i++) begin
      board[BOARD_FIELDS + i]      = '{32'(default_entry(i))};
      board[BOARD_FIELDS + 96 + i] = '{32'(default_entry(i))};
    end
    board_idle      = 1;
    board_pending   = 1'b0;
    board_unsure    = 1'b0;
    board_commit_at = -1;
  endfunction

  // Both edges of either reset start a new epoch, and a request that spans
  // two epochs met a reset. A core reset clears the registers.
  function automatic void board_reset_event(bit core_low);
    reset_epoch++;
    if (core_low)
      board_reset();
  endfunction

  function automatic bit board_met_reset(int epoch);
    return epoch != reset_epoch || rst_n !== 1'b1 || s_axil_aresetn !== 1'b1;
  endfunction

  function automatic bit board_commit_flying();
    foreach (flights[f])
      if (flights[f].addr[11:2] == COMMIT_ADDR[11:2])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit board_bank_known();
    return !board_pending && !board_unsure && !board_commit_flying();
  endfunction

  // A programmed write answered OKAY shows that COMMIT read 0 when it was
  // decoded, so a pending commit has switched the banks.
  function automatic void board_commit_done();
    if (!board_pending)
      return;
    board_pending   = 1'b0;
    board_commit_at = cycle;
    if (!board_unsure)
      board_idle ^= 1;
  endfunction

  // Called once per write, when it is answered or when a reset drops it.
  // `acted` is 1 when the write took effect, 0 when it did not and 2 when
  // either is possible. Address bits [1:0] select no register, so the word
  // that holds the address is written.
  function automatic void board_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int acted);
    logic [31:0] mask;
    logic [31:0] merged;
    logic [31:0] values[$];
    int          keys[$];
    if (acted == 0)
      return;
    addr[1:0] = 2'd0;
    if (addr == COMMIT_ADDR) begin
      if (strb[0] && data[0]) begin
        if (board_pending || acted == 2)
          board_unsure = 1'b1;
        board_pending   = 1'b1;
        board_commit_at = cycle;
      end
      return;
    end
    mask = board_mask(addr);
    if (mask == 0 || addr == ID_ADDR)
      return;
    if (addr != IRQ_ENABLE_ADDR && acted == 1)
      board_commit_done();
    if (board_table(addr) && !board_bank_known()) begin
      keys.push_back(board_key(addr, 0));
      keys.push_back(board_key(addr, 1));
    end else begin
      keys.push_back(board_key(addr, board_idle));
    end
    foreach (keys[k]) begin
      values.delete();
      foreach (board[keys[k]][i]) begin
        merged = merge(board[keys[k]][i], data, strb) & mask;
        if (addr == STRIPE_ADDR && acted == 1 && !valid_stripe(merged))
          continue;
        if (!board_has(values, merged))
          values.push_back(merged);
      end
      if (values.size() == 0) begin
        fail($sformatf("write %08x strobes %b to STRIPE answered OKAY, leaving %08x", data, strb, merged));
        values.push_back(merged);
      end
      if (acted == 2 || keys.size() > 1)
        foreach (board[keys[k]][i])
          if (!board_has(values, board[keys[k]][i]))
            values.push_back(board[keys[k]][i]);
      board_before[keys[k]] = board[keys[k]];
      board[keys[k]]        = values;
      board_at[keys[k]]     = cycle;
    end
  endfunction

  // Called once per read answered OKAY that met no reset.
  function automatic void board_read(logic [11:0] addr, logic [31:0] data, longint accepted_at);
    logic [31:0] mask;
    logic [31:0] allowed[$];
    int          keys[$];
    bit          settled;
    addr[1:0] = 2'd0;
    if (addr == COMMIT_ADDR || addr == STATUS_ADDR) begin
      if (accepted_at <= board_commit_at || board_commit_flying())
        return;
      if (addr == COMMIT_ADDR && data[0] === 1'b0)
        board_commit_done();
      if (addr == COMMIT_ADDR && data[0] === 1'b1 && !board_pending) begin
        board_pending = 1'b1;
        board_unsure  = 1'b1;
      end
      if (addr == STATUS_ADDR && board_bank_known() && data[8] !== 1'(board_idle ^ 1))
        fail($sformatf("STATUS.BANK %b after the last commit cleared, expected %0d", data[8], board_idle ^ 1));
      if (addr == STATUS_ADDR && !board_pending && board_unsure) begin
        board_idle   = data[8] ? 0 : 1;
        board_unsure = 1'b0;
      end
      return;
    end
    mask = board_mask(addr);
    if (mask == 0)
      return;
    if (board_table(addr) && !board_bank_known()) begin
      keys.push_back(board_key(addr, 0));
      keys.push_back(board_key(addr, 1));
    end else begin
      keys.push_back(board_key(addr, board_table(addr) ? board_idle : 0));
    end
    settled = keys.size() == 1;
    foreach (keys[k]) begin
      foreach (board[keys[k]][i])
        if (!board_has(allowed, board[keys[k]][i]))
          allowed.push_back(board[keys[k]][i]);
      if (board_at[keys[k]] >= accepted_at) begin
        settled = 1'b0;
        foreach (board_before[keys[k]][i])
          if (!board_has(allowed, board_before[keys[k]][i]))
            allowed.push_back(board_before[keys[k]][i]);
      end
      foreach (flights[f])
        if (flights[f].addr[11:2] == addr[11:2]) begin
          settled = 1'b0;
          foreach (board[keys[k]][i])
            allowed.push_back(merge(board[keys[k]][i], flights[f].data, flights[f].strb) & mask);
        end
    end
    if (board_has(allowed, data & mask)) begin
      if (settled && allowed.size() > 1) begin
        board[keys[0]] = '{data & mask};
      end
      return;
    end
    fail($sformatf("read of %03x returned %08x, the scoreboard holds %08x%s", addr, data & mask, allowed[0],
                   allowed.size() > 1 ? $sformatf(" and %0d more", allowed.size() - 1) : ""));
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int ready_mode  = 0;  // 0 ready tied high, 1 one cycle after valid, 2 random
  int master_mode = 0;  // 0 address and data together, 2 random skew
  bit ready_by_test = 1'b0;  // bready and rready left to the test
  int axi_generation = 0;  // advanced by every s_axil_aresetn; requests of an older one are dropped
  bit write_busy  = 1'b0;
  bit read_busy   = 1'b0;

  // Drive point: the falling edge of clk after a rising edge of s_axil_aclk
  task automatic axi_step();
    do
      @(negedge clk);
    while (s_axil_aclk !== 1'b1);
  endtask

  // bready and rready
  initial begin
    forever begin
      axi_step();
      if (s_axil_aresetn !== 1'b1) begin
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
      end else if (!ready_by_test) begin
        case (ready_mode)
          0: begin
            s_axil_bready = 1'b1;
            s_axil_rready = 1'b1;
          end
          1: begin
            s_axil_bready = smp.bvalid === 1'b1 && !smp.b_hs;
            s_axil_rready = smp.rvalid === 1'b1 && !smp.r_hs;
          end
          default: begin
            s_axil_bready = $urandom_range(0, 2) == 0;
            s_axil_rready = $urandom_range(0, 2) == 0;
          end
        endcase
      end
    end
  end

  longint write_count = 0;
  longint read_count  = 0;
  longint last_write_taken;
  longint last_write_accepted;
  longint last_write_shown;
  longint last_write_response;
  longint last_read_accepted;
  longint last_read_shown;
  longint last_read_response;

  // Effect of an answered write for board_write. Only a write taken from the
  // first cycle that samples rst_n high survives the last core reset, since
  // the reset clears even a write that it met and that answered OKAY.
  function automatic int write_acted(logic [1:0] resp, longint taken);
    if (resp !== OKAY)
      return 0;
    if (episode_high[episode_high.size() - 1] < 0 || taken < episode_high[episode_high.size() - 1])
      return 0;
    return 1;
  endfunction

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit responded);
    int  aw_wait;
    int  w_wait;
    int  waited;
    int  generation;
    bit  aw_done;
    bit  w_done;
    axi_step();
    while (write_busy || axi_low_run != 0)
      axi_step();
    generation = axi_generation;
    write_busy = 1'b1;
    aw_wait    = master_mode == 2 ? $urandom_range(0, 3) : 0;
    w_wait     = master_mode == 2 ? $urandom_range(0, 3) : 0;
    aw_done    = 1'b0;
    w_done     = 1'b0;
    responded  = 1'b0;
    resp       = 2'bxx;
    waited     = 0;
    last_write_taken    = -1;
    last_write_accepted = -1;
    last_write_shown    = -1;
    last_write_response = -1;
    flights.push_back('{addr, data, strb});

    // address and data
    while (!(aw_done && w_done) && generation == axi_generation) begin
      if (!aw_done && !s_axil_awvalid) begin
        if (aw_wait == 0) begin
          s_axil_awvalid = 1'b1;
          s_axil_awaddr  = addr;
        end else begin
          aw_wait--;
        end
      end
      if (!w_done && !s_axil_wvalid) begin
        if (w_wait == 0) begin
          s_axil_wvalid = 1'b1;
          s_axil_wdata  = data;
          s_axil_wstrb  = strb;
        end else begin
          w_wait--;
        end
      end
      axi_step();
      if (generation != axi_generation)
        break;
      if (s_axil_awvalid && smp.aw_hs) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr  = 12'($urandom);
      end
      if (s_axil_wvalid && smp.w_hs) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata  = $urandom;
        s_axil_wstrb  = 4'($urandom);
      end
      if ((aw_done || w_done) && last_write_taken < 0)
        last_write_taken = cycle;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %03x not accepted", addr));
        break;
      end
    end
    if (aw_done && w_done && generation == axi_generation)
      last_write_accepted = cycle;

    // response
    waited = 0;
    while (aw_done && w_done && generation == axi_generation) begin
      axi_step();
      if (generation != axi_generation)
        break;
      if (smp.b_hs) begin
        resp = smp.bresp;
        responded = 1'b1;
        write_count++;
        last_write_shown    = b_shown_at;
        last_write_response = cycle;
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %03x got no response", addr));
        break;
      end
    end
    void'(flights.pop_front());
    if (responded)
      board_write(addr, data, strb, write_acted(resp, last_write_taken));
    else
      board_write(addr, data, strb, aw_done && w_done ? 2 : 0);
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit responded);
    int ar_wait;
    int waited;
    int generation;
    int epoch;
    bit ar_done;
    axi_step();
    while (read_busy || axi_low_run != 0)
      axi_step();
    generation = axi_generation;
    read_busy = 1'b1;
    ar_wait   = master_mode == 2 ? $urandom_range(0, 3) : 0;
    ar_done   = 1'b0;
    responded = 1'b0;
    resp      = 2'bxx;
    data      = 'x;
    waited    = 0;
    last_read_accepted = -1;
    last_read_shown    = -1;
    last_read_response = -1;
    epoch = reset_epoch;

    while (!ar_done && generation == axi_generation) begin
      if (!s_axil_arvalid) begin
        if (ar_wait == 0) begin
          s_axil_arvalid = 1'b1;
          s_axil_araddr  = addr;
        end else begin
          ar_wait--;
        end
      end
      axi_step();
      if (generation != axi_generation)
        break;
      if (s_axil_arvalid && smp.ar_hs) begin
        ar_done = 1'b1;
        s_axil_arvalid = 1'b0;
        s_axil_araddr  = 12'($urandom);
        last_read_accepted = cycle;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03x not accepted", addr));
        break;
      end
    end

    waited = 0;
    while (ar_done && generation == axi_generation) begin
      axi_step();
      if (generation != axi_generation)
        break;
      if (smp.r_hs) begin
        resp = smp.rresp;
        data = smp.rdata;
        responded = 1'b1;
        read_count++;
        last_read_shown    = r_shown_at;
        last_read_response = cycle;
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03x got no response", addr));
        break;
      end
    end
    if (responded && resp === OKAY && !board_met_reset(epoch))
      board_read(addr, data, last_read_accepted);
    read_busy = 1'b0;
  endtask

  // The second write is offered as soon as the first is accepted, so the
  // engine takes it at the earliest cycle that it allows, before or with the
  // first response. The scoreboard and the reads that follow then show
  // whether the first write was complete by then.
  task automatic write_pair(input logic [11:0] first_addr, input logic [31:0] first_data,
                            input logic [3:0] first_strb, input logic [11:0] second_addr,
                            input logic [31:0] second_data, input logic [3:0] second_strb);
    logic [11:0] addr [2];
    logic [31:0] data [2];
    logic [3:0]  strb [2];
    int          aw_sent;
    int          w_sent;
    int          answered;
    int          waited;
    addr = '{first_addr, second_addr};
    data = '{first_data, second_data};
    strb = '{first_strb, second_strb};
    axi_step();
    while (write_busy || axi_low_run != 0)
      axi_step();
    write_busy = 1'b1;
    for (int i = 0; i < 2; i++)
      flights.push_back('{addr[i], data[i], strb[i]});
    aw_sent  = 0;
    w_sent   = 0;
    answered = 0;
    waited   = 0;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = addr[0];
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data[0];
    s_axil_wstrb   = strb[0];
    while (answered < 2 && waited < 2 * AXI_TIMEOUT) begin
      axi_step();
      waited++;
      if (s_axil_awvalid && smp.aw_hs) begin
        aw_sent++;
        s_axil_awvalid = aw_sent < 2;
        s_axil_awaddr  = aw_sent < 2 ? addr[1] : 12'($urandom);
      end
      if (s_axil_wvalid && smp.w_hs) begin
        w_sent++;
        s_axil_wvalid = w_sent < 2;
        s_axil_wdata  = w_sent < 2 ? data[1] : $urandom;
        s_axil_wstrb  = w_sent < 2 ? strb[1] : 4'($urandom);
      end
      if (smp.b_hs) begin
        if (smp.bresp !== OKAY)
          fail($sformatf("write %0d of a pair to %03x: response %b", answered, addr[answered], smp.bresp));
        void'(flights.pop_front());
        board_write(addr[answered], data[answered], strb[answered], smp.bresp === OKAY ? 1 : 0);
        if (trace)
          $display("trace cycle %0d: write %0d of a pair answered, %0d addresses and %0d data taken", cycle,
                   answered, aw_sent, w_sent);
        write_count++;
        last_write_response = cycle;
        answered++;
      end
    end
    if (answered < 2)
      fail($sformatf("write pair to %03x and %03x got %0d responses", addr[0], addr[1], answered));
    write_busy = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Register access with checks
  // --------------------------------------------------------------------------

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf,
                           input logic [1:0] expect_resp = OKAY);
    logic [1:0] resp;
    bit responded;
    axi_write(addr, data, strb, resp, responded);
    if (responded && resp !== expect_resp)
      fail($sformatf("write %08x strobes %b to %03x: response %b, expected %b", data, strb, addr, resp, expect_resp));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data,
                          input logic [1:0] expect_resp = OKAY);
    logic [1:0] resp;
    bit responded;
    axi_read(addr, data, resp, responded);
    if (responded && resp !== expect_resp)
      fail($sformatf("read of %03x: response %b, expected %b", addr, resp, expect_resp));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what = "");
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s register %03x reads %08x, expected %08x under mask %08x", what, addr, data, value, mask));
  endtask

  // ==========================================================================
  // Register mirror and stripe configuration
  // ==========================================================================

  logic [31:0] programmed [PROGRAMMED];
  logic [8:0]  tables [2][96];
  int          active_bank;
  logic [31:0] irq_enable;
  int          committed_config;
  bit          commit_pending;
  logic [31:0] expected_errors;

  function automatic logic [8:0] default_entry(int index);
    return 9'((256 - 16 * (index % 16)) >> ((index / 16) >> 1));
  endfunction

  function automatic void reset_mirror();
    for (int i = 0; i < PROGRAMMED; i++)
      programmed[i] = PROG_RESET[i];
    for (int i = 0; i < 96; i++) begin
      tables[0][i] = default_entry(i);
      tables[1][i] = default_entry(i);
    end
    active_bank      = 0;
    irq_enable       = 0;
    committed_config = 0;
    commit_pending   = 1'b0;
    expected_errors  = 0;
  endfunction

  task automatic wait_commit_clear(input int limit = 200);
    logic [31:0] data;
    for (int i = 0; i < limit && !abandon; i++) begin
      read_reg(COMMIT_ADDR, data);
      if (data[0] === 1'b0) begin
        if (commit_pending) begin
          active_bank ^= 1;
          commit_pending = 1'b0;
        end
        return;
      end
    end
    if (!abandon)
      fail("COMMIT never cleared");
  endtask

  // Writes what differs from the mirror, then commits.
  task automatic program_config(input int config_index, input bit poll = 1'b1);
    logic [31:0] value;
    if (poll)
      wait_commit_clear();
    for (int i = 0; i < PROGRAMMED && !abandon; i++) begin
      value = config_word(config_index, i);
      if (value != programmed[i]) begin
        write_reg(PROG_ADDR[i], value);
        programmed[i] = value;
      end
    end
    for (int i = 0; i < 96 && !abandon; i++) begin
      value = config_word(config_index, PROGRAMMED + i);
      if (value[8:0] != tables[active_bank ^ 1][i]) begin
        write_reg(RING_ADDR + 12'(4 * i), value);
        tables[active_bank ^ 1][i] = value[8:0];
      end
    end
    if (abandon)
      return;
    write_reg(COMMIT_ADDR, 32'h1);
    commit_pending   = 1'b1;
    committed_config = config_index;
    if (trace)
      $display("trace cycle %0d: configuration %0d committed", cycle, config_index);
  endtask

  bit     config_ready    [MAX_STRIPES];
  longint config_ready_at [MAX_STRIPES];
  bit     abandon = 1'b0;

  bit configurator_active = 1'b0;

  task automatic configure_stripes(input int first, input int last);
    int previous_stripe;
    configurator_active = 1'b1;
    for (int s = first; s <= last && !abandon; s++) begin
      if (config_of(s) == committed_config) begin
        config_ready_at[s] = 0;
        config_ready[s]    = 1'b1;
        continue;
      end

      // The commit must land after the previous accepted start.
      previous_stripe = s - 1;
      while (previous_stripe >= 0 && (flags_of(previous_stripe) & REFUSED) != 0)
        previous_stripe--;
      if (previous_stripe >= first) begin
        while (!abandon && (started_at[previous_stripe] < 0 || cycle < started_at[previous_stripe] + 4))
          axi_step();
      end
      if (abandon)
        break;
      program_config(config_of(s));
      if (abandon)
        break;
      config_ready_at[s] = cycle;
      config_ready[s]    = 1'b1;
    end
    configurator_active = 1'b0;
  endtask

  // ==========================================================================
  // Pixel driver
  // ==========================================================================

  longint last_pixel_edge = 0;

  task automatic drive_idle();
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = 18'($urandom);
    tag_expected  = 1'b0;
    tag_final     = 1'b0;
  endtask

  // Presents one pixel at edge `at`, or at the next edge when `at` is 0.
  task automatic drive_pixel(input int s, input int r, input int c, input bit user, input bit last,
                             input bit expected, input bit final_pixel, input longint at = 0);
    @(negedge clk);
    while (cycle + 1 < at) begin
      s_axis_tvalid = 1'b0;
      s_axis_tuser  = 1'b0;
      s_axis_tlast  = 1'b0;
      tag_expected  = 1'b0;
      tag_final     = 1'b0;
      @(negedge clk);
    end
    if (at != 0 && cycle + 1 != at)
      fail($sformatf("testbench missed the edge %0d for stripe %0d", at, s));
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = pixel_of(kind_of(s), seed_of(s), r, c);
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    tag_stripe    = s;
    tag_row       = r;
    tag_col       = c;
    tag_expected  = expected;
    tag_final     = final_pixel;
  endtask

  task automatic drive_stray();
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = 18'($urandom);
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    tag_expected  = 1'b0;
    tag_final     = 1'b0;
    expected_errors |= TUSER_ERR;
  endtask

  task automatic pause_cycles(input int probability, input int longest);
    if (probability != 0 && $urandom_range(0, 255) < probability)
      repeat ($urandom_range(1, longest))
        drive_idle();
  endtask

  task automatic send_stripe(input int s, input longint first_edge);
    int  w;
    int  rows;
    int  flags;
    bit  expected;
    bit  user;
    bit  last;
    w        = width_of(s);
    rows     = rows_of(s);
    flags    = flags_of(s);
    expected = (flags & REFUSED) == 0;
    if (!expected)
      expected_errors |= GAP_ERR;
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < w; c++) begin
        if (abandon)
          return;
        if (r != 0 || c != 0)
          pause_cycles(c == 0 ? (pause_of(s) >> 8) & 255 : pause_of(s) & 255, (pause_of(s) >> 16) & 255);
        user = r == 0 && c == 0;
        last = c == w - 1;
        if ((flags & TUSER_MIDDLE) && r == error_row_of(s) && c == error_col_of(s)) begin
          user = 1'b1;
          expected_errors |= TUSER_ERR;
        end
        if ((flags & TLAST_EARLY) && r == error_row_of(s) && c == error_col_of(s)) begin
          last = 1'b1;
          expected_errors |= TLAST_ERR;
        end
        if ((flags & TLAST_MISSED) && r == error_row_of(s) && c == w - 1) begin
          last = 1'b0;
          expected_errors |= TLAST_ERR;
        end
        drive_pixel(s, r, c, user, last, expected, expected && rows == height_of(s) && r == rows - 1 && c == w - 1,
                    r == 0 && c == 0 ? first_edge : 0);
      end
    end
    last_pixel_edge = cycle + 1;
  endtask

  task automatic wait_quiet(input int margin = 16);
    drive_idle();
    while (slots.size() != 0)
      drive_idle();
    repeat (margin)
      drive_idle();
  endtask

  task automatic check_status();
    logic [31:0] data;
    read_reg(STATUS_ADDR, data);
    if (data[2:0] !== expected_errors[2:0])
      fail($sformatf("STATUS error bits %03b, expected %03b", data[2:0], expected_errors[2:0]));
    if (smp.irq !== |(data[2:0] & irq_enable[2:0]))
      fail($sformatf("irq %b with STATUS %03b and IRQ_ENABLE %03b", smp.irq, data[2:0], irq_enable[2:0]));
    if (data[2:0] != 0) begin
      write_reg(STATUS_ADDR, {29'd0, data[2:0]});
      expect_reg(STATUS_ADDR, 32'h0, 32'h7, "after clearing,");
      repeat (4)
        axi_step();
      if (smp.irq !== 1'b0)
        fail("irq still high after STATUS was cleared");
    end
    expected_errors = 0;
  endtask

  // Sends stripes first..last with their gaps. When first_edge is given the
  // first stripe starts exactly there, whatever its gap says.
  bit driver_active = 1'b0;

  task automatic send_stripes(input int first, input int last, input longint first_edge = 0);
    longint earliest;
    longint start;
    int     flags;
    driver_active = 1'b1;
    for (int s = first; s <= last && !abandon; s++) begin
      flags = flags_of(s);
      if (s == first && first_edge != 0) begin
        earliest = first_edge;
      end else if (gap_of(s) == QUIET) begin
        wait_quiet();
        if (flags & CHECK_STATUS)
          check_status();
        if (flags & STRAY) begin
          drive_stray();
          repeat (10)
            drive_idle();
        end
        earliest = cycle + 2;
      end else begin
        earliest = last_pixel_edge + longint'(gap_of(s)) + 1;
        if ((flags & STRAY) != 0 && gap_of(s) >= 4) begin
          drive_idle();
          while (cycle + 2 < last_pixel_edge + gap_of(s) / 2)
            drive_idle();
          drive_stray();
        end
      end
      while (!config_ready[s] && !abandon)
        drive_idle();
      start = earliest;
      if (config_ready_at[s] != 0 && config_ready_at[s] + COMMIT_MARGIN > start)
        start = config_ready_at[s] + COMMIT_MARGIN;
      if ((flags & EXACT) && start > earliest)
        fail($sformatf("testbench could not start stripe %0d at its gap (configuration late by %0d cycles)",
                       s, start - earliest));
      if (start <= cycle + 1)
        start = 0;
      if (!abandon)
        send_stripe(s, start);
    end
    if (!abandon)
      drive_idle();
    driver_active = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // s_axil_aresetn is sampled low at exactly `length` edges of s_axil_aclk,
  // from the next drive point or from this one when `now` is set. The
  // release waits 10 ps so that requests cut by the reset have let go.
  task automatic axi_reset(input int length, input bit now = 1'b0);
    if (!now)
      axi_step();
    s_axil_aresetn = 1'b0;
    axi_generation++;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (length)
      axi_step();
    #0.01;
    s_axil_aresetn = 1'b1;
  endtask

  task automatic power_up();
    rst_n          = 1'b0;
    s_axil_aresetn = 1'b0;
    repeat (8)
      axi_step();
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (4)
      axi_step();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic run_stripes(input int first, input int last);
    fork
      configure_stripes(first, last);
      send_stripes(first, last);
    join
  endtask

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_started(input int s, input int margin);
    while (started_at[s] < 0)
      @(negedge clk);
    while (cycle < started_at[s] + margin)
      @(negedge clk);
  endtask

  task automatic expect_bank(input string what);
    logic [31:0] data;
    read_reg(STATUS_ADDR, data);
    if (data[8] !== 1'(active_bank))
      fail($sformatf("%s STATUS.BANK %b, expected %0d", what, data[8], active_bank));
  endtask

  task automatic expect_defaults(input string what);
    int entries[4] = '{0, 17, 42, 95};
    for (int i = 0; i < PROGRAMMED; i++)
      expect_reg(PROG_ADDR[i], PROG_RESET[i], PROG_MASK[i], what);
    expect_reg(COMMIT_ADDR, 32'h0, 32'h1, what);
    expect_reg(IRQ_ENABLE_ADDR, 32'h0, 32'h7, what);
    expect_reg(STATUS_ADDR, 32'h0, 32'h107, what);
    foreach (entries[i])
      expect_reg(RING_ADDR + 12'(4 * entries[i]), 32'(default_entry(entries[i])), 32'h1ff, what);
  endtask

  // Writes a configuration into the programmed registers and the idle bank.
  task automatic write_config(input int config_index);
    logic [31:0] value;
    for (int i = 0; i < PROGRAMMED; i++) begin
      value = config_word(config_index, i);
      write_reg(PROG_ADDR[i], value);
      programmed[i] = value;
    end
    for (int i = 0; i < 96; i++) begin
      value = config_word(config_index, PROGRAMMED + i);
      if (value[8:0] != tables[active_bank ^ 1][i]) begin
        write_reg(RING_ADDR + 12'(4 * i), value);
        tables[active_bank ^ 1][i] = value[8:0];
      end
    end
    committed_config = -1;
  endtask

  function automatic logic [31:0] random_field(int index);
    case (index)
      0: return 32'($urandom_range(0, 1));
      1: return (32'(4 * $urandom_range(4, 1023)) << 16) | 32'(8 * $urandom_range(8, 192));
      5: return $urandom & 32'h77;
      default: return $urandom & PROG_MASK[index];
    endcase
  endfunction

  function automatic bit valid_stripe(logic [31:0] value);
    int w;
    int h;
    w = int'(value[10:0]);
    h = int'(value[27:16]);
    return w % 8 == 0 && w >= 64 && w <= 1536 && h % 4 == 0 && h >= 16 && h <= 4092;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strb);
    for (int b = 0; b < 4; b++)
      if (strb[b])
        old_value[8 * b +: 8] = new_value[8 * b +: 8];
    return old_value;
  endfunction

  task automatic fill_idle_bank(input int step, input int offset);
    logic [31:0] value;
    for (int i = 0; i < 96; i++) begin
      value = 32'((i * step + offset) & 9'h1ff);
      write_reg(RING_ADDR + 12'(4 * i), value);
      tables[active_bank ^ 1][i] = value[8:0];
    end
    for (int i = 0; i < 96; i++)
      expect_reg(RING_ADDR + 12'(4 * i), 32'(tables[active_bank ^ 1][i]), 32'h1ff, "bank fill,");
  endtask

  // Background reads while a reset may hit them. OKAY data must be right.
  bit traffic_stop = 1'b0;

  task automatic read_traffic();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          responded;
    while (!traffic_stop) begin
      axi_read(ID_ADDR, data, resp, responded);
      if (responded && resp === OKAY && data !== ID_VALUE)
        fail($sformatf("ID read %08x during reset traffic", data));
      repeat ($urandom_range(0, 6))
        axi_step();
    end
  endtask

  // Stops the pixel driver and waits until it has let go of the pins.
  task automatic stop_driver();
    abandon = 1'b1;
    @(negedge clk);
    while (driver_active || configurator_active)
      @(negedge clk);
  endtask

  task automatic drive_garbage();
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = 18'($urandom);
    s_axis_tuser  = 1'($urandom);
    s_axis_tlast  = 1'($urandom);
    tag_expected  = 1'b0;
    tag_final     = 1'b0;
  endtask

  // rst_n for `length` edges with pixels on the input, then stripe `next`
  // starts at the first edge that samples rst_n high (no stripe if next < 0).
  // The call returns after that stripe's last row.
  task automatic core_reset_into(input int length, input int next, input bit now = 1'b0);
    longint first_high;
    if (!now)
      @(negedge clk);
    rst_n = 1'b0;
    drive_garbage();
    s_axis_tuser = 1'b1;
    repeat (length - 1) begin
      @(negedge clk);
      drive_garbage();
    end
    first_high = cycle + 2;
    abandon = 1'b0;
    if (next >= 0) begin
      config_ready[next]    = 1'b1;
      config_ready_at[next] = 0;
      fork
        begin
          @(negedge clk);
          rst_n = 1'b1;
        end
        send_stripes(next, next, first_high);
      join
    end else begin
      @(negedge clk);
      rst_n = 1'b1;
      s_axis_tvalid = 1'b0;
      @(negedge clk);
    end
  endtask

  // Judges a write that was under way when rst_n was asserted, and returns
  // the value that the register must hold after the reset. Only a write
  // taken from the first cycle that samples rst_n high acts. monitor_axi
  // judges the response of every write that met the reset.
  function automatic logic [31:0] judge_core_reset_write(logic [1:0] resp, bit responded, logic [31:0] value,
                                                         logic [31:0] reset_value, longint low_at,
                                                         longint high_at);
    if (!responded) begin
      fail("write under rst_n got no response");
      return reset_value;
    end
    if (last_write_taken >= high_at) begin
      if (resp !== OKAY)
        fail($sformatf("write taken at %0d after rst_n (%0d to %0d) responded %b", last_write_taken, low_at,
                       high_at - 1, resp));
      else if (trace)
        $display("trace: write taken at %0d after rst_n (%0d to %0d), response at %0d", last_write_taken,
                 low_at, high_at - 1, last_write_response);
      return value;
    end
    if (last_write_shown < low_at && resp !== OKAY)
      fail($sformatf("write answered before rst_n responded %b", resp));
    return reset_value;
  endfunction

  // The same for a read: a read taken from the first cycle that samples
  // rst_n high is served normally, and OKAY data is one of the two values
  // that the word can hold.
  function automatic void judge_core_reset_read(logic [11:0] addr, logic [31:0] data, logic [1:0] resp,
                                                bit responded, logic [31:0] expected, logic [31:0] other,
                                                longint low_at, longint high_at);
    if (!responded)
      fail($sformatf("read of %03x under rst_n got no response", addr));
    else if (last_read_accepted >= high_at && resp !== OKAY)
      fail($sformatf("read of %03x taken at %0d after rst_n (%0d to %0d) responded %b", addr, last_read_accepted,
                     low_at, high_at - 1, resp));
    else if (last_read_shown < low_at && resp !== OKAY)
      fail($sformatf("read of %03x answered before rst_n responded %b", addr, resp));
    else if (resp === OKAY && data !== expected && data !== other)
      fail($sformatf("read of %03x under rst_n returned %08x, expected %08x%s", addr, data, expected,
                     other !== expected ? $sformatf(" or %08x", other) : ""));
  endfunction

  // --------------------------------------------------------------------------
  // Stripe runs
  // --------------------------------------------------------------------------

  task automatic test_workload();
    longint cycles;
    power_up();
    run_stripes(0, stripe_count() - 1);
    wait_quiet();
    check_status();
    cycles = last_output - first_output + 1;
    $display("workload: %0d output pixels from cycle %0d to %0d", output_count, first_output, last_output);
    $display("FIGURE pixels_per_clock %.4f", real'(output_count) / real'(cycles));
  endtask

  task automatic test_generic(input logic [2:0] irq_bits);
    power_up();
    if (irq_bits != 0) begin
      write_reg(IRQ_ENABLE_ADDR, 32'(irq_bits));
      irq_enable = 32'(irq_bits);
    end
    run_stripes(0, stripe_count() - 1);
    wait_quiet();
    check_status();
  endtask

  // --------------------------------------------------------------------------
  // Commit, banks and refused writes
  // --------------------------------------------------------------------------

  task automatic test_commit();
    logic [31:0] data;
    logic [31:0] probe;
    longint      flush_end;
    bit          refused_write_done;
    int          idle_bank;
    ready_mode = 1;
    power_up();
    expect_bank("after reset,");
    fork
      begin
        send_stripes(0, 2);
        send_stripes(3, 6);
      end
      begin
        // s0 and s1 run the first set
        program_config(config_of(0));
        config_ready[0] = 1'b1;
        config_ready[1] = 1'b1;
        wait_started(0, 8);
        wait_commit_clear();
        expect_bank("after the first commit,");

        // second set into the idle bank, no commit: s1 must not see it
        write_config(config_of(2));
        idle_bank = active_bank ^ 1;
        for (int i = 0; i < 96; i += 19)
          expect_reg(RING_ADDR + 12'(4 * i), 32'(tables[idle_bank][i]), 32'h1ff, "idle bank");

        // commit during s1 for s2
        wait_started(1, 8);
        write_reg(COMMIT_ADDR, 32'h1);
        commit_pending   = 1'b1;
        committed_config = config_of(2);
        config_ready_at[2] = cycle;
        config_ready[2]    = 1'b1;
        expect_reg(COMMIT_ADDR, 32'h1, 32'h1, "COMMIT after the write,");

        // refused while COMMIT reads 1
        write_reg(STRENGTH_ADDR, programmed[2] ^ 32'h155, 4'hf, SLVERR);
        write_reg(CTRL_ADDR, programmed[0] ^ 32'h1, 4'hf, SLVERR);
        write_reg(STRIPE_ADDR, 32'h0020_0040, 4'hf, SLVERR);
        write_reg(RING_ADDR + 12'(4 * 5), 32'(tables[idle_bank][5] ^ 9'h0f0), 4'hf, SLVERR);
        expect_reg(STRENGTH_ADDR, programmed[2], PROG_MASK[2], "refused write,");
        expect_reg(CTRL_ADDR, programmed[0], PROG_MASK[0], "refused write,");
        expect_reg(STRIPE_ADDR, programmed[1], PROG_MASK[1], "refused write,");
        expect_reg(RING_ADDR + 12'(4 * 5), 32'(tables[idle_bank][5]), 32'h1ff, "refused write,");

        // always writable
        write_reg(IRQ_ENABLE_ADDR, 32'h2);
        irq_enable = 32'h2;
        write_reg(STATUS_ADDR, 32'h0);

        // COMMIT holds until the flush of s1 ends, while s2 is received
        wait_started(2, 0);
        refused_write_done = 1'b0;
        flush_end = last_pixel_at[1] + FLUSH_ROWS * width_of(1);
        for (int poll = 0; poll < 400; poll++) begin
          read_reg(STATUS_ADDR, probe);
          if (last_read_accepted >= last_pixel_at[1] + 4 && last_read_response <= flush_end - 4 && probe[9] !== 1'b1)
            fail($sformatf("STATUS.FLUSH clear during the flush of stripe 1: %08x", probe));
          if (last_read_accepted >= started_at[2] + 4 && last_read_response <= started_at[2] + 1000 &&
              probe[10] !== 1'b1)
            fail($sformatf("STATUS.RECEIVING clear while stripe 2 is received: %08x", probe));
          read_reg(COMMIT_ADDR, data);
          if (last_read_response <= flush_end && data[0] !== 1'b1)
            fail($sformatf("COMMIT cleared at cycle %0d, before the flush of stripe 1 ended at %0d",
                           last_read_response, flush_end));
          if (last_read_accepted > flush_end + LATENCY + 16 && data[0] !== 1'b0)
            fail($sformatf("COMMIT still set at cycle %0d, after the flush ended at %0d", last_read_accepted,
                           flush_end));
          if (data[0] === 1'b1 && !refused_write_done) begin
            write_reg(RING_ADDR + 12'(4 * 7), 32'h1a5, 4'hf, SLVERR);
            write_reg(VAR_THRESH_ADDR, 32'h1234, 4'hf, SLVERR);
            refused_write_done = 1'b1;
          end
          if (data[0] === 1'b0)
            break;
        end
        if (data[0] !== 1'b0)
          fail("COMMIT never cleared after the overlapped start");
        active_bank ^= 1;
        commit_pending = 1'b0;
        expect_bank("after the overlapped commit,");
        expect_reg(VAR_THRESH_ADDR, programmed[3], PROG_MASK[3], "refused write,");

        // s3 and s4 through the usual path
        configure_stripes(3, 4);

        // s5: a commit while idle waits for the next start
        while (last_pixel_at[4] < 0 || slots.size() != 0)
          axi_step();
        read_reg(STATUS_ADDR, probe);
        if ((probe & (FLUSH | RECEIVING)) != 0)
          fail($sformatf("STATUS %08x while idle", probe));
        program_config(config_of(5));
        for (int i = 0; i < 3; i++) begin
          repeat (40)
            axi_step();
          expect_reg(COMMIT_ADDR, 32'h1, 32'h1, "COMMIT while idle,");
        end
        config_ready_at[5] = cycle;
        config_ready[5]    = 1'b1;
        wait_started(5, 40);
        expect_reg(COMMIT_ADDR, 32'h0, 32'h1, "COMMIT after an idle start,");
        active_bank ^= 1;
        commit_pending = 1'b0;
        expect_bank("after the idle commit,");

        // s6 uses every entry written here
        fill_idle_bank(29, 3);
        configure_stripes(6, 6);
      end
    join
    wait_quiet();
    check_status();

    // s7 on: new tables at every back-to-back start
    fork
      send_stripes(7, stripe_count() - 1);
      commit_race(7, stripe_count() - 1);
    join
    wait_quiet();
    check_status();
  endtask

  // Writes the entries that differ from the idle bank and then COMMIT, two
  // at a time. The programmed fields are the same in every set of the race.
  task automatic race_program(input int config_index);
    logic [11:0] addr[$];
    logic [31:0] data[$];
    logic [31:0] value;
    for (int i = 0; i < PROGRAMMED; i++)
      if (config_word(config_index, i) != programmed[i])
        fail($sformatf("configuration %0d changes register %03x in the race", config_index, PROG_ADDR[i]));
    for (int i = 0; i < 96; i++) begin
      value = config_word(config_index, PROGRAMMED + i);
      if (value[8:0] != tables[active_bank ^ 1][i]) begin
        addr.push_back(RING_ADDR + 12'(4 * i));
        data.push_back(value);
        tables[active_bank ^ 1][i] = value[8:0];
      end
    end
    addr.push_back(COMMIT_ADDR);
    data.push_back(32'h1);
    for (int k = 0; k + 1 < addr.size(); k += 2)
      write_pair(addr[k], data[k], 4'hf, addr[k + 1], data[k + 1], 4'hf);
    if (addr.size() % 2 == 1)
      write_reg(addr[addr.size() - 1], data[data.size() - 1]);
    commit_pending   = 1'b1;
    committed_config = config_index;
    if (trace)
      $display("trace cycle %0d: configuration %0d committed", cycle, config_index);
  endtask

  // The host polls COMMIT from each start on and writes the idle bank as
  // soon as it reads 0. A start during the predecessor's flush holds COMMIT
  // until the flush ends, because the flush still reads the old bank.
  task automatic commit_race(input int first, input int last);
    logic [31:0] data;
    longint      hold_end;
    longint      committed_at [MAX_STRIPES];
    program_config(config_of(first));
    committed_at[first]    = last_write_response;
    config_ready_at[first] = cycle;
    config_ready[first]    = 1'b1;
    for (int s = first + 1; s <= last + 1 && !abandon; s++) begin
      // the previous stripe took its commit and the bank written for it
      wait_started(s - 1, 4);
      if (committed_at[s - 1] >= started_at[s - 1])
        fail($sformatf("COMMIT for stripe %0d answered at cycle %0d, not before its start at %0d", s - 1,
                       committed_at[s - 1], started_at[s - 1]));
      read_reg(STATUS_ADDR, data);
      if (data[8] !== 1'(active_bank ^ 1))
        fail($sformatf("stripe %0d started with STATUS.BANK %b, its tables are in bank %0d", s - 1, data[8],
                       active_bank ^ 1));

      hold_end = s - 1 > first ? last_pixel_at[s - 2] + FLUSH_ROWS * width_of(s - 2) : started_at[s - 1];
      data = 32'h1;
      for (int poll = 0; poll < 200 && data[0] !== 1'b0; poll++) begin
        read_reg(COMMIT_ADDR, data);
        if (data[0] === 1'b0 && last_read_response <= hold_end)
          fail($sformatf("COMMIT read 0 at cycle %0d, before the hold for stripe %0d ended at %0d",
                         last_read_response, s - 1, hold_end));
        if (data[0] !== 1'b0 && last_read_accepted > hold_end + LATENCY + 16) begin
          fail($sformatf("COMMIT still set at cycle %0d, the hold for stripe %0d ended at %0d",
                         last_read_accepted, s - 1, hold_end));
          break;
        end
      end
      if (data[0] !== 1'b0)
        break;
      active_bank ^= 1;
      commit_pending = 1'b0;
      if (trace)
        $display("trace cycle %0d: COMMIT read 0, %0d cycles after the hold for stripe %0d ended", cycle,
                 cycle - hold_end, s - 1);
      if (s > last)
        break;

      race_program(config_of(s));
      committed_at[s]    = last_write_response;
      config_ready_at[s] = cycle;
      config_ready[s]    = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] merged;
    logic [31:0] prior;
    logic [3:0]  strb;
    logic [1:0]  resp;
    bit          responded;
    int          index;
    int          other;
    int          field;
    logic [31:0] invalid_sizes [10] = '{32'h0010_0000, 32'h0010_0038, 32'h0010_0044, 32'h0010_0608,
                                        32'h0010_07f8, 32'h0000_0040, 32'h000c_0040, 32'h0012_0040,
                                        32'h0ffe_0040, 32'h0ffc_0601};
    logic [31:0] extreme_sizes [3]  = '{32'h0010_0040, 32'h0ffc_0600, 32'h0438_0600};
    logic [11:0] unmapped [9]       = '{12'h028, 12'h02c, 12'h03c, 12'h100, 12'h3fc, 12'h580, 12'h5fc,
                                        12'h800, 12'hffc};
    power_up();

    // reset values
    expect_reg(ID_ADDR, ID_VALUE, 32'hffff_ffff, "ID");
    for (int i = 0; i < PROGRAMMED; i++)
      expect_reg(PROG_ADDR[i], PROG_RESET[i], PROG_MASK[i], "reset value,");
    expect_reg(COMMIT_ADDR, 32'h0, 32'h1, "reset value,");
    expect_reg(STATUS_ADDR, 32'h0, 32'h707, "reset value,");
    expect_reg(IRQ_ENABLE_ADDR, 32'h0, 32'h7, "reset value,");
    for (int i = 0; i < 96; i++)
      expect_reg(RING_ADDR + 12'(4 * i), 32'(default_entry(i)), 32'h1ff, "reset table,");

    // read-only identifier
    write_reg(ID_ADDR, 32'hdead_beef, 4'hf, SLVERR);
    expect_reg(ID_ADDR, ID_VALUE, 32'hffff_ffff, "ID after a write,");

    // whole words
    for (int i = 0; i < PROGRAMMED; i++) begin
      repeat (3) begin
        value = random_field(i);
        write_reg(PROG_ADDR[i], value);
        programmed[i] = value;
        expect_reg(PROG_ADDR[i], value, PROG_MASK[i], "read back,");
      end
    end
    value = $urandom & 32'h7;
    write_reg(IRQ_ENABLE_ADDR, value);
    irq_enable = value;
    expect_reg(IRQ_ENABLE_ADDR, value, 32'h7, "read back,");

    // byte strobes
    for (int i = 0; i < PROGRAMMED; i++) begin
      repeat (4) begin
        strb   = 4'($urandom_range(1, 15));
        value  = random_field(i);
        merged = merge(programmed[i], value, strb) & PROG_MASK[i];
        if (i == 1 && !valid_stripe(merged)) begin
          write_reg(PROG_ADDR[i], value, strb, SLVERR);
        end else begin
          write_reg(PROG_ADDR[i], value, strb);
          programmed[i] = merged;
        end
        expect_reg(PROG_ADDR[i], programmed[i], PROG_MASK[i], $sformatf("strobes %b,", strb));
      end
    end
    for (int n = 0; n < 12; n++) begin
      index  = $urandom_range(0, 95);
      strb   = 4'($urandom_range(1, 15));
      value  = $urandom & 32'h1ff;
      merged = merge(32'(tables[active_bank ^ 1][index]), value, strb) & 32'h1ff;
      write_reg(RING_ADDR + 12'(4 * index), value, strb);
      tables[active_bank ^ 1][index] = merged[8:0];
      expect_reg(RING_ADDR + 12'(4 * index), merged, 32'h1ff, $sformatf("ring strobes %b,", strb));
    end
    strb = 4'b1110;
    write_reg(IRQ_ENABLE_ADDR, 32'h7, strb);
    expect_reg(IRQ_ENABLE_ADDR, irq_enable, 32'h7, "IRQ_ENABLE strobes 1110,");

    // reserved SHIFTS bits read zero
    write_reg(SHIFTS_ADDR, 32'h0000_0777);
    programmed[5] = 32'h77;
    expect_reg(SHIFTS_ADDR, 32'h77, 32'h777, "SHIFTS reserved bits,");

    // invalid and extreme stripe sizes
    foreach (invalid_sizes[i]) begin
      write_reg(STRIPE_ADDR, invalid_sizes[i], 4'hf, SLVERR);
      expect_reg(STRIPE_ADDR, programmed[1], PROG_MASK[1], "invalid STRIPE,");
    end
    write_reg(STRIPE_ADDR, 32'h0013_0000, 4'b0100, SLVERR);
    expect_reg(STRIPE_ADDR, programmed[1], PROG_MASK[1], "STRIPE height 19 by strobe,");
    foreach (extreme_sizes[i]) begin
      write_reg(STRIPE_ADDR, extreme_sizes[i]);
      programmed[1] = extreme_sizes[i];
      expect_reg(STRIPE_ADDR, extreme_sizes[i], PROG_MASK[1], "extreme STRIPE,");
    end

    // unmapped addresses
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], data, SLVERR);
      if (data !== 32'h0)
        fail($sformatf("unmapped read of %03x returned %08x", unmapped[i], data));
      write_reg(unmapped[i], 32'hffff_ffff, 4'hf, SLVERR);
    end
    for (int i = 0; i < PROGRAMMED; i++)
      expect_reg(PROG_ADDR[i], programmed[i], PROG_MASK[i], "after unmapped writes,");
    expect_reg(IRQ_ENABLE_ADDR, irq_enable, 32'h7, "after unmapped writes,");
    for (int i = 0; i < 96; i += 7)
      expect_reg(RING_ADDR + 12'(4 * i), 32'(tables[active_bank ^ 1][i]), 32'h1ff, "after unmapped writes,");

    // byte addresses
    unaligned_accesses();

    // back-to-back writes: a byte of the entry just written, the other half
    // of STRIPE, and a second entry or field
    for (int n = 0; n < 12; n++) begin
      index  = $urandom_range(0, 95);
      value  = $urandom & 32'h1ff;
      strb   = n % 2 == 0 ? 4'b0001 : 4'b0010;
      data   = $urandom & 32'h1ff;
      merged = merge(value, data, strb) & 32'h1ff;
      write_pair(RING_ADDR + 12'(4 * index), value, 4'hf, RING_ADDR + 12'(4 * index), data, strb);
      tables[active_bank ^ 1][index] = merged[8:0];
      expect_reg(RING_ADDR + 12'(4 * index), merged, 32'h1ff, $sformatf("entry after a write and strobes %b,", strb));

      value = 32'(8 * $urandom_range(8, 192));
      data  = 32'(4 * $urandom_range(4, 1023)) << 16;
      write_pair(STRIPE_ADDR, value, 4'b0011, STRIPE_ADDR, data, 4'b1100);
      programmed[1] = (data | value) & PROG_MASK[1];
      expect_reg(STRIPE_ADDR, programmed[1], PROG_MASK[1], "STRIPE written by halves,");

      field = 2 + n % 2;
      other = (index + $urandom_range(1, 95)) % 96;
      value = random_field(field);
      data  = $urandom & 32'h1ff;
      write_pair(PROG_ADDR[field], value, 4'hf, RING_ADDR + 12'(4 * other), data, 4'hf);
      programmed[field] = value;
      tables[active_bank ^ 1][other] = data[8:0];
      expect_reg(PROG_ADDR[field], value, PROG_MASK[field], "field before an entry,");
      expect_reg(RING_ADDR + 12'(4 * other), data, 32'h1ff, "entry after a field,");
    end

    // COMMIT is write-one-to-set
    write_reg(COMMIT_ADDR, 32'h0);
    expect_reg(COMMIT_ADDR, 32'h0, 32'h1, "COMMIT after writing 0,");

    // reads and writes together, on one address or two
    for (int n = 0; n < 24; n++) begin
      index = $urandom_range(2, 5);
      other = n % 3 == 0 ? index : $urandom_range(2, 5);
      value = random_field(index);
      prior = programmed[other];
      fork
        write_reg(PROG_ADDR[index], value);
        read_reg(PROG_ADDR[other], data);
      join
      programmed[index] = value;
      if ((data & PROG_MASK[other]) !== (prior & PROG_MASK[other]) &&
          !(other == index && (data & PROG_MASK[other]) === (value & PROG_MASK[other])))
        fail($sformatf("read of %03x beside a write returned %08x", PROG_ADDR[other], data));
    end

    // STATUS, IRQ_ENABLE and irq
    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    irq_enable = 0;
    drive_stray();
    drive_idle();
    repeat (8)
      axi_step();
    expect_reg(STATUS_ADDR, TUSER_ERR, 32'h7, "stray pixel,");
    if (smp.irq !== 1'b0)
      fail("irq with IRQ_ENABLE clear");
    write_reg(IRQ_ENABLE_ADDR, 32'h6);
    irq_enable = 6;
    repeat (8)
      axi_step();
    if (smp.irq !== 1'b0)
      fail("irq with TUSER_ERR masked");
    write_reg(IRQ_ENABLE_ADDR, 32'h1);
    irq_enable = 1;
    repeat (8)
      axi_step();
    if (smp.irq !== 1'b1)
      fail("no irq with TUSER_ERR enabled");
    write_reg(STATUS_ADDR, 32'h6);
    write_reg(STATUS_ADDR, 32'h1, 4'b0010);
    expect_reg(STATUS_ADDR, TUSER_ERR, 32'h7, "STATUS after writes of zeros,");
    check_status();

    // every entry of the idle bank, with distinct values
    fill_idle_bank(37, 11);

    // a stripe while registers and tables are written without commit
    fork
      run_stripes(0, 1);
      begin
        wait_started(0, 8);
        wait_commit_clear();
        for (int n = 0; n < 16; n++) begin
          index = $urandom_range(0, PROGRAMMED - 1);
          value = random_field(index);
          if (index == 1)
            value = 32'h0010_0040;
          fork
            begin
              write_reg(PROG_ADDR[index], value);
              programmed[index] = value;
            end
            begin
              other = $urandom_range(0, 95);
              write_reg(RING_ADDR + 12'(4 * other), $urandom & 32'h1ff);
              read_reg(RING_ADDR + 12'(4 * other), data);
              tables[active_bank ^ 1][other] = data[8:0];
            end
          join
        end
      end
    join
    wait_quiet();
    check_status();

    // the other bank, now idle, then a stripe that uses it
    wait_commit_clear();
    expect_bank("after the stripes,");
    fill_idle_bank(53, 7);
    run_stripes(2, 2);
    wait_quiet();
    check_status();
  endtask

  // --------------------------------------------------------------------------
  // Addresses with bits [1:0] set
  // --------------------------------------------------------------------------

  // Strobes of the lanes below the address are low, as a byte or halfword
  // store gives them.
  function automatic logic [3:0] strobes_from(int offset);
    return 4'($urandom_range(1, (1 << (4 - offset)) - 1) << offset);
  endfunction

  task automatic unaligned_accesses();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] merged;
    logic [3:0]  strb;
    int          index;
    int          offset;
    logic [11:0] words [10]   = '{ID_ADDR, CTRL_ADDR, COMMIT_ADDR, STATUS_ADDR, IRQ_ENABLE_ADDR, STRIPE_ADDR,
                                  STRENGTH_ADDR, VAR_THRESH_ADDR, EPS_ADDR, SHIFTS_ADDR};
    logic [11:0] unmapped [8] = '{12'h029, 12'h02a, 12'h02b, 12'h3fd, 12'h3ff, 12'h581, 12'h5fe, 12'hfff};

    // ID, STRENGTH and SHIFTS, then byte 1 of SHIFTS
    expect_reg(12'h001, ID_VALUE, 32'hffff_ffff, "ID at 001,");
    expect_reg(12'h019, programmed[2], PROG_MASK[2], "STRENGTH at 019,");
    expect_reg(12'h025, programmed[5], 32'h777, "SHIFTS at 025,");
    write_reg(12'h025, 32'h0000_0500, 4'b0010);
    programmed[5] = merge(programmed[5], 32'h0000_0500, 4'b0010) & PROG_MASK[5];
    expect_reg(SHIFTS_ADDR, programmed[5], 32'h777, "SHIFTS after byte 1 written at 025,");

    // every byte address of every register
    foreach (words[i])
      for (offset = 1; offset < 4; offset++)
        read_reg(words[i] + 12'(offset), data);

    // programmed registers by byte addresses
    for (int i = 0; i < PROGRAMMED; i++) begin
      for (offset = 1; offset < 4; offset++) begin
        strb   = strobes_from(offset);
        value  = random_field(i);
        merged = merge(programmed[i], value, strb) & PROG_MASK[i];
        if (i == 1 && !valid_stripe(merged)) begin
          write_reg(PROG_ADDR[i] + 12'(offset), value, strb, SLVERR);
        end else begin
          write_reg(PROG_ADDR[i] + 12'(offset), value, strb);
          programmed[i] = merged;
        end
        expect_reg(PROG_ADDR[i] + 12'($urandom_range(0, 3)), programmed[i], PROG_MASK[i],
                   $sformatf("write at %03x with strobes %b,", PROG_ADDR[i] + 12'(offset), strb));
      end
    end

    // no field above byte 0: IRQ_ENABLE and STATUS keep theirs, COMMIT stays clear
    write_reg(IRQ_ENABLE_ADDR + 12'h1, 32'h0707_0700, 4'b1110);
    expect_reg(IRQ_ENABLE_ADDR, irq_enable, 32'h7, "IRQ_ENABLE after a write at 011,");
    write_reg(STATUS_ADDR + 12'h1, 32'h0000_0700, 4'b0010);
    write_reg(COMMIT_ADDR + 12'h1, 32'h0101_0100, 4'b1110);
    expect_reg(COMMIT_ADDR, 32'h0, 32'h1, "COMMIT after a write at 009,");
    write_reg(ID_ADDR + 12'h2, 32'hffff_0000, 4'b1100, SLVERR);
    expect_reg(ID_ADDR + 12'h3, ID_VALUE, 32'hffff_ffff, "ID after a write at 002,");

    // table entries: 0x401 to 0x403 reach entry 0, 0x405 entry 1
    for (offset = 1; offset < 4; offset++)
      expect_reg(RING_ADDR + 12'(offset), 32'(tables[active_bank ^ 1][0]), 32'h1ff, "entry 0 by byte address,");
    value = 32'(tables[active_bank ^ 1][1]) ^ 32'h100;
    write_reg(RING_ADDR + 12'h5, value, 4'b0010);
    tables[active_bank ^ 1][1] = value[8:0];
    expect_reg(RING_ADDR + 12'h4, value, 32'h1ff, "entry 1 after byte 1 written at 405,");
    expect_reg(RING_ADDR + 12'h17f, 32'(tables[active_bank ^ 1][95]), 32'h1ff, "entry 95 at 57f,");
    for (int n = 0; n < 12; n++) begin
      index  = $urandom_range(0, 95);
      offset = $urandom_range(1, 3);
      strb   = strobes_from(offset);
      value  = $urandom;
      merged = merge(32'(tables[active_bank ^ 1][index]), value, strb) & 32'h1ff;
      write_reg(RING_ADDR + 12'(4 * index + offset), value, strb);
      tables[active_bank ^ 1][index] = merged[8:0];
      expect_reg(RING_ADDR + 12'(4 * index + $urandom_range(0, 3)), merged, 32'h1ff,
                 $sformatf("entry %0d after strobes %b at byte %0d,", index, strb, offset));
    end

    // words outside every register and entry
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], data, SLVERR);
      if (data !== 32'h0)
        fail($sformatf("unmapped read of %03x returned %08x", unmapped[i], data));
      write_reg(unmapped[i], 32'hffff_ffff, strobes_from(int'(unmapped[i][1:0])), SLVERR);
    end
    for (int i = 0; i < PROGRAMMED; i++)
      expect_reg(PROG_ADDR[i], programmed[i], PROG_MASK[i], "after unmapped byte addresses,");
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] after;
    logic [1:0]  resp;
    bit          responded;
    longint      offered;
    int          duration;
    int          length;
    ready_mode = 0;
    power_up();

    // rst_n alone at its minimum length, in mid-traffic with a write under way
    fork
      run_stripes(0, 1);
      begin
        wait_started(1, 6 * width_of(1) + $urandom_range(0, 40));
        fork
          axi_write(STRENGTH_ADDR, 32'h0ab, 4'hf, resp, responded);
          begin
            repeat (2)
              axi_step();
            stop_driver();
            core_reset_into(2, 12);
          end
          begin
            // a request offered as the reset ends is served
            while (rst_n !== 1'b0)
              @(negedge clk);
            while (rst_n !== 1'b1)
              @(negedge clk);
            read_reg(CTRL_ADDR, data);
            if (data[0] !== 1'b1)
              fail($sformatf("CTRL %08x right after rst_n", data));
          end
        join
      end
    join
    after = judge_core_reset_write(resp, responded, 32'h0ab, PROG_RESET[2], core_low_at, core_high_at);
    expect_reg(STRENGTH_ADDR, after, PROG_MASK[2], "write under rst_n,");
    programmed[2] = after;
    expect_reg(STATUS_ADDR, RECEIVING, 32'h407, "after rst_n,");

    // random starts, random lengths, with reads under way
    for (int round = 0; round < 3; round++) begin
      fork
        begin
          if (round != 0)
            run_stripes(2 * round, 2 * round + 1);
          else
            wait_cycles(300);
        end
        read_traffic();
        begin
          if (round != 0)
            wait_started(2 * round + 1, $urandom_range(0, 20 * width_of(2 * round + 1)));
          else
            wait_cycles($urandom_range(50, 250));
          stop_driver();
          length = $urandom_range(2, 9);
          core_reset_into(length, -1);
          traffic_stop = 1'b1;
        end
      join
      traffic_stop = 1'b0;
      abandon      = 1'b0;
      wait_cycles(4);
      expect_defaults($sformatf("after rst_n of %0d cycles,", length));
    end

    // rst_n with every enable low: sticky bits, active copies and bank are
    // set beforehand, and the default stripe after it shows the active state
    run_stripes(6, 7);
    wait_quiet();
    write_reg(IRQ_ENABLE_ADDR, 32'h7);
    irq_enable = 7;
    drive_stray();
    drive_idle();
    write_reg(STRENGTH_ADDR, 32'h1ff);
    write_reg(COMMIT_ADDR, 32'h1);
    repeat (100)
      axi_step();
    if (smp.irq !== 1'b1)
      fail("no irq before the idle reset");
    core_reset_into(2, 13);
    abandon = 1'b0;
    expect_defaults("after an idle rst_n,");
    if (smp.irq !== 1'b0)
      fail("irq after an idle rst_n");

    // rst_n swept over each cycle of a write and of a read
    stop_driver();
    core_reset_into(2, -1);
    abandon = 1'b0;
    offered = cycle;
    write_reg(STRENGTH_ADDR, 32'h0f0);
    duration = int'(last_write_response - offered);
    programmed[2] = 32'h0f0;
    for (int delay = 0; delay <= duration + 4; delay++) begin
      value = 32'h100 | 32'(delay);
      fork
        axi_write(STRENGTH_ADDR, value, 4'hf, resp, responded);
        begin
          axi_step();
          wait_cycles(delay);
          core_reset_into(2, -1);
        end
      join
      after = judge_core_reset_write(resp, responded, value, PROG_RESET[2], core_low_at, core_high_at);
      expect_reg(STRENGTH_ADDR, after, PROG_MASK[2], $sformatf("rst_n %0d cycles into a write,", delay));
    end
    for (int delay = 0; delay <= duration + 4; delay++) begin
      fork
        axi_read(ID_ADDR, data, resp, responded);
        begin
          axi_step();
          wait_cycles(delay);
          core_reset_into(2, -1);
        end
      join
      judge_core_reset_read(ID_ADDR, data, resp, responded, ID_VALUE, ID_VALUE, core_low_at, core_high_at);
    end

    // requests held in the engine across rst_n
    reset_edge_cases();

    // and the pipeline still works
    run_stripes(8, 9);
    wait_quiet();
    check_status();
  endtask

  // --------------------------------------------------------------------------
  // Requests held across a core reset
  // --------------------------------------------------------------------------

  // Each channel of these requests is driven on its own, and bready and
  // rready are driven by the test, so that a request can wait in the
  // engine for its response channel or for its second half.
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    longint      taken;
    longint      shown;
    bit          answered;
    logic [1:0]  resp;
    logic [31:0] rdata;
  } held_t;

  held_t held_writes[$];
  held_t held_reads[$];
  int    held_aw;
  int    held_w;
  int    held_b;
  int    held_ar;
  int    held_r;
  bit    held_aw_stop;
  bit    held_w_stop;

  task automatic held_begin();
    axi_step();
    while (write_busy || read_busy || axi_low_run != 0)
      axi_step();
    write_busy    = 1'b1;
    read_busy     = 1'b1;
    ready_by_test = 1'b1;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    held_writes.delete();
    held_reads.delete();
    held_aw      = 0;
    held_w       = 0;
    held_b       = 0;
    held_ar      = 0;
    held_r       = 0;
    held_aw_stop = 1'b0;
    held_w_stop  = 1'b0;
  endtask

  function automatic void held_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    held_writes.push_back('{addr, data, strb, -1, -1, 1'b0, 2'bxx, 'x});
  endfunction

  function automatic void held_read(logic [11:0] addr);
    held_reads.push_back('{addr, 'x, 'x, -1, -1, 1'b0, 2'bxx, 'x});
  endfunction

  // One drive point: handshakes and responses of the last edge are
  // recorded, then each channel offers its next request.
  task automatic held_step();
    axi_step();

    // requests taken
    if (s_axil_awvalid && smp.aw_hs) begin
      s_axil_awvalid = 1'b0;
      if (held_writes[held_aw].taken < 0)
        held_writes[held_aw].taken = cycle;
      held_aw++;
    end
    if (s_axil_wvalid && smp.w_hs) begin
      s_axil_wvalid = 1'b0;
      if (held_writes[held_w].taken < 0)
        held_writes[held_w].taken = cycle;
      held_w++;
    end
    if (s_axil_arvalid && smp.ar_hs) begin
      s_axil_arvalid = 1'b0;
      held_reads[held_ar].taken = cycle;
      held_ar++;
    end

    // responses shown and taken
    if (held_b < held_writes.size() && smp.bvalid === 1'b1) begin
      if (held_writes[held_b].shown < 0)
        held_writes[held_b].shown = cycle;
      if (smp.b_hs) begin
        held_writes[held_b].answered = 1'b1;
        held_writes[held_b].resp     = smp.bresp;
        held_b++;
        write_count++;
      end
    end
    if (held_r < held_reads.size() && smp.rvalid === 1'b1) begin
      if (held_reads[held_r].shown < 0)
        held_reads[held_r].shown = cycle;
      if (smp.r_hs) begin
        held_reads[held_r].answered = 1'b1;
        held_reads[held_r].resp     = smp.rresp;
        held_reads[held_r].rdata    = smp.rdata;
        held_r++;
        read_count++;
      end
    end

    // next requests
    if (!s_axil_awvalid && !held_aw_stop && held_aw < held_writes.size()) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr  = held_writes[held_aw].addr;
    end
    if (!s_axil_wvalid && !held_w_stop && held_w < held_writes.size()) begin
      s_axil_wvalid = 1'b1;
      s_axil_wdata  = held_writes[held_w].data;
      s_axil_wstrb  = held_writes[held_w].strb;
    end
    if (!s_axil_arvalid && held_ar < held_reads.size()) begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr  = held_reads[held_ar].addr;
    end
  endtask

  // Steps until `count` writes (or reads) show their response, at most
  // `limit` drive points.
  task automatic held_until_shown(input bit reads, input int count, input int limit = 100);
    for (int i = 0; i < limit; i++) begin
      if (!reads && count <= held_writes.size() && held_writes[count - 1].shown >= 0)
        return;
      if (reads && count <= held_reads.size() && held_reads[count - 1].shown >= 0)
        return;
      held_step();
    end
    fail($sformatf("held %s %0d never answered", reads ? "read" : "write", count - 1));
  endtask

  // Steps until every channel has taken what it offers, at most `limit`
  // drive points. A request that the engine does not take yet stays offered.
  task automatic held_until_taken(input int limit);
    for (int i = 0; i < limit; i++) begin
      held_step();
      if (!s_axil_awvalid && !s_axil_wvalid && !s_axil_arvalid)
        return;
    end
  endtask

  // rst_n for `length` clk edges from the next drive point, from the edge
  // after it when `late` is set. The held requests are served throughout.
  task automatic held_core_reset(input int length, input bit late);
    fork
      core_reset_into(length, -1, !late);
      repeat (length + 4)
        held_step();
    join
  endtask

  // Releases every channel, takes every response and hands the writes that
  // acted to the scoreboard.
  task automatic held_finish();
    held_aw_stop  = 1'b0;
    held_w_stop   = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    for (int i = 0; i < AXI_TIMEOUT && (held_b < held_writes.size() || held_r < held_reads.size()); i++)
      held_step();
    if (held_b < held_writes.size() || held_r < held_reads.size())
      fail($sformatf("held requests not answered: %0d of %0d writes, %0d of %0d reads", held_b,
                     held_writes.size(), held_r, held_reads.size()));
    if (trace) begin
      foreach (held_writes[i])
        $display("trace: held write %0d to %03x taken %0d, answered %0d with %b", i, held_writes[i].addr,
                 held_writes[i].taken, held_writes[i].shown, held_writes[i].resp);
      foreach (held_reads[i])
        $display("trace: held read %0d of %03x taken %0d, answered %0d with %b %08x", i, held_reads[i].addr,
                 held_reads[i].taken, held_reads[i].shown, held_reads[i].resp, held_reads[i].rdata);
    end
    foreach (held_writes[i])
      if (held_writes[i].answered)
        board_write(held_writes[i].addr, held_writes[i].data, held_writes[i].strb,
                    write_acted(held_writes[i].resp, held_writes[i].taken));
    ready_by_test = 1'b0;
    write_busy    = 1'b0;
    read_busy     = 1'b0;
  endtask

  function automatic void expect_held(string what, held_t request, logic [1:0] resp, bit check_data = 1'b0,
                                     logic [31:0] rdata = 32'h0);
    if (request.resp !== resp)
      fail($sformatf("%s (taken %0d, answered %0d): response %b, expected %b", what, request.taken,
                     request.shown, request.resp, resp));
    else if (check_data && request.rdata !== rdata)
      fail($sformatf("%s (taken %0d, answered %0d): data %08x, expected %08x", what, request.taken,
                     request.shown, request.rdata, rdata));
  endfunction

  task automatic reset_edge_cases();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] prior;
    logic [31:0] after;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    bit          write_responded;
    bit          read_responded;

    // a write and a read of STRENGTH offered, valid held, through a 12-cycle
    // rst_n that starts 8 cycles before the offer to 13 after it
    for (int offset = -8; offset <= 13; offset++) begin
      prior = programmed[2];
      value = 32'h040 + 32'(offset + 8);
      fork
        begin
          axi_step();
          wait_cycles(offset < 0 ? -offset : 0);
          fork
            axi_write(STRENGTH_ADDR, value, 4'hf, write_resp, write_responded);
            axi_read(STRENGTH_ADDR, data, read_resp, read_responded);
          join
        end
        begin
          axi_step();
          wait_cycles(offset > 0 ? offset : 0);
          core_reset_into(12, -1);
        end
      join
      after = judge_core_reset_write(write_resp, write_responded, value, PROG_RESET[2], core_low_at, core_high_at);
      if (last_read_accepted >= core_high_at)
        judge_core_reset_read(STRENGTH_ADDR, data, read_resp, read_responded, PROG_RESET[2],
                              last_write_taken >= core_high_at ? value : PROG_RESET[2], core_low_at, core_high_at);
      else
        judge_core_reset_read(STRENGTH_ADDR, data, read_resp, read_responded, prior, value, core_low_at,
                              core_high_at);
      if (trace)
        $display("trace: rst_n %0d to %0d, write taken %0d answered %0d with %b, read taken %0d answered %0d with %b",
                 core_low_at, core_high_at - 1, last_write_taken, last_write_shown, write_resp, last_read_accepted,
                 last_read_shown, read_resp);
      expect_reg(STRENGTH_ADDR, after, PROG_MASK[2], $sformatf("12-cycle rst_n at offset %0d,", offset));
      programmed[2] = after;
    end

    // a write of VAR_THRESH offered as a 2-cycle rst_n starts, first at the
    // edge after the one that samples rst_n low and then at that edge, each
    // with either phase of the idle readies
    for (int late = 0; late < 2; late++) begin
      for (int shift = 0; shift < 2; shift++) begin
        repeat (shift)
          axi_step();
        value = 32'h84db ^ 32'(2 * late + shift);
        fork
          axi_write(VAR_THRESH_ADDR, value, 4'hf, write_resp, write_responded);
          begin
            axi_step();
            core_reset_into(2, -1, late == 1);
          end
        join
        after = judge_core_reset_write(write_resp, write_responded, value, PROG_RESET[3], core_low_at,
                                       core_high_at);
        if (trace)
          $display("trace: rst_n %0d to %0d, write taken %0d answered %0d with %b", core_low_at, core_high_at - 1,
                   last_write_taken, last_write_shown, write_resp);
        expect_reg(VAR_THRESH_ADDR, after, PROG_MASK[3], $sformatf("write offered as rst_n starts (late %0d),", late));
        programmed[3] = after;
      end
    end

    // a write behind a response held by bready, then rst_n
    for (int late = 0; late < 2; late++) begin
      held_begin();
      held_write(STRENGTH_ADDR, 32'h0ab, 4'hf);
      held_until_shown(1'b0, 1);
      held_write(VAR_THRESH_ADDR, 32'h84db, 4'hf);
      held_until_taken(8);
      repeat (2)
        held_step();
      held_core_reset(8, late);
      repeat (4)
        held_step();
      held_finish();
      expect_held("write before rst_n, held by bready", held_writes[0], OKAY);
      if (held_writes[1].taken >= core_high_at)
        expect_held("write taken after rst_n", held_writes[1], OKAY);
      expect_reg(STRENGTH_ADDR, PROG_RESET[2], PROG_MASK[2], "write answered before rst_n,");
      expect_reg(VAR_THRESH_ADDR, held_writes[1].taken >= core_high_at ? 32'h84db : PROG_RESET[3], PROG_MASK[3],
                 $sformatf("write held by bready across rst_n (late %0d),", late));
      programmed[3] = held_writes[1].taken >= core_high_at ? 32'h84db : PROG_RESET[3];
    end

    // a read behind read data held by rready, then rst_n
    for (int late = 0; late < 2; late++) begin
      write_reg(VAR_THRESH_ADDR, 32'h3c5a);
      write_reg(STRENGTH_ADDR, 32'h0cd);
      programmed[2] = 32'h0cd;
      programmed[3] = 32'h3c5a;
      held_begin();
      held_read(VAR_THRESH_ADDR);
      held_until_shown(1'b1, 1);
      held_read(STRENGTH_ADDR);
      held_until_taken(8);
      repeat (2)
        held_step();
      held_core_reset(8, late);
      repeat (4)
        held_step();
      held_finish();
      expect_held("read before rst_n, held by rready", held_reads[0], OKAY, 1'b1, 32'h3c5a);
      if (held_reads[1].taken >= core_high_at)
        expect_held("read taken after rst_n", held_reads[1], OKAY, 1'b1, PROG_RESET[2]);
      else if (held_reads[1].resp === OKAY)
        expect_held("read taken before rst_n", held_reads[1], OKAY, 1'b1, 32'h0cd);
    end

    // a write split by rst_n: AW before it and W after it, then the reverse
    for (int order = 0; order < 2; order++) begin
      held_begin();
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      held_aw_stop  = order == 1;
      held_w_stop   = order == 0;
      held_write(RING_ADDR + 12'h094, 32'h1a5, 4'hf);
      held_until_taken(8);
      repeat (2)
        held_step();
      held_core_reset(8, order == 1);
      repeat (30)
        held_step();
      held_finish();
      expect_reg(RING_ADDR + 12'h094, 32'(default_entry(37)), 32'h1ff,
                 $sformatf("entry 37 written with %s before rst_n and %s after it,", order == 0 ? "AW" : "W",
                           order == 0 ? "W" : "AW"));
    end

    // served normally afterwards
    write_reg(STRENGTH_ADDR, 32'h0ee);
    programmed[2] = 32'h0ee;
    expect_reg(STRENGTH_ADDR, 32'h0ee, PROG_MASK[2], "after the held requests,");
  endtask

  // --------------------------------------------------------------------------
  // Register interface reset
  // --------------------------------------------------------------------------

  // Offers a write and a read in the first cycle after s_axil_aresetn ends,
  // which is the edge after the one that first samples it high. With
  // `prompt` they must wait exactly one cycle, else (rst_n still in effect)
  // they are only required to be served.
  task automatic axi_reset_then_offer(input int length, input bit prompt, input bit now = 1'b0);
    longint released;
    bit     aw_done;
    bit     w_done;
    bit     ar_done;
    bit     got_b;
    bit     got_r;
    int     epoch;
    longint read_accepted;
    axi_reset(length, now);
    write_busy = 1'b1;
    read_busy  = 1'b1;
    axi_step();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = IRQ_ENABLE_ADDR;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = irq_enable;
    s_axil_wstrb   = 4'hf;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = ID_ADDR;
    released = aclk_cycle + 1;
    epoch    = reset_epoch;
    flights.push_back('{IRQ_ENABLE_ADDR, irq_enable, 4'hf});
    aw_done  = 1'b0;
    w_done   = 1'b0;
    ar_done  = 1'b0;
    for (int i = 0; i < AXI_TIMEOUT && !(aw_done && w_done && ar_done); i++) begin
      axi_step();
      if (s_axil_awvalid && smp.aw_hs) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (s_axil_wvalid && smp.w_hs) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (s_axil_arvalid && smp.ar_hs) begin
        ar_done = 1'b1;
        s_axil_arvalid = 1'b0;
        read_accepted  = cycle;
      end
      if (prompt && aclk_cycle == released && (aw_done || w_done || ar_done))
        fail($sformatf("request offered as s_axil_aresetn ended taken without waiting (aw %b w %b ar %b)",
                       aw_done, w_done, ar_done));
      if (prompt && aclk_cycle == released + 1 && !(aw_done && w_done && ar_done))
        fail($sformatf("request offered as s_axil_aresetn ended not taken after one cycle (aw %b w %b ar %b)",
                       aw_done, w_done, ar_done));
    end
    got_b = 1'b0;
    got_r = 1'b0;
    for (int i = 0; i < AXI_TIMEOUT && !(got_b && got_r); i++) begin
      axi_step();
      if (smp.b_hs) begin
        got_b = 1'b1;
        if (smp.bresp !== OKAY)
          fail($sformatf("write right after s_axil_aresetn responded %b", smp.bresp));
        void'(flights.pop_front());
        board_write(IRQ_ENABLE_ADDR, irq_enable, 4'hf, smp.bresp !== OKAY ? 0 : board_met_reset(epoch) ? 2 : 1);
      end
      if (smp.r_hs) begin
        got_r = 1'b1;
        if (smp.rresp !== OKAY || smp.rdata !== ID_VALUE)
          fail($sformatf("read right after s_axil_aresetn returned %08x %b", smp.rdata, smp.rresp));
        if (smp.rresp === OKAY && !board_met_reset(epoch))
          board_read(ID_ADDR, smp.rdata, read_accepted);
      end
    end
    if (!(got_b && got_r))
      fail("no response to the requests offered right after s_axil_aresetn");
    if (!got_b) begin
      void'(flights.pop_front());
      board_write(IRQ_ENABLE_ADDR, irq_enable, 4'hf, 2);
    end
    write_busy = 1'b0;
    read_busy  = 1'b0;
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          responded;
    int          duration;
    longint      offered;
    ready_mode  = 2;
    master_mode = 2;
    power_up();

    // a sticky error with its interrupt enabled
    write_reg(IRQ_ENABLE_ADDR, 32'h1);
    irq_enable = 1;
    drive_stray();
    drive_idle();

    // reset in mid-traffic with a write under way; the pixels carry on
    fork
      run_stripes(0, 3);
      begin
        wait_started(1, 200);
        old_value = programmed[3];
        value     = ~old_value & 32'hffff;
        fork
          axi_write(VAR_THRESH_ADDR, value, 4'hf, resp, responded);
          begin
            repeat (2)
              axi_step();
            axi_reset(3);
          end
        join
        if (responded && last_write_response < axi_low_cycle)
          old_value = value;
        read_reg(VAR_THRESH_ADDR, data);
        if (data[15:0] !== old_value[15:0] && data[15:0] !== value[15:0])
          fail($sformatf("VAR_THRESH %04x after a write cut by s_axil_aresetn (old %04x, new %04x)",
                         data[15:0], old_value[15:0], value[15:0]));
        write_reg(VAR_THRESH_ADDR, programmed[3]);
        if (smp.irq !== 1'b1)
          fail("irq not restored after s_axil_aresetn");
        expect_reg(IRQ_ENABLE_ADDR, 32'h1, 32'h7, "after s_axil_aresetn,");
        expect_reg(STATUS_ADDR, TUSER_ERR, 32'h7, "after s_axil_aresetn,");

        // minimum length, then a request in the first cycle after it
        wait_started(2, 100);
        axi_reset_then_offer(1, 1'b1);
        wait_started(3, 300);
        axi_reset_then_offer(3, 1'b1);
      end
    join
    wait_quiet();

    // s_axil_aresetn swept over each cycle of a write and of a read
    offered = cycle;
    write_reg(EPS_ADDR, 32'h1234);
    programmed[4] = 32'h1234;
    duration = int'(last_write_response - offered) / 2;
    for (int delay = 0; delay <= duration + 3; delay++) begin
      old_value = programmed[4];
      value     = ~old_value & 32'hffff;
      fork
        axi_write(EPS_ADDR, value, 4'hf, resp, responded);
        begin
          axi_step();
          repeat (delay)
            axi_step();
          axi_reset(1 + delay % 2);
        end
      join
      read_reg(EPS_ADDR, data);
      if (responded && last_write_response < axi_low_cycle) begin
        if (data[15:0] !== value[15:0])
          fail($sformatf("EPS %04x after a write answered before s_axil_aresetn, expected %04x", data[15:0],
                         value[15:0]));
      end else if (data[15:0] !== old_value[15:0] && data[15:0] !== value[15:0]) begin
        fail($sformatf("EPS %04x after s_axil_aresetn %0d cycles into a write (old %04x, new %04x)", data[15:0],
                       delay, old_value[15:0], value[15:0]));
      end
      programmed[4] = {16'd0, data[15:0]};
    end
    for (int delay = 0; delay <= duration + 3; delay++) begin
      fork
        axi_read(ID_ADDR, data, resp, responded);
        begin
          axi_step();
          repeat (delay)
            axi_step();
          axi_reset(1 + delay % 2);
        end
      join
      if (responded && (resp !== OKAY || data !== ID_VALUE))
        fail($sformatf("read before s_axil_aresetn returned %08x %b", data, resp));
    end

    // random starts and lengths while stripes and reads run
    fork
      run_stripes(4, 7);
      read_traffic();
      begin
        for (int round = 0; round < 6; round++) begin
          repeat ($urandom_range(20, 900))
            axi_step();
          axi_reset($urandom_range(1, 4));
        end
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    wait_quiet();
    for (int i = 0; i < PROGRAMMED; i++)
      expect_reg(PROG_ADDR[i], programmed[i], PROG_MASK[i], "after s_axil_aresetn,");
    check_status();
  endtask

  // --------------------------------------------------------------------------
  // Both resets
  // --------------------------------------------------------------------------

  // rst_n for core_length clk edges and s_axil_aresetn for axi_length
  // s_axil_aclk edges, asserted at one drive point. Stripe `next` starts as
  // rst_n ends and requests are offered as s_axil_aresetn ends. Their timing
  // is checked only when rst_n ended at least four cycles earlier, because
  // the engine takes no transfer until the core is out of reset.
  task automatic both_resets(input int core_length, input int axi_length, input int next);
    stop_driver();
    axi_step();
    fork
      core_reset_into(core_length, next, 1'b1);
      axi_reset_then_offer(axi_length, 2 * axi_length + 1 - core_length >= 4, 1'b1);
    join
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          responded;
    longint      offered;
    int          duration;
    ready_mode = 1;
    power_up();

    // both at their minimum length in mid-traffic, with a write under way
    fork
      run_stripes(0, 1);
      begin
        wait_started(1, 3 * width_of(1));
        fork
          axi_write(STRENGTH_ADDR, 32'h0cd, 4'hf, resp, responded);
          begin
            axi_step();
            both_resets(2, 1, 12);
          end
        join
      end
    join
    expect_defaults("after both resets,");

    // rst_n ends first, then s_axil_aresetn ends first, both with every
    // enable low and programmed state to clear
    write_reg(IRQ_ENABLE_ADDR, 32'h5);
    write_reg(EPS_ADDR, 32'h0);
    write_reg(COMMIT_ADDR, 32'h1);
    repeat (100)
      axi_step();
    both_resets(4, 6, 13);
    expect_defaults("after both resets, rst_n first,");
    both_resets(12, 1, 14);
    expect_defaults("after both resets, s_axil_aresetn first,");

    // both swept over each cycle of a write
    stop_driver();
    core_reset_into(2, -1);
    abandon = 1'b0;
    offered = cycle;
    write_reg(STRENGTH_ADDR, 32'h0f0);
    duration = int'(last_write_response - offered);
    for (int delay = 0; delay <= duration + 4; delay++) begin
      value = 32'h100 | 32'(delay);
      fork
        axi_write(STRENGTH_ADDR, value, 4'hf, resp, responded);
        begin
          axi_step();
          wait_cycles(delay);
          fork
            core_reset_into(2, -1);
            axi_reset(1 + delay % 3);
          join
        end
      join
      expect_reg(STRENGTH_ADDR, PROG_RESET[2], PROG_MASK[2], $sformatf("both resets %0d cycles into a write,", delay));
    end

    // random start, random lengths and order
    fork
      run_stripes(2, 3);
      read_traffic();
      begin
        wait_started(3, $urandom_range(0, 10 * width_of(3)));
        stop_driver();
        fork
          core_reset_into($urandom_range(2, 8), -1);
          begin
            repeat ($urandom_range(0, 3))
              axi_step();
            axi_reset($urandom_range(1, 4));
          end
        join
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    abandon      = 1'b0;
    wait_cycles(4);
    expect_defaults("after both resets from a random start,");
    run_stripes(4, 5);
    wait_quiet();
    check_status();
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    string case_name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("ready=%d", ready_mode));
    trace = $test$plusargs("trace");
    master_mode = ready_mode == 2 ? 2 : 0;
    // the parts of a run that have no stripes of their own take its cases
    case_name = test_name == "unaligned" ? "registers" : test_name == "reset_edges" ? "reset_core" : test_name;
    $readmemh({"tests/cases/", case_name, "_stripes.hex"}, stripe_words);
    $readmemh({"tests/cases/", case_name, "_configs.hex"}, config_words);
    $readmemh({"tests/cases/", case_name, "_expected.hex"}, expected_words);
    for (int s = 0; s < MAX_STRIPES; s++) begin
      started_at[s]      = -1;
      last_pixel_at[s]   = -1;
      config_ready[s]    = 1'b0;
      config_ready_at[s] = 0;
    end
    reset_mirror();
    board_reset();
    smp = '{default: '0};

    case (test_name)
      "workload":   test_workload();
      "edges":      test_generic(3'b111);
      "framing":    test_generic(3'b111);
      "overlap":    test_generic(3'b000);
      "random": begin
        ready_mode  = 2;
        master_mode = 2;
        test_generic(3'b101);
      end
      "commit":     test_commit();
      "registers":  test_registers();
      "unaligned": begin
        power_up();
        unaligned_accesses();
      end
      "reset_core": test_reset_core();
      "reset_edges": begin
        power_up();
        reset_edge_cases();
      end
      "reset_axi":  test_reset_axi();
      "reset_both": test_reset_both();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_test();
  end

  // Watchdog
  initial begin
    longint limit;
    limit = 600_000;
    void'($value$plusargs("cycles=%d", limit));
    wait (cycle >= limit);
    $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
    $finish;
  end

endmodule
