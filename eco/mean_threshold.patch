--- a/rtl/prs_blend.sv
+++ b/rtl/prs_blend.sv
@@ -19,6 +19,7 @@
   input  logic [8:0]    out_strength,
   input  logic [15:0]   out_var_thresh,
   input  logic [2:0]    out_gain_shift,
+  input  logic [2:0]    out_mean_shift,
 
   // window from the line store
   input  logic [249:0]  win_luma,
@@ -557,6 +558,11 @@
   // ==========================================================================
 
   logic [15:0]        var_thresh;
+  logic [2:0]         mean_shift;
+  logic [2:0]         mean_shift_next;
+  logic [9:0]         mean_s9;
+  logic [9:0]         mean_s10;
+  logic [16:0]        threshold;
   logic [8:0]         target;
   logic signed [10:0] band_s11;
   logic [9:0]         luma_s11;
@@ -564,12 +570,29 @@
   always_ff @(posedge clk) begin
     if (slot_first[9]) begin
       var_thresh <= out_var_thresh;
+      mean_shift <= out_mean_shift;
     end
   end
 
+  // mean term of the detail threshold, stored already shifted. The shift
+  // loads only with a first pixel at stage 9, which also loads the term, so
+  // the term is shifted by the value that the same pixel's test sees.
+  assign mean_shift_next = slot_first[9] ? out_mean_shift : mean_shift;
+
+  always_ff @(posedge clk) begin
+    if (slot_valid[8]) begin
+      mean_s9 <= sum1_s8[12:3];
+    end
+    if (slot_valid[9]) begin
+      mean_s10 <= mean_s9 >> mean_shift_next;
+    end
+  end
+
+  assign threshold = {1'b0, var_thresh} + {7'd0, mean_s10};
+
   always_ff @(posedge clk) begin
     if (slot_valid[10]) begin
