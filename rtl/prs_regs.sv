// ============================================================================
// prs_regs.sv : AXI4-Lite engine, registers and ring tables
// ============================================================================

module prs_regs (
  // register clock domain
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // core clock domain
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,

  // programmed fields
  output logic         commit_pending,
  output logic         prog_enable,
  output logic [10:0]  prog_width,
  output logic [11:0]  prog_height,
  output logic [8:0]   prog_strength,
  output logic [15:0]  prog_var_thresh,
  output logic [15:0]  prog_eps,
  output logic [2:0]   prog_range_shift,
  output logic [2:0]   prog_gain_shift,
  output logic [863:0] ring_table0,
  output logic [863:0] ring_table1,

  // sequencer status
  input  logic         commit_taken,
  input  logic         bank_hold,
  input  logic         active_bank,
  input  logic         flush_active,
  input  logic         receiving,
  input  logic         error_tuser,
  input  logic         error_tlast,
  input  logic         error_gap
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Boundary registers (s_axil_aclk)
  // ==========================================================================

  // Address bits [1:0] select no register, so only the word address is kept.
  logic        aresetn_q;
  logic [11:2] awaddr_q;
  logic        awvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        wvalid_q;
  logic [11:2] araddr_q;
  logic        arvalid_q;

  always_ff @(posedge s_axil_aclk) begin
    aresetn_q <= s_axil_aresetn;
    awaddr_q  <= s_axil_awaddr[11:2];
    awvalid_q <= s_axil_awvalid;
    wdata_q   <= s_axil_wdata;
    wstrb_q   <= s_axil_wstrb;
    wvalid_q  <= s_axil_wvalid;
    araddr_q  <= s_axil_araddr[11:2];
    arvalid_q <= s_axil_arvalid;
  end

  logic axil_reset;
  logic core_low_q;
  logic core_reset_q;
  logic core_reset_seen;

  assign axil_reset = !aresetn_q;

  // Core reset seen on s_axil_aclk: the pin itself, from the first edge that
  // samples it low, and the register block's reset level until it ends.
  always_ff @(posedge s_axil_aclk) begin
    core_low_q   <= !rst_n;
    core_reset_q <= reset;
  end

  assign core_reset_seen = core_low_q || core_reset_q;

  // ==========================================================================
  // AXI4-Lite engine (s_axil_aclk)
  // ==========================================================================

  // Inputs are registered, so a handshake is seen one cycle after it
  // happened; each ready is held for one cycle at a time to avoid taking a
  // second transfer before the first one is seen.
  logic        awready_seen;
  logic        wready_seen;
  logic        arready_seen;
  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        wr_abort;
  logic        rd_abort;
  logic [11:2] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic [11:2] rd_addr;
  logic        wr_req;
  logic        rd_req;
  logic        wr_ack;
  logic        rd_ack;
  logic [1:0]  wr_resp;
  logic [1:0]  rd_resp;
  logic [31:0] rd_value;

  assign aw_handshake = awvalid_q && awready_seen;
  assign w_handshake  = wvalid_q && wready_seen;
  assign ar_handshake = arvalid_q && arready_seen;

  // The readies take the rst_n pin directly, so that no handshake is taken
  // from the edge after the first one that samples it low. The register
  // block enters its reset one clk cycle later.

  always_ff @(posedge s_axil_aclk) begin
    if (axil_reset) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      awready_seen   <= 1'b0;
      wready_seen    <= 1'b0;
      arready_seen   <= 1'b0;
    end else begin
      s_axil_awready <= !s_axil_awready && !aw_full && !aw_handshake && !core_reset_q && rst_n;
      s_axil_wready  <= !s_axil_wready && !w_full && !w_handshake && !core_reset_q && rst_n;
      s_axil_arready <= !s_axil_arready && !ar_full && !ar_handshake && !core_reset_q && rst_n;
      awready_seen   <= s_axil_awready;
      wready_seen    <= s_axil_wready;
      arready_seen   <= s_axil_arready;
    end
  end

  // A transfer held in the engine while the core reset is seen is marked
  // aborted, and ends with SLVERR and no request to the core, however long
  // it waits for its second channel or for the response channel.

  // write channel
  always_ff @(posedge s_axil_aclk) begin
    if (axil_reset) begin
      aw_full       <= 1'b0;
      w_full        <= 1'b0;
      wr_abort      <= 1'b0;
      wr_req        <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
    end else begin
      if (aw_handshake) begin
        aw_full <= 1'b1;
      end
      if (w_handshake) begin
        w_full <= 1'b1;
      end

      if (wr_req && core_reset_seen) begin
        wr_req        <= 1'b0;
        aw_full       <= 1'b0;
        w_full        <= 1'b0;
        wr_abort      <= 1'b0;
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= RESP_SLVERR;
      end else if (wr_req && wr_ack) begin
        wr_req        <= 1'b0;
        aw_full       <= 1'b0;
        w_full        <= 1'b0;
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= wr_resp;
      end else if (aw_full && w_full && !wr_req && !wr_ack && !s_axil_bvalid) begin
        if (wr_abort || core_reset_seen) begin
          aw_full       <= 1'b0;
          w_full        <= 1'b0;
          wr_abort      <= 1'b0;
          s_axil_bvalid <= 1'b1;
          s_axil_bresp  <= RESP_SLVERR;
        end else begin
          wr_req <= 1'b1;
        end
      end else if (core_reset_seen && (aw_full || w_full || aw_handshake || w_handshake)) begin
        wr_abort <= 1'b1;
      end

      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (aw_handshake) begin
      wr_addr <= awaddr_q;
    end
    if (w_handshake) begin
      wr_data <= wdata_q;
      wr_strb <= wstrb_q;
    end
    if (ar_handshake) begin
      rd_addr <= araddr_q;
    end
  end

  // read channel
  always_ff @(posedge s_axil_aclk) begin
    if (axil_reset) begin
      ar_full       <= 1'b0;
      rd_abort      <= 1'b0;
      rd_req        <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= RESP_OKAY;
      s_axil_rdata  <= 32'd0;
    end else begin
      if (ar_handshake) begin
        ar_full <= 1'b1;
      end

      if (rd_req && core_reset_seen) begin
        rd_req        <= 1'b0;
        ar_full       <= 1'b0;
        rd_abort      <= 1'b0;
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= RESP_SLVERR;
        s_axil_rdata  <= 32'd0;
      end else if (rd_req && rd_ack) begin
        rd_req        <= 1'b0;
        ar_full       <= 1'b0;
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= rd_resp;
        s_axil_rdata  <= rd_value;
      end else if (ar_full && !rd_req && !rd_ack && !s_axil_rvalid) begin
        if (rd_abort || core_reset_seen) begin
          ar_full       <= 1'b0;
          rd_abort      <= 1'b0;
          s_axil_rvalid <= 1'b1;
          s_axil_rresp  <= RESP_SLVERR;
          s_axil_rdata  <= 32'd0;
        end else begin
          rd_req <= 1'b1;
        end
      end else if (core_reset_seen && (ar_full || ar_handshake)) begin
        rd_abort <= 1'b1;
      end

      if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Register file (clk)
  // ==========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_COMMIT     = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_STRIPE     = 12'h014;
  localparam logic [11:0] ADDR_STRENGTH   = 12'h018;
  localparam logic [11:0] ADDR_VAR_THRESH = 12'h01C;
  localparam logic [11:0] ADDR_EPS        = 12'h020;
  localparam logic [11:0] ADDR_SHIFTS     = 12'h024;
  localparam logic [31:0] BLOCK_ID        = 32'h5052_5301;

  logic [2:0]  status_errors;
  logic [11:2] wr_addr_core;
  logic [31:0] wr_data_core;
  logic [3:0]  wr_strb_core;
  logic [11:2] rd_addr_core;
  logic [11:0] wr_word_addr;
  logic [11:0] rd_word_addr;
  logic        wr_armed;
  logic        rd_armed;
  logic [2:0]  irq_enable;
  logic        locked;
  logic [31:0] byte_mask;
  logic        wr_do;
  logic        rd_do;
  logic        wr_table;
  logic        rd_table;
  logic [6:0]  wr_index;
  logic [6:0]  rd_index;
  logic [31:0] stripe_word;
  logic [31:0] stripe_merged;
  logic        stripe_valid;
  logic        wr_ok;
  logic [31:0] rd_word;
  logic        rd_ok;
  logic [8:0]  table_read;
  logic [8:0]  table_merged;
  logic        wr_busy;
  logic        wr_apply;
  logic        wr_ok_q;
  logic        wr_bank0_q;
  logic        wr_bank1_q;
  logic        wr_commit_q;
  logic [95:0] wr_entry_q;
  logic [8:0]  wr_value_q;

  // The held address and data are registered on clk before any decode, so
  // the decode and the 1,728 table enables get a whole clk period. They are
  // held from the handshake on, at least one s_axil_aclk cycle before the
  // request rises.
  always_ff @(posedge clk) begin
    wr_addr_core <= wr_addr;
    wr_data_core <= wr_data;
    wr_strb_core <= wr_strb;
    rd_addr_core <= rd_addr;
  end

  assign wr_word_addr = {wr_addr_core, 2'b00};
  assign rd_word_addr = {rd_addr_core, 2'b00};
  assign locked       = commit_pending || bank_hold;
  assign byte_mask    = {{8{wr_strb_core[3]}}, {8{wr_strb_core[2]}}, {8{wr_strb_core[1]}}, {8{wr_strb_core[0]}}};
  assign wr_do        = wr_req && !wr_ack && !wr_busy && wr_armed;
  assign rd_do        = rd_req && !rd_ack && rd_armed;
  assign wr_table     = (wr_addr_core[11:9] == 3'b010) && (wr_addr_core[8:2] < 7'd96);
  assign rd_table     = (rd_addr_core[11:9] == 3'b010) && (rd_addr_core[8:2] < 7'd96);
  assign wr_index     = wr_addr_core[8:2];
  assign rd_index     = rd_addr_core[8:2];

  assign stripe_word   = {4'd0, prog_height, 5'd0, prog_width};
  assign stripe_merged = (stripe_word & ~byte_mask) | (wr_data_core & byte_mask);
  assign stripe_valid  = (stripe_merged[2:0] == 3'd0) && (stripe_merged[10:0] >= 11'd64) && (stripe_merged[10:0] <= 11'd1536)
                         && (stripe_merged[17:16] == 2'd0) && (stripe_merged[27:16] >= 12'd16) && (stripe_merged[27:16] <= 12'd4092);

  // write decode and response
  always_comb begin
    wr_ok = 1'b0;
    case (wr_word_addr)
      ADDR_CTRL, ADDR_STRENGTH, ADDR_VAR_THRESH, ADDR_EPS, ADDR_SHIFTS: begin
        wr_ok = !locked;
      end
      ADDR_STRIPE: begin
        wr_ok = !locked && stripe_valid;
      end
      ADDR_COMMIT, ADDR_STATUS, ADDR_IRQ_ENABLE: begin
        wr_ok = 1'b1;
      end
      default: begin
        wr_ok = wr_table && !locked;
      end
    endcase
  end

  // programmed fields
  always_ff @(posedge clk) begin
    if (reset) begin
      prog_enable      <= 1'b1;
      prog_width       <= 11'd1536;
      prog_height      <= 12'd1080;
      prog_strength    <= 9'd256;
      prog_var_thresh  <= 16'd200;
      prog_eps         <= 16'd1296;
      prog_range_shift <= 3'd2;
      prog_gain_shift  <= 3'd2;
      irq_enable       <= 3'd0;
    end else if (wr_apply && wr_ok_q) begin
      case (wr_word_addr)
        ADDR_CTRL: begin
          if (wr_strb_core[0]) begin
            prog_enable <= wr_data_core[0];
          end
        end
        ADDR_STRIPE: begin
          prog_width  <= stripe_merged[10:0];
          prog_height <= stripe_merged[27:16];
        end
        ADDR_STRENGTH: begin
          if (wr_strb_core[0]) begin
            prog_strength[7:0] <= wr_data_core[7:0];
          end
          if (wr_strb_core[1]) begin
            prog_strength[8] <= wr_data_core[8];
          end
        end
        ADDR_VAR_THRESH: begin
          if (wr_strb_core[0]) begin
            prog_var_thresh[7:0] <= wr_data_core[7:0];
          end
          if (wr_strb_core[1]) begin
            prog_var_thresh[15:8] <= wr_data_core[15:8];
          end
        end
        ADDR_EPS: begin
          if (wr_strb_core[0]) begin
            prog_eps[7:0] <= wr_data_core[7:0];
          end
          if (wr_strb_core[1]) begin
            prog_eps[15:8] <= wr_data_core[15:8];
          end
        end
        ADDR_SHIFTS: begin
          if (wr_strb_core[0]) begin
            prog_range_shift <= wr_data_core[2:0];
          end
          if (wr_strb_core[0]) begin
            prog_gain_shift <= wr_data_core[6:4];
          end
        end
        ADDR_IRQ_ENABLE: begin
          if (wr_strb_core[0]) begin
            irq_enable <= wr_data_core[2:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // commit: a write while locked changes nothing, so a commit is never taken twice
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pending <= 1'b0;
    end else if (commit_taken) begin
      commit_pending <= 1'b0;
    end else if (wr_commit_q) begin
      commit_pending <= 1'b1;
    end
  end

  // sticky status, set wins over clear
  always_ff @(posedge clk) begin
    if (reset) begin
      status_errors <= 3'd0;
    end else begin
      if (wr_apply && (wr_word_addr == ADDR_STATUS) && wr_strb_core[0]) begin
        status_errors <= (status_errors & ~wr_data_core[2:0]) | {error_gap, error_tlast, error_tuser};
      end else begin
        status_errors <= status_errors | {error_gap, error_tlast, error_tuser};
      end
    end
  end

  // ==========================================================================
  // Ring tables, two banks
  // ==========================================================================

  function automatic logic [8:0] ring_default(input int entry);
    int ring;
    int index;
    ring  = entry / 16;
    index = entry % 16;
    return 9'((256 - 16 * index) >> (ring / 2));
  endfunction

  logic [8:0] bank0 [96];
  logic [8:0] bank1 [96];

  assign table_read   = active_bank ? bank0[wr_index] : bank1[wr_index];
  assign table_merged = {wr_strb_core[1] ? wr_data_core[8] : table_read[8], wr_strb_core[0] ? wr_data_core[7:0] : table_read[7:0]};

  // Table writes take a second core cycle: the first registers the entry
  // select and the merged value, the second writes the bank and raises the
  // acknowledge, so the 1,728 table enables start from flip-flops. A write
  // is refused while locked, and the lock cannot end in that cycle, because
  // only a commit releases it and no commit is taken while it is pending.
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_busy     <= 1'b0;
      wr_ok_q     <= 1'b0;
      wr_commit_q <= 1'b0;
      wr_bank0_q  <= 1'b0;
      wr_bank1_q  <= 1'b0;
    end else begin
      wr_busy     <= wr_do;
      wr_ok_q     <= wr_ok;
      wr_commit_q <= wr_do && (wr_word_addr == ADDR_COMMIT) && wr_strb_core[0] && wr_data_core[0] && !locked;
      wr_bank0_q  <= wr_do && wr_ok && wr_table && active_bank;
      wr_bank1_q  <= wr_do && wr_ok && wr_table && !active_bank;
    end
  end

  always_ff @(posedge clk) begin
    wr_value_q <= table_merged;
    for (int entry = 0; entry < 96; entry++) begin
      wr_entry_q[entry] <= wr_index == 7'(entry);
    end
  end

  assign wr_apply = wr_busy;

  for (genvar entry = 0; entry < 96; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (reset) begin
        bank0[entry] <= ring_default(entry);
      end else if (wr_bank0_q && wr_entry_q[entry]) begin
        bank0[entry] <= wr_value_q;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        bank1[entry] <= ring_default(entry);
      end else if (wr_bank1_q && wr_entry_q[entry]) begin
        bank1[entry] <= wr_value_q;
      end
    end

    assign ring_table0[9 * entry +: 9] = bank0[entry];
    assign ring_table1[9 * entry +: 9] = bank1[entry];
  end

  // A request still high from before a core reset is not served: the engine
  // answers it with SLVERR, and only a request raised afterwards is taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_armed <= 1'b0;
      rd_armed <= 1'b0;
    end else begin
      if (!wr_req) begin
        wr_armed <= 1'b1;
      end
      if (!rd_req) begin
        rd_armed <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read mux and handshake (clk)
  // ==========================================================================

  always_comb begin
    rd_word = 32'd0;
    rd_ok   = 1'b1;
    case (rd_word_addr)
      ADDR_ID:         rd_word = BLOCK_ID;
      ADDR_CTRL:       rd_word = {31'd0, prog_enable};
      ADDR_COMMIT:     rd_word = {31'd0, locked};
      ADDR_STATUS:     rd_word = {21'd0, receiving, flush_active, active_bank, 5'd0, status_errors};
      ADDR_IRQ_ENABLE: rd_word = {29'd0, irq_enable};
      ADDR_STRIPE:     rd_word = stripe_word;
      ADDR_STRENGTH:   rd_word = {23'd0, prog_strength};
      ADDR_VAR_THRESH: rd_word = {16'd0, prog_var_thresh};
      ADDR_EPS:        rd_word = {16'd0, prog_eps};
      ADDR_SHIFTS:     rd_word = {25'd0, prog_gain_shift, 1'b0, prog_range_shift};
      default: begin
        rd_ok   = rd_table;
        rd_word = rd_table ? {23'd0, active_bank ? bank0[rd_index] : bank1[rd_index]} : 32'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_ack   <= 1'b0;
      rd_ack   <= 1'b0;
      wr_resp  <= RESP_OKAY;
      rd_resp  <= RESP_OKAY;
      rd_value <= 32'd0;
    end else begin
      if (wr_apply) begin
        wr_ack  <= 1'b1;
        wr_resp <= wr_ok_q ? RESP_OKAY : RESP_SLVERR;
      end else if (!wr_req) begin
        wr_ack <= 1'b0;
      end

      if (rd_do) begin
        rd_ack   <= 1'b1;
        rd_resp  <= rd_ok ? RESP_OKAY : RESP_SLVERR;
        rd_value <= rd_word;
      end else if (!rd_req) begin
        rd_ack <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Interrupt (s_axil_aclk)
  // ==========================================================================

  always_ff @(posedge s_axil_aclk) begin
    if (axil_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_errors & irq_enable);
    end
  end

endmodule
