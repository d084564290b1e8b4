diff -ru a/rtl/prs_blend.sv b/rtl/prs_blend.sv
--- a/rtl/prs_blend.sv	2026-12-23 15:49:01.132395884 +0000
+++ b/rtl/prs_blend.sv	2026-12-23 16:02:10.454408718 +0000
@@ -19,6 +19,7 @@
   input  logic [8:0]    out_strength,
   input  logic [15:0]   out_var_thresh,
   input  logic [2:0]    out_gain_shift,
+  input  logic [2:0]    out_mean_shift,
 
   // window from the line store
   input  logic [249:0]  win_luma,
@@ -557,6 +558,10 @@
   // ==========================================================================
 
   logic [15:0]        var_thresh;
+  logic [2:0]         mean_shift;
+  logic [9:0]         mean_s9;
+  logic [9:0]         mean_s10;
+  logic [16:0]        threshold;
   logic [8:0]         target;
   logic signed [10:0] band_s11;
   logic [9:0]         luma_s11;
@@ -564,12 +569,25 @@
   always_ff @(posedge clk) begin
     if (slot_first[9]) begin
       var_thresh <= out_var_thresh;
+      mean_shift <= out_mean_shift;
     end
   end
 
+  // The threshold rises with the local mean, so pores in highlights survive.
+  always_ff @(posedge clk) begin
+    if (slot_valid[8]) begin
+      mean_s9 <= sum1_s8[12:3];
+    end
+    if (slot_valid[9]) begin
+      mean_s10 <= mean_s9;
+    end
+  end
+
+  assign threshold = {1'b0, var_thresh} + {7'd0, mean_s10 >> mean_shift};
+
   always_ff @(posedge clk) begin
     if (slot_valid[10]) begin