-      target   <= (spread[25:8] > {2'd0, var_thresh}) ? 9'd0 : scaled_mask_s10;
+      target   <= (spread[25:8] > {1'd0, threshold}) ? 9'd0 : scaled_mask_s10;
       band_s11 <= band_s10;
       luma_s11 <= luma_s10;
     end
--- a/rtl/prs_regs.sv
+++ b/rtl/prs_regs.sv
@@ -40,6 +40,7 @@
   output logic [15:0]  prog_eps,
   output logic [2:0]   prog_range_shift,
   output logic [2:0]   prog_gain_shift,
+  output logic [2:0]   prog_mean_shift,
   output logic [863:0] ring_table0,
   output logic [863:0] ring_table1,
 
@@ -376,6 +377,7 @@
       prog_eps         <= 16'd1296;
       prog_range_shift <= 3'd2;
       prog_gain_shift  <= 3'd2;
+      prog_mean_shift  <= 3'd0;
       irq_enable       <= 3'd0;
     end else if (wr_apply && wr_ok_q) begin
       case (wr_word_addr)
@@ -419,6 +421,9 @@
           if (wr_strb_core[0]) begin
             prog_gain_shift <= wr_data_core[6:4];
           end
+          if (wr_strb_core[1]) begin
+            prog_mean_shift <= wr_data_core[10:8];
+          end
         end
         ADDR_IRQ_ENABLE: begin
           if (wr_strb_core[0]) begin
@@ -557,7 +562,7 @@
       ADDR_STRENGTH:   rd_word = {23'd0, prog_strength};
       ADDR_VAR_THRESH: rd_word = {16'd0, prog_var_thresh};
       ADDR_EPS:        rd_word = {16'd0, prog_eps};
-      ADDR_SHIFTS:     rd_word = {25'd0, prog_gain_shift, 1'b0, prog_range_shift};
+      ADDR_SHIFTS:     rd_word = {21'd0, prog_mean_shift, 1'b0, prog_gain_shift, 1'b0, prog_range_shift};
       default: begin
         rd_ok   = rd_table;
         rd_word = rd_table ? {23'd0, active_bank ? bank0[rd_index] : bank1[rd_index]} : 32'd0;
--- a/rtl/prs_stripe_seq.sv
+++ b/rtl/prs_stripe_seq.sv
@@ -23,6 +23,7 @@
   input  logic [15:0] prog_eps,
   input  logic [2:0]  prog_range_shift,
   input  logic [2:0]  prog_gain_shift,
+  input  logic [2:0]  prog_mean_shift,
 
   // status
   output logic        commit_taken,
@@ -58,6 +59,7 @@
   output logic [8:0]  out_strength,
   output logic [15:0] out_var_thresh,
   output logic [2:0]  out_gain_shift,
+  output logic [2:0]  out_mean_shift,
 
   // quarter jobs
   output logic        job_start,
@@ -96,6 +98,7 @@
   logic [15:0] act_eps;
   logic [2:0]  act_range_shift;
   logic [2:0]  act_gain_shift;
+  logic [2:0]  act_mean_shift;
   logic        act_bank;
   logic [3:0]  act_line_base;
   logic [2:0]  act_slot_base;
@@ -120,6 +123,7 @@
   logic [15:0] octx_eps;
   logic [2:0]  octx_range_shift;
   logic [2:0]  octx_gain_shift;
+  logic [2:0]  octx_mean_shift;
   logic        octx_bank;
   logic [3:0]  octx_line_base;
   logic [2:0]  octx_slot_base;
@@ -293,6 +297,7 @@
       act_eps         <= 16'd1296;
       act_range_shift <= 3'd2;
       act_gain_shift  <= 3'd2;
+      act_mean_shift  <= 3'd0;
       act_bank        <= 1'b0;
       act_width14     <= 15'd21504;
       act_line_base   <= 4'd0;
@@ -311,6 +316,7 @@
         act_eps         <= prog_eps;
         act_range_shift <= prog_range_shift;
         act_gain_shift  <= prog_gain_shift;
+        act_mean_shift  <= prog_mean_shift;
         act_bank        <= !act_bank;
         act_width14     <= prog_width14;
       end
@@ -328,6 +334,7 @@
       octx_eps         <= 16'd1296;
       octx_range_shift <= 3'd2;
       octx_gain_shift  <= 3'd2;
+      octx_mean_shift  <= 3'd0;
       octx_bank        <= 1'b0;
       octx_line_base   <= 4'd0;
       octx_slot_base   <= 3'd0;
@@ -341,6 +348,7 @@
       octx_eps         <= act_eps;
       octx_range_shift <= act_range_shift;
       octx_gain_shift  <= act_gain_shift;
+      octx_mean_shift  <= act_mean_shift;
       octx_bank        <= act_bank;
       octx_line_base   <= act_line_base;
       octx_slot_base   <= act_slot_base;
@@ -469,6 +477,7 @@
   assign out_strength   = octx_strength;
   assign out_var_thresh = octx_var_thresh;
   assign out_gain_shift = octx_gain_shift;
+  assign out_mean_shift = octx_mean_shift;
 
   // ==========================================================================
   // Job start
--- a/rtl/prs_top.sv
+++ b/rtl/prs_top.sv
@@ -106,6 +106,7 @@
   logic [15:0]  prog_eps;
   logic [2:0]   prog_range_shift;
   logic [2:0]   prog_gain_shift;
+  logic [2:0]   prog_mean_shift;
   logic [863:0] ring_table0;
   logic [863:0] ring_table1;
   logic         commit_taken;
@@ -150,6 +151,7 @@
     .prog_eps         (prog_eps),
     .prog_range_shift (prog_range_shift),
     .prog_gain_shift  (prog_gain_shift),
+    .prog_mean_shift  (prog_mean_shift),
     .ring_table0      (ring_table0),
     .ring_table1      (ring_table1),
     .commit_taken     (commit_taken),
@@ -187,6 +189,7 @@
   logic [8:0]  out_strength;
   logic [15:0] out_var_thresh;
   logic [2:0]  out_gain_shift;
+  logic [2:0]  out_mean_shift;
   logic        job_start;
   logic        job_arrival;
   logic [10:0] job_row;
@@ -217,6 +220,7 @@
     .prog_eps         (prog_eps),
     .prog_range_shift (prog_range_shift),
     .prog_gain_shift  (prog_gain_shift),
+    .prog_mean_shift  (prog_mean_shift),
     .commit_taken     (commit_taken),
     .bank_hold        (bank_hold),
     .active_bank      (active_bank),
@@ -246,6 +250,7 @@
     .out_strength     (out_strength),
     .out_var_thresh   (out_var_thresh),
     .out_gain_shift   (out_gain_shift),
+    .out_mean_shift   (out_mean_shift),
     .job_start        (job_start),
     .job_arrival      (job_arrival),
     .job_row          (job_row),
@@ -481,6 +486,7 @@
     .out_strength   (out_strength),
     .out_var_thresh (out_var_thresh),
     .out_gain_shift (out_gain_shift),
+    .out_mean_shift (out_mean_shift),
     .win_luma       (win_luma),
     .coef_rd_en     (coef_rd_en),
     .coef_rd_addr   (coef_rd_addr),
--- a/tb/prs_tb.sv
+++ b/tb/prs_tb.sv
@@ -59,7 +59,7 @@
   // programmed registers, in configuration word order
   localparam int PROGRAMMED = 6;
   localparam logic [11:0] PROG_ADDR  [PROGRAMMED] = '{12'h004, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024};
-  localparam logic [31:0] PROG_MASK  [PROGRAMMED] = '{32'h1, 32'h0fff_07ff, 32'h1ff, 32'hffff, 32'hffff, 32'h77};
+  localparam logic [31:0] PROG_MASK  [PROGRAMMED] = '{32'h1, 32'h0fff_07ff, 32'h1ff, 32'hffff, 32'hffff, 32'h777};
   localparam logic [31:0] PROG_RESET [PROGRAMMED] = '{32'h1, 32'h0438_0600, 32'h100, 32'hc8, 32'h510, 32'h22};
 
   // ==========================================================================
@@ -303,6 +303,13 @@
         luma  = block[0] ? 1023 : block[1] ? 0 : int'((block >> 2) & 1023);
         mask  = block[12] ? 255 : block[13] ? 0 : int'((block >> 14) & 255);
       end
+      4: begin
+        luma = 1012 - 5 * int'((32'(r >> 1) + 32'(c >> 3) + 32'(seed)) & 63);
+        luma = luma + int'(hash & 3);
+        if (((hash >> 9) & 31) == 0)
+          luma -= int'(((8 + ((hash >> 17) & 7)) << ((hash >> 14) & 7)) >> 2);
+        mask = 200 + int'((hash >> 20) & 31);
+      end
       default: begin
         if ((hash & 31) == 0)
           luma = hash[5] ? 1023 : 0;
@@ -1591,7 +1598,7 @@
     case (index)
       0: return 32'($urandom_range(0, 1));
       1: return (32'(4 * $urandom_range(4, 1023)) << 16) | 32'(8 * $urandom_range(8, 192));
-      5: return $urandom & 32'h77;
+      5: return $urandom & 32'h777;
       default: return $urandom & PROG_MASK[index];
     endcase
   endfunction
@@ -2048,10 +2055,13 @@
     write_reg(IRQ_ENABLE_ADDR, 32'h7, strb);
     expect_reg(IRQ_ENABLE_ADDR, irq_enable, 32'h7, "IRQ_ENABLE strobes 1110,");
 
-    // reserved SHIFTS bits read zero
-    write_reg(SHIFTS_ADDR, 32'h0000_0777);
-    programmed[5] = 32'h77;
-    expect_reg(SHIFTS_ADDR, 32'h77, 32'h777, "SHIFTS reserved bits,");
+    // MEAN_SHIFT alone by its strobe, reserved SHIFTS bits read zero
+    write_reg(SHIFTS_ADDR, 32'h0000_ffff);
+    programmed[5] = 32'h777;
+    expect_reg(SHIFTS_ADDR, 32'h777, 32'hffff, "SHIFTS reserved bits,");
+    write_reg(SHIFTS_ADDR, 32'h0000_0200, 4'b0010);
+    programmed[5] = 32'h277;
+    expect_reg(SHIFTS_ADDR, 32'h277, 32'hffff, "MEAN_SHIFT by strobe,");
 
     // invalid and extreme stripe sizes
     foreach (invalid_sizes[i]) begin
@@ -3066,6 +3076,43 @@
     check_status();
   endtask
 
+  // --------------------------------------------------------------------------
+  // MEAN_SHIFT
+  // --------------------------------------------------------------------------
+
+  // The second last stripe keeps the active value while the host has written
+  // the next one, and the last stripe starts with rst_n high again.
+  task automatic test_mean_shift();
+    logic [31:0] value;
+    int          last;
+    last = stripe_count() - 1;
+    power_up();
+    expect_defaults("after power-up,");
+
+    // a new value at every back-to-back start
+    run_stripes(0, last - 3);
+
+    // programmed apart from active, taken by a commit alone
+    wait_commit_clear();
+    value = config_word(config_of(last - 1), 5);
+    write_reg(SHIFTS_ADDR, value);
+    programmed[5] = value;
+    expect_reg(SHIFTS_ADDR, value, 32'hffff, "programmed MEAN_SHIFT,");
+    run_stripes(last - 2, last - 1);
+    wait_quiet();
+
+    // reset value in every copy
+    stop_driver();
+    core_reset_into(2, last);
+    abandon = 1'b0;
+    expect_defaults("after rst_n,");
+    wait_quiet();
+    stop_driver();
+    core_reset_into(2, -1);
+    abandon = 1'b0;
+    check_status();
+  endtask
+
   // ==========================================================================
   // Start
   // ==========================================================================
@@ -3078,9 +3125,9 @@
     master_mode = ready_mode == 2 ? 2 : 0;
     // the parts of a run that have no stripes of their own take its cases
     case_name = test_name == "unaligned" ? "registers" : test_name == "reset_edges" ? "reset_core" : test_name;
-    $readmemh({"tests/cases/", case_name, "_stripes.hex"}, stripe_words);
-    $readmemh({"tests/cases/", case_name, "_configs.hex"}, config_words);
-    $readmemh({"tests/cases/", case_name, "_expected.hex"}, expected_words);
+    $readmemh({"tests/cases/eco/", case_name, "_stripes.hex"}, stripe_words);
+    $readmemh({"tests/cases/eco/", case_name, "_configs.hex"}, config_words);
+    $readmemh({"tests/cases/eco/", case_name, "_expected.hex"}, expected_words);
     for (int s = 0; s < MAX_STRIPES; s++) begin
       started_at[s]      = -1;
       last_pixel_at[s]   = -1;
@@ -3114,6 +3161,7 @@
       end
       "reset_axi":  test_reset_axi();
       "reset_both": test_reset_both();
+      "mean_shift": test_mean_shift();
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
