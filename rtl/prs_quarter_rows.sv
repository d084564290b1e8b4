// ============================================================================
// prs_quarter_rows.sv : quarter-row ring and job events
// ============================================================================

module prs_quarter_rows (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  // decimator output
  input  logic        dec_valid,
  input  logic [8:0]  dec_col,
  input  logic        dec_last,
  input  logic [9:0]  dec_luma,
  input  logic [7:0]  dec_mask,

  // job start
  input  logic        job_start,
  input  logic        job_arrival,
  input  logic [10:0] job_row,
  input  logic [9:0]  job_qrows,
  input  logic [8:0]  job_qcols,
  input  logic [2:0]  job_slot_base,
  input  logic        job_par_base,
  input  logic        job_bank,
  input  logic [15:0] job_eps,
  input  logic [2:0]  job_range_shift,
  input  logic        job_do_ab,
  input  logic        job_do_result,

  // column events
  output logic        ev_valid,
  output logic [9:0]  ev_col,
  output logic        ev_first,
  output logic        ev_final,
  output logic [49:0] ev_luma,
  output logic [23:0] ev_mask,

  // context of the computing job
  output logic [10:0] ctx_row,
  output logic [9:0]  ctx_qrows,
  output logic [8:0]  ctx_qcols,
  output logic        ctx_par_base,
  output logic        ctx_bank,
  output logic [15:0] ctx_eps,
  output logic [2:0]  ctx_range_shift,
  output logic        ctx_do_ab,
  output logic        ctx_do_result
);

  // Cycles after a job's last padding event until its coefficient writes
  // have landed. A computing job must not start earlier.
  localparam int DRAIN_CYCLES = 40;

  function automatic logic [2:0] mod5(input logic [10:0] value);
    logic [5:0] digits;
    logic [4:0] folded;
    // 16 is 1 modulo 5, so hex digits can be summed
    digits = 6'(value[3:0]) + 6'(value[7:4]) + 6'(value[10:8]);
    folded = 5'(digits[3:0]) + 5'(digits[5:4]);
    if (folded >= 5'd15) begin
      return 3'(folded - 5'd15);
    end else if (folded >= 5'd10) begin
      return 3'(folded - 5'd10);
    end else if (folded >= 5'd5) begin
      return 3'(folded - 5'd5);
    end
    return 3'(folded);
  endfunction

  function automatic logic [2:0] add_mod5(input logic [2:0] left, input logic [2:0] right);
    logic [3:0] sum;
    sum = 4'(left) + 4'(right);
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : 3'(sum);
  endfunction

  // --------------------------------------------------------------------------
  // Job start
  // --------------------------------------------------------------------------

  logic       compute_start;
  logic       setup_valid;
  logic       setup_arrival;
  logic       setup_compute;
  logic [2:0] setup_base;
  logic [2:0] setup_own;
  logic [2:0] setup_top;
  logic [4:0] setup_low;
  logic [4:0] setup_high;
  logic [2:0] row_slot [5];
  logic [2:0] arrival_slot;

  assign compute_start = job_start && (job_do_ab || job_do_result);

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_valid <= 1'b0;
    end else begin
      setup_valid <= job_start;
    end
  end

  // Rows n - 4 + d, clamped into 0 .. Q - 1
  always_ff @(posedge clk) begin
    if (job_start) begin
      setup_arrival <= job_arrival;
      setup_compute <= job_do_ab || job_do_result;
      setup_base    <= job_slot_base;
      setup_own     <= add_mod5(job_slot_base, mod5(job_row));
      setup_top     <= add_mod5(job_slot_base, mod5(11'(job_qrows) - 11'd1));
      for (int d = 0; d < 5; d++) begin
        setup_low[d]  <= job_row < 11'(4 - d);
        setup_high[d] <= 12'(job_row) + 12'(d) >= 12'(job_qrows) + 12'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_valid && setup_compute) begin
      for (int d = 0; d < 5; d++) begin
        if (setup_low[d]) begin
          row_slot[d] <= setup_base;
        end else if (setup_high[d]) begin
          row_slot[d] <= setup_top;
        end else begin
          row_slot[d] <= add_mod5(setup_own, 3'((d + 1) % 5));
        end
      end
    end
    if (setup_valid && setup_arrival) begin
      arrival_slot <= setup_own;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_start) begin
      ctx_row         <= job_row;
      ctx_qrows       <= job_qrows;
      ctx_qcols       <= job_qcols;
      ctx_par_base    <= job_par_base;
      ctx_bank        <= job_bank;
      ctx_eps         <= job_eps;
      ctx_range_shift <= job_range_shift;
      ctx_do_ab       <= job_do_ab;
      ctx_do_result   <= job_do_result;
    end
  end

  // --------------------------------------------------------------------------
  // Job state
  // --------------------------------------------------------------------------

  logic       arrival_active;
  logic       arrival_compute;
  logic       timer_active;
  logic [1:0] timer_phase;
  logic [8:0] timer_col;
  logic       timer_read;
  logic       timer_last;

  assign timer_read = timer_active && timer_phase == 2'd0;
  assign timer_last = timer_col == ctx_qcols - 9'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_active  <= 1'b0;
      arrival_compute <= 1'b0;
      timer_active    <= 1'b0;
      timer_phase     <= 2'd0;
      timer_col       <= 9'd0;
    end else begin
      if (job_start && job_arrival) begin
        arrival_active  <= 1'b1;
        arrival_compute <= job_do_ab || job_do_result;
      end else if (dec_valid && dec_last) begin
        arrival_active <= 1'b0;
      end

      // One read every four cycles, the first two cycles after the start
      if (job_start && !job_arrival) begin
        timer_active <= 1'b1;
        timer_phase  <= 2'd1;
        timer_col    <= 9'd0;
      end else if (timer_active) begin
        timer_phase <= timer_phase - 2'd1;
        if (timer_read) begin
          timer_col <= timer_col + 9'd1;
          if (timer_last) begin
            timer_active <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring SRAMs, even and odd quarter columns
  // --------------------------------------------------------------------------

  // Every word holds one quarter column, five ring slots of {qm, qy}. An own
  // timer read wins the port; an arrival read or write waits for the next
  // free cycle. Timer reads reach one SRAM once in eight cycles, so an
  // arrival is delayed by at most two cycles.
  logic         timer_read_half [2];
  logic         arrival_request [2];
  logic         arrival_read [2];
  logic         write_go [2];
  logic         pending_valid [2];
  logic [8:0]   pending_col [2];
  logic         pending_last [2];
  logic         pending_compute [2];
  logic [17:0]  pending_value [2];
  logic         write_valid [2];
  logic [7:0]   write_addr [2];
  logic [127:0] write_data [2];
  logic [127:0] sram_rdata [2];
  logic [1:0][127:0] read_word;
  logic         timer_read_1 [2];
  logic         timer_read_2 [2];
  logic         arrival_read_1 [2];
  logic         arrival_read_2 [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign timer_read_half[h] = timer_read && timer_col[0] == 1'(h);
    assign arrival_request[h] = pending_valid[h] || (dec_valid && dec_col[0] == 1'(h));
    assign arrival_read[h]    = arrival_request[h] && !timer_read_half[h];
    assign write_go[h]        = write_valid[h] && !timer_read_half[h] && !arrival_read[h];

    prs_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (timer_read_half[h] || arrival_read[h] || write_go[h]),
      .we      (write_go[h]),
      .addr    (timer_read_half[h] ? timer_col[8:1] :
                !arrival_read[h]   ? write_addr[h] :
                pending_valid[h]   ? pending_col[h][8:1] : dec_col[8:1]),
      .wdata   (write_data[h]),
      .rdata   (sram_rdata[h])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        pending_valid[h]  <= 1'b0;
        write_valid[h]    <= 1'b0;
        timer_read_1[h]   <= 1'b0;
        timer_read_2[h]   <= 1'b0;
        arrival_read_1[h] <= 1'b0;
        arrival_read_2[h] <= 1'b0;
      end else begin
        pending_valid[h] <= arrival_request[h] && !arrival_read[h];
        if (arrival_read_2[h]) begin
          write_valid[h] <= 1'b1;
        end else if (write_go[h]) begin
          write_valid[h] <= 1'b0;
        end
        timer_read_1[h]   <= timer_read_half[h];
        timer_read_2[h]   <= timer_read_1[h];
        arrival_read_1[h] <= arrival_read[h];
        arrival_read_2[h] <= arrival_read_1[h];
      end
    end

    // Arrivals of one half are at least eight cycles apart, so the fields
    // stay in place until the merge.
    always_ff @(posedge clk) begin
      if (dec_valid && dec_col[0] == 1'(h)) begin
        pending_col[h]     <= dec_col;
        pending_last[h]    <= dec_last;
        pending_compute[h] <= arrival_compute;
        pending_value[h]   <= {dec_mask, dec_luma};
      end
      if (timer_read_1[h] || arrival_read_1[h]) begin
        read_word[h] <= sram_rdata[h];
      end
    end

    // Merge the arriving value into its slot
    always_ff @(posedge clk) begin
      if (arrival_read_2[h]) begin
        write_addr[h] <= pending_col[h][8:1];
        write_data[h] <= read_word[h];
        write_data[h][127:90] <= '0;
        for (int s = 0; s < 5; s++) begin
          if (arrival_slot == 3'(s)) begin
            write_data[h][18 * s +: 18] <= pending_value[h];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column events
  // --------------------------------------------------------------------------

  logic [8:0]   timer_col_1;
  logic [8:0]   timer_col_2;
  logic         timer_last_1;
  logic         timer_last_2;
  logic         form_timer;
  logic         form_arrival;
  logic         form_half;
  logic         form_event;
  logic [8:0]   form_col;
  logic         form_last;
  logic [127:0] form_word;
  logic [17:0]  form_row [5];
  logic [1:0]   pad_left;
  logic [1:0]   pad_wait;
  logic         pad_fire;
  logic [5:0]   drain;

  always_ff @(posedge clk) begin
    timer_col_1  <= timer_col;
    timer_last_1 <= timer_last;
    timer_col_2  <= timer_col_1;
    timer_last_2 <= timer_last_1;
  end

  always_comb begin
    form_timer   = timer_read_2[0] || timer_read_2[1];
    form_arrival = (arrival_read_2[0] && pending_compute[0]) || (arrival_read_2[1] && pending_compute[1]);
    form_half    = form_timer ? timer_read_2[1] : arrival_read_2[1];
    form_event   = form_timer || form_arrival;
    form_col     = form_timer ? timer_col_2 : pending_col[form_half];
    form_last    = form_timer ? timer_last_2 : pending_last[form_half];
    form_word    = read_word[form_half];
    for (int d = 0; d < 5; d++) begin
      form_row[d] = form_word[17:0];
      for (int s = 1; s < 5; s++) begin
        if (row_slot[d] == 3'(s)) begin
          form_row[d] = form_word[18 * s +: 18];
        end
      end
    end
    if (form_arrival) begin
      form_row[4] = pending_value[form_half];
    end
  end

  assign pad_fire = pad_left != 2'd0 && pad_wait == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_valid <= 1'b0;
      ev_first <= 1'b0;
      ev_final <= 1'b0;
      pad_left <= 2'd0;
      pad_wait <= 2'd0;
      drain    <= '0;
    end else begin
      ev_valid <= form_event || pad_fire;
      ev_first <= form_event && form_col == 9'd0;
      ev_final <= pad_fire && pad_left == 2'd1;

      // Two right-edge events, four and eight cycles after the last column
      if (form_event && form_last) begin
        pad_left <= 2'd2;
        pad_wait <= 2'd3;
      end else if (pad_fire) begin
        pad_left <= pad_left - 2'd1;
        pad_wait <= 2'd3;
      end else if (pad_left != 2'd0) begin
        pad_wait <= pad_wait - 2'd1;
      end

      if (pad_fire && pad_left == 2'd1) begin
        drain <= 6'(DRAIN_CYCLES);
      end else if (drain != '0) begin
        drain <= drain - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (form_event) begin
      ev_col <= 10'(form_col);
      for (int d = 0; d < 5; d++) begin
        ev_luma[10 * d +: 10] <= form_row[d][9:0];
      end
      for (int d = 2; d < 5; d++) begin
        ev_mask[8 * (d - 2) +: 8] <= form_row[d][17:10];
      end
    end else if (pad_fire) begin
      ev_col <= ev_col + 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic compute_busy;

  assign compute_busy = timer_active || (arrival_active && arrival_compute) || pad_left != 2'd0
                        || drain != '0;

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(compute_start && compute_busy))
        else $error("prs_quarter_rows: computing job started while another computes");
      assert (!(job_start && !job_arrival && !(job_do_ab || job_do_result)))
        else $error("prs_quarter_rows: own-timer job without work");
      assert (!(job_start && job_arrival && arrival_active))
        else $error("prs_quarter_rows: arrival job started while another receives");
      assert (!(dec_valid && !arrival_active))
        else $error("prs_quarter_rows: quarter pixel without an arrival job");
      assert (!(timer_active && arrival_active && arrival_compute))
        else $error("prs_quarter_rows: arrival job computes beside an own-timer job");
      assert (!(form_timer && form_arrival))
        else $error("prs_quarter_rows: two column events in one cycle");
      for (int h = 0; h < 2; h++) begin
        assert (!(dec_valid && dec_col[0] == 1'(h) && pending_valid[h]))
          else $error("prs_quarter_rows: arrival read overflow");
        assert (!(arrival_read_2[h] && write_valid[h] && !write_go[h]))
          else $error("prs_quarter_rows: arrival write overflow");
      end
    end
  end

endmodule