-      target   <= (spread[25:8] > {2'd0, var_thresh}) ? 9'd0 : scaled_mask_s10;
+      target   <= (spread[25:8] > {1'd0, threshold}) ? 9'd0 : scaled_mask_s10;
       band_s11 <= band_s10;
       luma_s11 <= luma_s10;
     end
diff -ru a/rtl/prs_regs.sv b/rtl/prs_regs.sv
--- a/rtl/prs_regs.sv	2026-12-23 15:49:01.132042183 +0000
+++ b/rtl/prs_regs.sv	2026-12-23 15:49:01.329052112 +0000
@@ -39,6 +39,7 @@
   output logic [15:0]  prog_eps,
   output logic [2:0]   prog_range_shift,
   output logic [2:0]   prog_gain_shift,
+  output logic [2:0]   prog_mean_shift,
   output logic [863:0] ring_table0,
   output logic [863:0] ring_table1,
 
@@ -307,6 +308,7 @@
       prog_eps         <= 16'd1296;
       prog_range_shift <= 3'd2;
       prog_gain_shift  <= 3'd2;
+      prog_mean_shift  <= 3'd0;
       irq_enable       <= 3'd0;
     end else if (wr_do && wr_ok) begin
       case (wr_addr)
@@ -350,6 +352,9 @@
           if (wr_strb[0]) begin
             prog_gain_shift <= wr_data[6:4];
           end
+          if (wr_strb[1]) begin
+            prog_mean_shift <= wr_data[10:8];
+          end
         end
         ADDR_IRQ_ENABLE: begin
           if (wr_strb[0]) begin
@@ -458,7 +463,7 @@
       ADDR_STRENGTH:   rd_word = {23'd0, prog_strength};
       ADDR_VAR_THRESH: rd_word = {16'd0, prog_var_thresh};
       ADDR_EPS:        rd_word = {16'd0, prog_eps};
-      ADDR_SHIFTS:     rd_word = {25'd0, prog_gain_shift, 1'b0, prog_range_shift};
+      ADDR_SHIFTS:     rd_word = {21'd0, prog_mean_shift, 1'b0, prog_gain_shift, 1'b0, prog_range_shift};
       default: begin
         rd_ok   = rd_table;
         rd_word = rd_table ? {23'd0, active_bank ? bank0[rd_index] : bank1[rd_index]} : 32'd0;
diff -ru a/rtl/prs_stripe_seq.sv b/rtl/prs_stripe_seq.sv
--- a/rtl/prs_stripe_seq.sv	2026-12-23 15:49:01.131986155 +0000
+++ b/rtl/prs_stripe_seq.sv	2026-12-23 15:49:01.329498261 +0000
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
@@ -270,6 +274,7 @@
       act_eps         <= 16'd1296;
       act_range_shift <= 3'd2;
       act_gain_shift  <= 3'd2;
+      act_mean_shift  <= 3'd0;
       act_bank        <= 1'b0;
       act_width14     <= 15'd21504;
       act_line_base   <= 4'd0;
@@ -288,6 +293,7 @@
         act_eps         <= prog_eps;
         act_range_shift <= prog_range_shift;
         act_gain_shift  <= prog_gain_shift;
+        act_mean_shift  <= prog_mean_shift;
         act_bank        <= !act_bank;
         act_width14     <= prog_width14;
       end
@@ -305,6 +311,7 @@
       octx_eps         <= 16'd1296;
       octx_range_shift <= 3'd2;
       octx_gain_shift  <= 3'd2;
+      octx_mean_shift  <= 3'd0;
       octx_bank        <= 1'b0;
       octx_line_base   <= 4'd0;
       octx_slot_base   <= 3'd0;
@@ -318,6 +325,7 @@
       octx_eps         <= act_eps;
       octx_range_shift <= act_range_shift;
       octx_gain_shift  <= act_gain_shift;
+      octx_mean_shift  <= act_mean_shift;
       octx_bank        <= act_bank;
       octx_line_base   <= act_line_base;
       octx_slot_base   <= act_slot_base;
@@ -446,6 +454,7 @@
   assign out_strength   = octx_strength;
   assign out_var_thresh = octx_var_thresh;
   assign out_gain_shift = octx_gain_shift;
+  assign out_mean_shift = octx_mean_shift;
 
   // ==========================================================================
   // Job start
diff -ru a/rtl/prs_top.sv b/rtl/prs_top.sv
--- a/rtl/prs_top.sv	2026-12-23 15:49:01.132453885 +0000
+++ b/rtl/prs_top.sv	2026-12-23 15:49:01.329791028 +0000
@@ -106,6 +106,7 @@
   logic [15:0]  prog_eps;
   logic [2:0]   prog_range_shift;
   logic [2:0]   prog_gain_shift;
+  logic [2:0]   prog_mean_shift;
   logic [863:0] ring_table0;
   logic [863:0] ring_table1;
   logic         commit_taken;
@@ -149,6 +150,7 @@
     .prog_eps         (prog_eps),
     .prog_range_shift (prog_range_shift),
     .prog_gain_shift  (prog_gain_shift),
+    .prog_mean_shift  (prog_mean_shift),
     .ring_table0      (ring_table0),
     .ring_table1      (ring_table1),
     .commit_taken     (commit_taken),
@@ -186,6 +188,7 @@
   logic [8:0]  out_strength;
   logic [15:0] out_var_thresh;
   logic [2:0]  out_gain_shift;
+  logic [2:0]  out_mean_shift;
   logic        job_start;
   logic        job_arrival;
   logic [10:0] job_row;
@@ -216,6 +219,7 @@
     .prog_eps         (prog_eps),
     .prog_range_shift (prog_range_shift),
     .prog_gain_shift  (prog_gain_shift),
+    .prog_mean_shift  (prog_mean_shift),
     .commit_taken     (commit_taken),
     .bank_hold        (bank_hold),
     .active_bank      (active_bank),
@@ -245,6 +249,7 @@
     .out_strength     (out_strength),
     .out_var_thresh   (out_var_thresh),
     .out_gain_shift   (out_gain_shift),
+    .out_mean_shift   (out_mean_shift),
     .job_start        (job_start),
     .job_arrival      (job_arrival),
     .job_row          (job_row),
@@ -476,6 +481,7 @@
     .out_strength   (out_strength),
     .out_var_thresh (out_var_thresh),
     .out_gain_shift (out_gain_shift),
+    .out_mean_shift (out_mean_shift),
     .win_luma       (win_luma),
     .coef_rd_en     (coef_rd_en),
     .coef_rd_addr   (coef_rd_addr),
