// ============================================================================
// prs_stripe_seq.sv : stripe counters, flush, contexts and jobs
// ============================================================================

module prs_stripe_seq (
  input  logic        clk,
  input  logic        reset,

  // pixel beat from the boundary registers
  input  logic        px_valid,
  input  logic [9:0]  px_luma,
  input  logic [7:0]  px_mask,
  input  logic        px_tuser,
  input  logic        px_tlast,

  // programmed fields
  input  logic        commit_pending,
  input  logic        prog_enable,
  input  logic [10:0] prog_width,
  input  logic [11:0] prog_height,
  input  logic [8:0]  prog_strength,
  input  logic [15:0] prog_var_thresh,
  input  logic [15:0] prog_eps,
  input  logic [2:0]  prog_range_shift,
  input  logic [2:0]  prog_gain_shift,

  // status
  output logic        commit_taken,
  output logic        bank_hold,
  output logic        active_bank,
  output logic        flush_active,
  output logic        receiving,
  output logic        error_tuser,
  output logic        error_tlast,
  output logic        error_gap,

  // input stream
  output logic        in_valid,
  output logic [9:0]  in_luma,
  output logic [7:0]  in_mask,
  output logic [11:0] in_row,
  output logic [10:0] in_col,
  output logic        in_last_col,
  output logic [10:0] in_width,
  output logic [3:0]  in_line_slot,

  // output stream
  output logic        out_valid,
  output logic [11:0] out_row,
  output logic [10:0] out_col,
  output logic        out_first,
  output logic        out_last_col,
  output logic [10:0] out_width,
  output logic [11:0] out_height,
  output logic [3:0]  out_line_base,
  output logic        out_par_base,
  output logic        out_enable,
  output logic [8:0]  out_strength,
  output logic [15:0] out_var_thresh,
  output logic [2:0]  out_gain_shift,

  // quarter jobs
  output logic        job_start,
  output logic        job_arrival,
  output logic [10:0] job_row,
  output logic [9:0]  job_qrows,
  output logic [8:0]  job_qcols,
  output logic [2:0]  job_slot_base,
  output logic        job_par_base,
  output logic        job_bank,
  output logic [15:0] job_eps,
  output logic [2:0]  job_range_shift,
  output logic        job_do_ab,
  output logic        job_do_result
);

  // ==========================================================================
  // Receive state and input context
  // ==========================================================================

  typedef enum logic [1:0] {
    RECV_IDLE   = 2'd0,
    RECV_STRIPE = 2'd1,
    RECV_REJECT = 2'd2
  } recv_state_t;

  recv_state_t recv_state;
  logic [11:0] pos_row;
  logic [10:0] pos_col;

  logic        act_enable;
  logic [10:0] act_width;
  logic [11:0] act_height;
  logic [8:0]  act_strength;
  logic [15:0] act_var_thresh;
  logic [15:0] act_eps;
  logic [2:0]  act_range_shift;
  logic [2:0]  act_gain_shift;
  logic        act_bank;
  logic [3:0]  act_line_base;
  logic [2:0]  act_slot_base;
  logic        act_par_base;
  logic [14:0] act_width14;
  logic [14:0] prog_width14;

  // global row ring counters, continued across stripes
  logic [3:0]  line_count;
  logic [2:0]  quarter_slot;
  logic        quarter_par;

  // ==========================================================================
  // Output context and flush
  // ==========================================================================

  logic        octx_enable;
  logic [10:0] octx_width;
  logic [11:0] octx_height;
  logic [8:0]  octx_strength;
  logic [15:0] octx_var_thresh;
  logic [15:0] octx_eps;
  logic [2:0]  octx_range_shift;
  logic [2:0]  octx_gain_shift;
  logic        octx_bank;
  logic [3:0]  octx_line_base;
  logic [2:0]  octx_slot_base;
  logic        octx_par_base;

  logic [11:0] slot_row;
  logic [10:0] slot_col;
  logic [3:0]  flush_row;
  logic [14:0] flush_remaining;

  // ==========================================================================
  // Beat classification
  // ==========================================================================

  logic        start_candidate;
  logic [10:0] next_width;
  logic [14:0] next_width14;
  logic        gap_ok;
  logic        accept_start;
  logic        refuse_start;
  logic        stray_pixel;
  logic        accepted;
  logic [11:0] beat_row;
  logic [10:0] beat_col;
  logic [10:0] beat_width;
  logic [11:0] beat_height;
  logic        beat_last_col;
  logic        beat_last_row;
  logic        stripe_beat;
  logic        gap_prog;
  logic        gap_act;
  logic        pos_last_col;
  logic        pos_last_row;
  logic        start_last_col;
  logic        start_last_row;

  assign start_candidate = px_valid && px_tuser && (recv_state != RECV_STRIPE);
  assign next_width      = commit_pending ? prog_width : act_width;
  assign next_width14    = commit_pending ? prog_width14 : act_width14;

  // A narrower stripe is refused while the flush still has more slots left
  // than the new stripe's first 14 rows, which covers every row up to 14.
  // Both comparisons are made from registers and commit_pending only picks
  // one, so that commit_pending stays off the comparator (sign-off setup,
  // run 012: commit_pending to the split clock-gate enables, -16.7 ps).
  assign gap_prog        = (flush_remaining <= prog_width14);
  assign gap_act         = (flush_remaining <= act_width14);
  assign gap_ok          = !flush_active || (commit_pending ? gap_prog : gap_act);
  assign accept_start    = start_candidate && gap_ok;
  assign refuse_start    = start_candidate && !gap_ok;
  assign stray_pixel     = px_valid && !px_tuser && (recv_state == RECV_IDLE);
  assign stripe_beat     = px_valid && (recv_state == RECV_STRIPE);
  assign accepted        = stripe_beat || accept_start;

  // A start beat is row 0, column 0; any other accepted beat is a stripe
  // beat at pos_row, pos_col. The last-column and last-row flags are formed
  // for both cases from registers, and accept_start only selects.
  assign beat_row        = accept_start ? 12'd0 : pos_row;
  assign beat_col        = accept_start ? 11'd0 : pos_col;
  assign beat_width      = accept_start ? next_width : act_width;
  assign beat_height     = accept_start ? (commit_pending ? prog_height : act_height) : act_height;
  assign pos_last_col    = (pos_col == act_width - 11'd1);
  assign pos_last_row    = (pos_row == act_height - 12'd1);
  assign start_last_col  = commit_pending ? (prog_width == 11'd1) : (act_width == 11'd1);
  assign start_last_row  = commit_pending ? (prog_height == 12'd1) : (act_height == 12'd1);
  assign beat_last_col   = accept_start ? start_last_col : pos_last_col;
  assign beat_last_row   = accept_start ? start_last_row : pos_last_row;

  // ==========================================================================
  // Output slots
  // ==========================================================================

  logic        in_slot;
  logic        out_begin;
  logic        slot_now;
  logic        slot_last_col;
  logic        flush_last;

  // A start beat is row 0, so only a stripe beat can reach an output slot.
  assign in_slot       = stripe_beat && (pos_row >= 12'd14) && !flush_active;
  assign out_begin     = in_slot && (pos_row == 12'd14) && (pos_col == 11'd0);
  assign slot_now      = flush_active || in_slot;
  assign slot_last_col = out_begin ? 1'b0 : (slot_col == octx_width - 11'd1);
  assign flush_last    = flush_active && (flush_remaining == 15'd1);

  // ==========================================================================
  // Jobs
  // ==========================================================================

  logic        flush_job;
  logic [10:0] flush_job_row;
  logic        flush_job_ab;
  logic        in_job;
  logic        in_job_arrival;
  logic [10:0] in_job_row;
  logic        in_job_ab;
  logic        in_job_result;

  assign flush_job      = flush_active && (slot_col == 11'd0) && ((flush_row == 4'd3) || (flush_row == 4'd7));
  assign flush_job_row  = {1'b0, octx_height[11:2]} + ((flush_row == 4'd7) ? 11'd1 : 11'd0);
  assign flush_job_ab   = (flush_row == 4'd3);

  // A start beat is row 0, which starts no job, so jobs come from stripe
  // beats and their fields from pos_row.
  assign in_job         = stripe_beat && (pos_col == 11'd0) && ((pos_row[1:0] == 2'd3) || (pos_row == 12'd9));
  assign in_job_arrival = (pos_row[1:0] == 2'd3);
  assign in_job_row     = in_job_arrival ? {1'b0, pos_row[11:2]} : 11'd1;
  assign in_job_ab      = in_job_arrival ? (pos_row[11:2] >= 10'd2) : 1'b1;
  assign in_job_result  = in_job_arrival && (pos_row[11:2] >= 10'd2);

  // An input job that meets a flush job waits one cycle; both fall on
  // column 0, so the next cycle is always free.
  logic        held_job;
  logic        held_arrival;
  logic [10:0] held_row;
  logic        held_ab;
  logic        held_result;

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    prog_width14 <= {prog_width, 4'd0} - {3'd0, prog_width, 1'b0};
  end

  // receive state and counters
  always_ff @(posedge clk) begin
    if (reset) begin
      recv_state   <= RECV_IDLE;
      pos_row      <= 12'd0;
      pos_col      <= 11'd0;
      line_count   <= 4'd0;
      quarter_slot <= 3'd0;
      quarter_par  <= 1'b0;
    end else begin
      if (refuse_start) begin
        recv_state <= RECV_REJECT;
      end else if (accept_start) begin
        recv_state <= RECV_STRIPE;
      end

      if (accepted) begin
        if (beat_last_col) begin
          pos_col    <= 11'd0;
          pos_row    <= beat_row + 12'd1;
          line_count <= line_count + 4'd1;
          if (beat_row[1:0] == 2'd3) begin
            quarter_slot <= (quarter_slot == 3'd4) ? 3'd0 : quarter_slot + 3'd1;
            quarter_par  <= !quarter_par;
          end
          if (beat_last_row) begin
            recv_state <= RECV_IDLE;
          end
        end else begin
          pos_col <= beat_col + 11'd1;
          pos_row <= beat_row;
        end
      end
    end
  end

  // active fields, loaded at an accepted stripe start
  always_ff @(posedge clk) begin
    if (reset) begin
      act_enable      <= 1'b1;
      act_width       <= 11'd1536;
      act_height      <= 12'd1080;
      act_strength    <= 9'd256;
      act_var_thresh  <= 16'd200;
      act_eps         <= 16'd1296;
      act_range_shift <= 3'd2;
      act_gain_shift  <= 3'd2;
      act_bank        <= 1'b0;
      act_width14     <= 15'd21504;
      act_line_base   <= 4'd0;
      act_slot_base   <= 3'd0;
      act_par_base    <= 1'b0;
    end else if (accept_start) begin
      act_line_base <= line_count;
      act_slot_base <= quarter_slot;
      act_par_base  <= quarter_par;
      if (commit_pending) begin
        act_enable      <= prog_enable;
        act_width       <= prog_width;
        act_height      <= prog_height;
        act_strength    <= prog_strength;
        act_var_thresh  <= prog_var_thresh;
        act_eps         <= prog_eps;
        act_range_shift <= prog_range_shift;
        act_gain_shift  <= prog_gain_shift;
        act_bank        <= !act_bank;
        act_width14     <= prog_width14;
      end
    end
  end

  // output context, loaded with the stripe's first output slot
  always_ff @(posedge clk) begin
    if (reset) begin
      octx_enable      <= 1'b1;
      octx_width       <= 11'd1536;
      octx_height      <= 12'd1080;
      octx_strength    <= 9'd256;
      octx_var_thresh  <= 16'd200;
      octx_eps         <= 16'd1296;
      octx_range_shift <= 3'd2;
      octx_gain_shift  <= 3'd2;
      octx_bank        <= 1'b0;
      octx_line_base   <= 4'd0;
      octx_slot_base   <= 3'd0;
      octx_par_base    <= 1'b0;
    end else if (out_begin) begin
      octx_enable      <= act_enable;
      octx_width       <= act_width;
      octx_height      <= act_height;
      octx_strength    <= act_strength;
      octx_var_thresh  <= act_var_thresh;
      octx_eps         <= act_eps;
      octx_range_shift <= act_range_shift;
      octx_gain_shift  <= act_gain_shift;
      octx_bank        <= act_bank;
      octx_line_base   <= act_line_base;
      octx_slot_base   <= act_slot_base;
      octx_par_base    <= act_par_base;
    end
  end

  // output slot counters and flush
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_row        <= 12'd0;
      slot_col        <= 11'd0;
      flush_active    <= 1'b0;
      flush_row       <= 4'd0;
      flush_remaining <= 15'd0;
    end else begin
      if (slot_now) begin
        if (slot_last_col) begin
          slot_col <= 11'd0;
          slot_row <= slot_row + 12'd1;
        end else if (out_begin) begin
          slot_col <= 11'd1;
          slot_row <= 12'd0;
        end else begin
          slot_col <= slot_col + 11'd1;
        end
      end

      if (flush_active) begin
        flush_remaining <= flush_remaining - 15'd1;
        if (slot_last_col) begin
          flush_row <= flush_row + 4'd1;
        end
        if (flush_last) begin
          flush_active <= 1'b0;
        end
      end else if (accepted && beat_last_col && beat_last_row) begin
        flush_active    <= 1'b1;
        flush_row       <= 4'd0;
        flush_remaining <= accept_start ? next_width14 : act_width14;
      end
    end
  end

  // commit and bank hold
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_taken <= 1'b0;
      bank_hold    <= 1'b0;
    end else begin
      commit_taken <= accept_start && commit_pending;
      if (accept_start && commit_pending && flush_active && !flush_last) begin
        bank_hold <= 1'b1;
      end else if (flush_last) begin
        bank_hold <= 1'b0;
      end
    end
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      error_tuser <= 1'b0;
      error_tlast <= 1'b0;
      error_gap   <= 1'b0;
    end else begin
      error_tuser <= (px_valid && px_tuser && (recv_state == RECV_STRIPE)) || stray_pixel;
      error_tlast <= accepted && (px_tlast != beat_last_col);
      error_gap   <= refuse_start;
    end
  end

  assign active_bank = act_bank;
  assign receiving   = (recv_state == RECV_STRIPE);

  // ==========================================================================
  // Input stream
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      in_luma      <= px_luma;
      in_mask      <= px_mask;
      in_row       <= beat_row;
      in_col       <= beat_col;
      in_last_col  <= beat_last_col;
      in_width     <= beat_width;
      in_line_slot <= line_count;
    end
  end

  // ==========================================================================
  // Output stream
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= slot_now;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_now) begin
      out_row      <= out_begin ? 12'd0 : slot_row;
      out_col      <= out_begin ? 11'd0 : slot_col;
      out_first    <= out_begin;
      out_last_col <= slot_last_col;
    end
  end

  assign out_width      = octx_width;
  assign out_height     = octx_height;
  assign out_line_base  = octx_line_base;
  assign out_par_base   = octx_par_base;
  assign out_enable     = octx_enable;
  assign out_strength   = octx_strength;
  assign out_var_thresh = octx_var_thresh;
  assign out_gain_shift = octx_gain_shift;

  // ==========================================================================
  // Job start
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      job_start <= 1'b0;
      held_job  <= 1'b0;
    end else begin
      job_start <= flush_job || held_job || in_job;
      held_job  <= flush_job && in_job;
    end
  end

  always_ff @(posedge clk) begin
    if (in_job) begin
      held_arrival <= in_job_arrival;
      held_row     <= in_job_row;
      held_ab      <= in_job_ab;
      held_result  <= in_job_result;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_job) begin
      job_arrival     <= 1'b0;
      job_row         <= flush_job_row;
      job_qrows       <= octx_height[11:2];
      job_qcols       <= octx_width[10:2];
      job_slot_base   <= octx_slot_base;
      job_par_base    <= octx_par_base;
      job_bank        <= octx_bank;
      job_eps         <= octx_eps;
      job_range_shift <= octx_range_shift;
      job_do_ab       <= flush_job_ab;
      job_do_result   <= 1'b1;
    end else if (held_job || in_job) begin
      job_arrival     <= held_job ? held_arrival : in_job_arrival;
      job_row         <= held_job ? held_row : in_job_row;
      job_qrows       <= act_height[11:2];
      job_qcols       <= act_width[10:2];
      job_slot_base   <= act_slot_base;
      job_par_base    <= act_par_base;
      job_bank        <= act_bank;
      job_eps         <= act_eps;
      job_range_shift <= act_range_shift;
      job_do_ab       <= held_job ? held_ab : in_job_ab;
      job_do_result   <= held_job ? held_result : in_job_result;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // An input-driven slot during the flush would mean a refused start got in.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(flush_active && accepted && (beat_row >= 12'd14)))
        else $error("input row 14 reached during the flush");
    end
  end

endmodule
