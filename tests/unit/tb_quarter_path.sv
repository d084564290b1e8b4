// ============================================================================
// tb_quarter_path.sv : quarter-scale path against the reference model
// ============================================================================

`timescale 1ns/1ps

module tb_quarter_path;

  parameter int BASE_TAPS = 25;

  localparam int MAX_CYCLES = 200000;
  localparam int MAX_PIXELS = 65536;
  localparam int MAX_QUARTER = 4096;
  localparam int MAX_JOBS = 128;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Quarter path
  // --------------------------------------------------------------------------

  logic         in_valid;
  logic [9:0]   in_luma;
  logic [7:0]   in_mask;
  logic [11:0]  in_row;
  logic [10:0]  in_col;
  logic         in_last_col;
  logic         job_start;
  logic         job_arrival;
  logic [10:0]  job_row;
  logic [9:0]   job_qrows;
  logic [8:0]   job_qcols;
  logic [2:0]   job_slot_base;
  logic         job_par_base;
  logic         job_bank;
  logic [15:0]  job_eps;
  logic [2:0]   job_range_shift;
  logic         job_do_ab;
  logic         job_do_result;
  logic [863:0] ring_table0;
  logic [863:0] ring_table1;
  logic         coef_rd_en;
  logic [7:0]   coef_rd_addr;
  logic [103:0] coef_rd_data0;
  logic [103:0] coef_rd_data1;

  logic         dec_valid;
  logic [8:0]   dec_col;
  logic         dec_last;
  logic [9:0]   dec_luma;
  logic [7:0]   dec_mask;
  logic         ev_valid;
  logic [9:0]   ev_col;
  logic         ev_first;
  logic         ev_final;
  logic [49:0]  ev_luma;
  logic [23:0]  ev_mask;
  logic [10:0]  ctx_row;
  logic [9:0]   ctx_qrows;
  logic [8:0]   ctx_qcols;
  logic         ctx_par_base;
  logic         ctx_bank;
  logic [15:0]  ctx_eps;
  logic [2:0]   ctx_range_shift;
  logic         ctx_do_ab;
  logic         ctx_do_result;
  logic         job_rd_req;
  logic [7:0]   job_rd_addr;
  logic         job_rd_valid;
  logic [41:0]  job_rd_ab3;
  logic [41:0]  job_rd_ab2;
  logic         ab_valid;
  logic [8:0]   ab_col;
  logic [9:0]   ab_a;
  logic [10:0]  ab_b;
  logic         mean_valid;
  logic [8:0]   mean_col;
  logic [9:0]   mean_a;
  logic [10:0]  mean_b;
  logic [20:0]  mean_keep;
  logic         base_valid;
  logic [8:0]   base_col;
  logic [9:0]   base_value;

  prs_decimator u_decimator (
    .clk (clk), .reset (reset),
    .in_valid (in_valid), .in_luma (in_luma), .in_mask (in_mask), .in_row (in_row),
    .in_col (in_col), .in_last_col (in_last_col),
    .dec_valid (dec_valid), .dec_col (dec_col), .dec_last (dec_last), .dec_luma (dec_luma),
    .dec_mask (dec_mask)
  );

  prs_quarter_rows u_quarter_rows (
    .clk (clk), .reset (reset),
    .dec_valid (dec_valid), .dec_col (dec_col), .dec_last (dec_last), .dec_luma (dec_luma),
    .dec_mask (dec_mask),
    .job_start (job_start), .job_arrival (job_arrival), .job_row (job_row), .job_qrows (job_qrows),
    .job_qcols (job_qcols), .job_slot_base (job_slot_base), .job_par_base (job_par_base),
    .job_bank (job_bank), .job_eps (job_eps), .job_range_shift (job_range_shift),
    .job_do_ab (job_do_ab), .job_do_result (job_do_result),
    .ev_valid (ev_valid), .ev_col (ev_col), .ev_first (ev_first), .ev_final (ev_final),
    .ev_luma (ev_luma), .ev_mask (ev_mask),
    .ctx_row (ctx_row), .ctx_qrows (ctx_qrows), .ctx_qcols (ctx_qcols), .ctx_par_base (ctx_par_base),
    .ctx_bank (ctx_bank), .ctx_eps (ctx_eps), .ctx_range_shift (ctx_range_shift),
    .ctx_do_ab (ctx_do_ab), .ctx_do_result (ctx_do_result)
  );

  prs_mask_refiner u_mask_refiner (
    .clk (clk), .reset (reset),
    .ev_valid (ev_valid), .ev_col (ev_col), .ev_first (ev_first), .ev_final (ev_final),
    .ev_luma (ev_luma), .ev_mask (ev_mask),
    .ctx_row (ctx_row), .ctx_qrows (ctx_qrows), .ctx_eps (ctx_eps),
    .job_rd_req (job_rd_req), .job_rd_addr (job_rd_addr), .job_rd_valid (job_rd_valid),
    .job_rd_ab3 (job_rd_ab3), .job_rd_ab2 (job_rd_ab2),
    .ab_valid (ab_valid), .ab_col (ab_col), .ab_a (ab_a), .ab_b (ab_b),
    .mean_valid (mean_valid), .mean_col (mean_col), .mean_a (mean_a), .mean_b (mean_b),
    .mean_keep (mean_keep)
  );

  prs_base_filter #(.BASE_TAPS (BASE_TAPS)) u_base_filter (
    .clk (clk), .reset (reset),
    .ev_valid (ev_valid), .ev_col (ev_col), .ev_first (ev_first), .ev_luma (ev_luma),
    .ctx_bank (ctx_bank), .ctx_range_shift (ctx_range_shift),
    .ring_table0 (ring_table0), .ring_table1 (ring_table1),
    .base_valid (base_valid), .base_col (base_col), .base_value (base_value)
  );

  prs_coef_store u_coef_store (
    .clk (clk), .reset (reset),
    .ctx_row (ctx_row), .ctx_par_base (ctx_par_base), .ctx_do_ab (ctx_do_ab),
    .ctx_do_result (ctx_do_result),
    .ab_valid (ab_valid), .ab_col (ab_col), .ab_a (ab_a), .ab_b (ab_b),
    .mean_valid (mean_valid), .mean_col (mean_col), .mean_a (mean_a), .mean_b (mean_b),
    .mean_keep (mean_keep),
    .base_valid (base_valid), .base_col (base_col), .base_value (base_value),
    .job_rd_req (job_rd_req), .job_rd_addr (job_rd_addr), .job_rd_valid (job_rd_valid),
    .job_rd_ab3 (job_rd_ab3), .job_rd_ab2 (job_rd_ab2),
    .coef_rd_en (coef_rd_en), .coef_rd_addr (coef_rd_addr),
    .coef_rd_data0 (coef_rd_data0), .coef_rd_data1 (coef_rd_data1)
  );

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------

  logic [31:0] params [11];
  logic [17:0] pixels_a [MAX_PIXELS];
  logic [17:0] pixels_b [MAX_PIXELS];
  logic [51:0] expect_a [MAX_QUARTER];
  logic [51:0] expect_b [MAX_QUARTER];

  function automatic logic [17:0] pixel(input int s, input int index);
    return (s == 0) ? pixels_a[index] : pixels_b[index];
  endfunction

  function automatic logic [51:0] expect_word(input int s, input int index);
    return (s == 0) ? expect_a[index] : expect_b[index];
  endfunction
  logic [8:0]  tables [192];
  string       case_dir;

  int width [2];
  int height [2];
  int eps [2];
  int range_shift [2];
  int slot_base [2];
  int par_base [2];
  int gap_percent;

  // --------------------------------------------------------------------------
  // Schedule: pixels, jobs and checks by cycle
  // --------------------------------------------------------------------------

  logic sched_valid [MAX_CYCLES];
  int   sched_stripe [MAX_CYCLES];
  int   sched_row [MAX_CYCLES];
  int   sched_col [MAX_CYCLES];
  int   sched_job [MAX_CYCLES];

  int job_count = 0;
  int job_stripe [MAX_JOBS];
  int job_n [MAX_JOBS];
  int job_is_arrival [MAX_JOBS];
  int job_ab [MAX_JOBS];
  int job_result [MAX_JOBS];
  int job_deadline [MAX_JOBS];
  int timer_earliest [MAX_JOBS];

  int check_order [MAX_JOBS];
  int row_first_cycle [2][1024];
  int row_last_cycle [2][1024];
  int stripe_end [2];
  int end_cycle;

  function automatic int add_job(input int stripe, input int n, input int arrival, input int ab,
                                 input int result);
    job_stripe[job_count]     = stripe;
    job_n[job_count]          = n;
    job_is_arrival[job_count] = arrival;
    job_ab[job_count]         = ab;
    job_result[job_count]     = result;
    job_count++;
    return job_count - 1;
  endfunction

  task automatic place_timer(input int job, input int earliest);
    int at;
    at = earliest;
    while (sched_job[at] >= 0) begin
      at++;
    end
    sched_job[at]     = job;
    job_deadline[job] = at + (width[job_stripe[job]] / 4 + 2) * 4 + 40;
  endtask

  task automatic build_schedule();
    int at;
    int job;
    int quarter;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      sched_valid[c] = 1'b0;
      sched_job[c]   = -1;
    end
    at = 20;
    for (int s = 0; s < 2; s++) begin
      for (int row = 0; row < height[s]; row++) begin
        for (int col = 0; col < width[s]; col++) begin
          while ($urandom_range(99) < gap_percent) begin
            at++;
          end
          sched_valid[at]  = 1'b1;
          sched_stripe[at] = s;
          sched_row[at]    = row;
          sched_col[at]    = col;
          if (col == 0) begin
            row_first_cycle[s][row] = at;
          end
          row_last_cycle[s][row] = at;
          at++;
        end
      end
      stripe_end[s] = at - 1;
    end

    // Arrival jobs start with the first pixel of rows 4n + 3
    for (int s = 0; s < 2; s++) begin
      quarter = height[s] / 4;
      for (int n = 0; n < quarter; n++) begin
        job = add_job(s, n, 1, n >= 2, n >= 2);
        sched_job[row_first_cycle[s][4 * n + 3]] = job;
        job_deadline[job] = row_last_cycle[s][4 * n + 3] + 40;
      end
    end

    // Own-timer jobs: row 9, flush rows 3 and 7
    for (int s = 0; s < 2; s++) begin
      quarter = height[s] / 4;
      place_timer(add_job(s, 1, 0, 1, 0), row_first_cycle[s][9]);
      place_timer(add_job(s, quarter, 0, 1, 1), stripe_end[s] + 1 + 3 * width[s]);
      place_timer(add_job(s, quarter + 1, 0, 0, 1), stripe_end[s] + 1 + 7 * width[s]);
    end
    end_cycle = stripe_end[1] + 1 + 8 * width[1] + 400;

    // Checks follow the deadlines
    for (int i = 0; i < job_count; i++) begin
      check_order[i] = i;
    end
    for (int i = 1; i < job_count; i++) begin
      for (int j = i; j > 0 && job_deadline[check_order[j]] < job_deadline[check_order[j - 1]]; j--) begin
        job = check_order[j];
        check_order[j] = check_order[j - 1];
        check_order[j - 1] = job;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------

  int          cycle = 0;
  int          next;
  logic [17:0] pixel_word;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    next = cycle + 1;
    if (reset || next >= MAX_CYCLES || !sched_valid[next]) begin
      in_valid <= 1'b0;
    end else begin
      in_valid    <= 1'b1;
      pixel_word   = pixel(sched_stripe[next], sched_row[next] * width[sched_stripe[next]] + sched_col[next]);
      in_luma     <= pixel_word[9:0];
      in_mask     <= pixel_word[17:10];
      in_row      <= 12'(sched_row[next]);
      in_col      <= 11'(sched_col[next]);
      in_last_col <= sched_col[next] == width[sched_stripe[next]] - 1;
    end
    if (reset || next >= MAX_CYCLES || sched_job[next] < 0) begin
      job_start <= 1'b0;
    end else begin
      job_start       <= 1'b1;
      job_arrival     <= 1'(job_is_arrival[sched_job[next]]);
      job_row         <= 11'(job_n[sched_job[next]]);
      job_qrows       <= 10'(height[job_stripe[sched_job[next]]] / 4);
      job_qcols       <= 9'(width[job_stripe[sched_job[next]]] / 4);
      job_slot_base   <= 3'(slot_base[job_stripe[sched_job[next]]]);
      job_par_base    <= 1'(par_base[job_stripe[sched_job[next]]]);
      job_bank        <= 1'(job_stripe[sched_job[next]]);
      job_eps         <= 16'(eps[job_stripe[sched_job[next]]]);
      job_range_shift <= 3'(range_shift[job_stripe[sched_job[next]]]);
      job_do_ab       <= 1'(job_ab[sched_job[next]]);
      job_do_result   <= 1'(job_result[sched_job[next]]);
    end
  end

  // --------------------------------------------------------------------------
  // Blend reads and checks
  // --------------------------------------------------------------------------

  // Random reads stand in for the blend, never in two adjacent cycles. After
  // a job's deadline its words are read back, the last pair first because
  // it is written last.
  int checking = 0;
  int check_job = 0;
  int check_pair;
  int check_wait;
  int read_gap = 0;
  int errors = 0;
  int words_checked = 0;
  int pending_addr [4];
  int pending_check [4];
  int last_write = 0;
  int min_margin = 1000000;
  int stripe;
  int n;
  int quarter_cols;
  int row_parity;
  int row_index;
  logic [103:0] read_data [2];
  logic [103:0] expect_data;
  logic [103:0] expect_mask;
  logic [51:0]  word_ab;
  logic [51:0]  word_result;

  // Rows above stripe 1 are the last rows of stripe 0
  function automatic logic [51:0] expected(input int s, input int row, input int col);
    if (row < 0 && s == 1) begin
      return expect_a[(height[0] / 4 + row) * (width[0] / 4) + col];
    end
    if (row < 0 || row >= height[s] / 4) begin
      return 'x;
    end
    return expect_word(s, row * (width[s] / 4) + col);
  endfunction

  int held_reads = 0;

  always @(posedge clk) begin
    if (u_coef_store.write_go[0] || u_coef_store.write_go[1]) begin
      last_write <= cycle;
    end
    if (u_coef_store.job_want && coef_rd_en) begin
      held_reads++;
    end
  end

  always @(posedge clk) begin
    for (int i = 3; i > 0; i--) begin
      pending_addr[i]  <= pending_addr[i - 1];
      pending_check[i] <= pending_check[i - 1];
    end
    pending_check[0] <= 0;
    coef_rd_en       <= 1'b0;
    read_gap         <= read_gap + 1;

    if (!reset && checking == 0 && check_job < job_count && job_deadline[check_order[check_job]] < cycle
        && !(job_ab[check_order[check_job]] == 0 && job_result[check_order[check_job]] == 0)) begin
      if (job_deadline[check_order[check_job]] - last_write < min_margin) begin
        min_margin = job_deadline[check_order[check_job]] - last_write;
      end
      checking   <= 1;
      check_pair <= width[job_stripe[check_order[check_job]]] / 8 - 1;
      check_wait <= 0;
    end else if (!reset && checking == 0 && check_job < job_count && job_deadline[check_order[check_job]] < cycle) begin
      check_job <= check_job + 1;
    end else if (checking == 1) begin
      if (check_wait == 0 && read_gap >= 1) begin
        coef_rd_en       <= 1'b1;
        coef_rd_addr     <= 8'(check_pair);
        pending_addr[0]  <= check_pair;
        pending_check[0] <= 1;
        read_gap         <= 0;
        if (check_pair == 0) begin
          checking <= 2;
        end else begin
          check_pair <= check_pair - 1;
        end
      end
    end else if (checking == 2) begin
      if (pending_check[0] == 0 && pending_check[1] == 0 && pending_check[2] == 0) begin
        checking  <= 0;
        check_job <= check_job + 1;
      end
    end else if (!reset && read_gap >= 1 && $urandom_range(3) == 0) begin
      coef_rd_en   <= 1'b1;
      coef_rd_addr <= 8'($urandom_range(191));
      read_gap     <= 0;
    end

    // Compare two cycles after the request
    if (pending_check[2] != 0) begin
      stripe       = job_stripe[check_order[check_job]];
      n            = job_n[check_order[check_job]];
      quarter_cols = width[stripe] / 4;
      read_data[0] = coef_rd_data0;
      read_data[1] = coef_rd_data1;
      for (int field = 0; field < 2; field++) begin
        // Field 0: results of row n - 2 with a, b of row n - 2
        // Field 1: a, b of row n - 1 with results of row n - 3
        if ((field == 0 && job_result[check_order[check_job]] != 0) || (field == 1 && job_ab[check_order[check_job]] != 0)) begin
          row_index  = n - 2 + field;
          row_parity = (par_base[stripe] + row_index) % 2;
          for (int half = 0; half < 2; half++) begin
            word_ab     = expected(stripe, row_index, 2 * pending_addr[2] + half);
            word_result = expected(stripe, row_index - 2 * field, 2 * pending_addr[2] + half);
            expect_data[31 * half +: 31]      = word_result[30:0];
            expect_data[62 + 21 * half +: 21] = word_ab[51:31];
          end
          expect_mask = '1;
          // Results of rows above the stripe are known only within the
          // previous stripe's width
          if (field == 1 && row_index - 2 < 0 && (stripe == 0 || 2 * pending_addr[2] >= width[0] / 4)) begin
            expect_mask[61:0] = '0;
          end
          if (((read_data[row_parity] ^ expect_data) & expect_mask) != '0) begin
            if (errors < 10) begin
              $display("mismatch stripe %0d job n=%0d field %0d pair %0d: got %h expected %h",
                       stripe, n, field, pending_addr[2], read_data[row_parity], expect_data);
            end
            errors++;
          end
          words_checked++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "build/unit/case";
    end
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/pixels_a.hex"}, pixels_a);
    $readmemh({case_dir, "/pixels_b.hex"}, pixels_b);
    $readmemh({case_dir, "/expect_a.hex"}, expect_a);
    $readmemh({case_dir, "/expect_b.hex"}, expect_b);
    $readmemh({case_dir, "/tables.hex"}, tables);
    for (int s = 0; s < 2; s++) begin
      width[s]       = params[2 * s];
      height[s]      = params[2 * s + 1];
      eps[s]         = params[4 + s];
      range_shift[s] = params[6 + s];
    end
    slot_base[0] = params[8];
    par_base[0]  = params[9];
    gap_percent  = params[10];
    slot_base[1] = (slot_base[0] + height[0] / 4) % 5;
    par_base[1]  = (par_base[0] + height[0] / 4) % 2;
    for (int i = 0; i < 96; i++) begin
      ring_table0[9 * i +: 9] = tables[i];
      ring_table1[9 * i +: 9] = tables[96 + i];
    end
    build_schedule();

    repeat (5) @(posedge clk);
    #0.25 reset = 1'b0;
    wait (cycle >= end_cycle);
    if (check_job < job_count) begin
      $display("TEST FAIL: only %0d of %0d jobs checked", check_job, job_count);
      errors++;
    end
    $display("BASE_TAPS %0d: %0d words checked, smallest write margin %0d cycles, %0d job reads held",
             BASE_TAPS, words_checked, min_margin, held_reads);
    if (errors == 0 && words_checked > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
