// ============================================================================
// prs_coef_store.sv : coefficient SRAMs and their ports
// ============================================================================

module prs_coef_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,

  // job context
  input  logic [10:0]  ctx_row,
  input  logic         ctx_par_base,
  input  logic         ctx_do_ab,
  input  logic         ctx_do_result,

  // a, b of row n - 1
  input  logic         ab_valid,
  input  logic [8:0]   ab_col,
  input  logic [9:0]   ab_a,
  input  logic [10:0]  ab_b,

  // box means of row n - 2
  input  logic         mean_valid,
  input  logic [8:0]   mean_col,
  input  logic [9:0]   mean_a,
  input  logic [10:0]  mean_b,
  input  logic [20:0]  mean_keep,

  // base of row n - 2
  input  logic         base_valid,
  input  logic [8:0]   base_col,
  input  logic [9:0]   base_value,

  // job reads
  input  logic         job_rd_req,
  input  logic [7:0]   job_rd_addr,
  output logic         job_rd_valid,
  output logic [41:0]  job_rd_ab3,
  output logic [41:0]  job_rd_ab2,

  // blend reads
  input  logic         coef_rd_en,
  input  logic [7:0]   coef_rd_addr,
  output logic [103:0] coef_rd_data0,
  output logic [103:0] coef_rd_data1
);

  // SRAM s holds the rows of global quarter count parity s. Row n - 1 gets
  // a, b and row n - 2 gets the results.
  logic ab_sram;
  logic result_sram;

  assign ab_sram     = ~(ctx_par_base ^ ctx_row[0]);
  assign result_sram = ctx_par_base ^ ctx_row[0];

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  // Blend reads first, job reads next, writes last. Reads use both SRAMs.
  logic         job_waiting;
  logic         job_want;
  logic         job_go;
  logic         read_any;
  logic         read_done;
  logic         job_done;
  logic [1:0]   job_wait_cycles;
  logic         write_valid [2];
  logic [7:0]   write_addr [2];
  logic [127:0] write_data [2];
  logic         write_go [2];
  logic [127:0] sram_rdata [2];
  logic [127:0] read_word [2];

  assign job_want = job_rd_req || job_waiting;
  assign job_go   = job_want && !coef_rd_en;
  assign read_any = coef_rd_en || job_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_waiting     <= 1'b0;
      job_wait_cycles <= 2'd0;
      read_done       <= 1'b0;
      job_done        <= 1'b0;
      job_rd_valid    <= 1'b0;
    end else begin
      job_waiting     <= job_want && coef_rd_en;
      job_wait_cycles <= (job_want && coef_rd_en) ? job_wait_cycles + 2'd1 : 2'd0;
      read_done       <= read_any;
      job_done        <= job_go;
      job_rd_valid    <= job_done;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_half
    assign write_go[s] = write_valid[s] && !read_any;

    prs_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (read_any || write_go[s]),
      .we      (write_go[s]),
      .addr    (coef_rd_en ? coef_rd_addr : job_go ? job_rd_addr : write_addr[s]),
      .wdata   (write_data[s]),
      .rdata   (sram_rdata[s])
    );

    always_ff @(posedge clk) begin
      if (read_done) begin
        read_word[s] <= sram_rdata[s];
      end
    end
  end

  assign coef_rd_data0 = read_word[0][103:0];
  assign coef_rd_data1 = read_word[1][103:0];
  assign job_rd_ab3    = read_word[ab_sram][103:62];
  assign job_rd_ab2    = read_word[result_sram][103:62];

  // --------------------------------------------------------------------------
  // Results waiting for their partner
  // --------------------------------------------------------------------------

  // The two filters have different latencies, so each side waits in a
  // two-entry queue until the other side of the same column arrives.
  logic [50:0] mean_entry [2];
  logic [1:0]  mean_count;
  logic [18:0] base_entry [2];
  logic [1:0]  base_count;
  logic        pair;

  assign pair = mean_count != 2'd0 && base_count != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      mean_count <= 2'd0;
      base_count <= 2'd0;
    end else begin
      mean_count <= mean_count + 2'(mean_valid) - 2'(pair);
      base_count <= base_count + 2'(base_valid) - 2'(pair);
    end
  end

  always_ff @(posedge clk) begin
    if (pair) begin
      mean_entry[0] <= mean_entry[1];
      base_entry[0] <= base_entry[1];
    end
    if (mean_valid) begin
      mean_entry[1'(mean_count - 2'(pair))] <= {mean_keep, mean_b, mean_a, mean_col};
    end
    if (base_valid) begin
      base_entry[1'(base_count - 2'(pair))] <= {base_value, base_col};
    end
  end

  // --------------------------------------------------------------------------
  // Write composition
  // --------------------------------------------------------------------------

  // A job read returns the results field of row n - 3, which the a, b write
  // of row n - 1 must keep.
  logic [61:0] kept_results;
  logic [7:0]  kept_addr;
  logic [20:0] ab_even;
  logic [30:0] result_even;
  logic [20:0] keep_even;
  logic        ab_write;
  logic        result_write;
  logic [8:0]  pair_col;
  logic [30:0] pair_result;
  logic [20:0] pair_keep;

  always_ff @(posedge clk) begin
    if (job_rd_valid) begin
      kept_results <= read_word[ab_sram][61:0];
      kept_addr    <= job_rd_addr;
    end
  end

  assign ab_write     = ab_valid && ctx_do_ab && ab_col[0];
  assign result_write = pair && ctx_do_result && pair_col[0];
  assign pair_col     = mean_entry[0][8:0];
  assign pair_result  = {base_entry[0][18:9], mean_entry[0][29:9]};
  assign pair_keep    = mean_entry[0][50:30];

  always_ff @(posedge clk) begin
    if (ab_valid && !ab_col[0]) begin
      ab_even <= {ab_b, ab_a};
    end
    if (pair && !pair_col[0]) begin
      result_even <= pair_result;
      keep_even   <= pair_keep;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_write
    always_ff @(posedge clk) begin
      if (reset) begin
        write_valid[s] <= 1'b0;
      end else if ((ab_write && ab_sram == 1'(s)) || (result_write && result_sram == 1'(s))) begin
        write_valid[s] <= 1'b1;
      end else if (write_go[s]) begin
        write_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (ab_write && ab_sram == 1'(s)) begin
        write_addr[s] <= ab_col[8:1];
        write_data[s] <= {24'd0, ab_b, ab_a, ab_even, kept_results};
      end else if (result_write && result_sram == 1'(s)) begin
        write_addr[s] <= pair_col[8:1];
        write_data[s] <= {24'd0, pair_keep, keep_even, pair_result, result_even};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(job_rd_req && job_waiting))
        else $error("prs_coef_store: job read overflow");
      assert (!(job_want && coef_rd_en && job_wait_cycles == 2'd3))
        else $error("prs_coef_store: job read held back for four cycles");
      assert (!(pair && pair_col != base_entry[0][8:0]))
        else $error("prs_coef_store: means and base out of step");
      assert (!(ab_write && kept_addr != ab_col[8:1]))
        else $error("prs_coef_store: a, b write without its read");
      assert (!(mean_valid && mean_count == 2'd2 && !pair) && !(base_valid && base_count == 2'd2 && !pair))
        else $error("prs_coef_store: result queue overflow");
      for (int s = 0; s < 2; s++) begin
        assert (!(((ab_write && ab_sram == 1'(s)) || (result_write && result_sram == 1'(s)))
                  && write_valid[s] && !write_go[s]))
          else $error("prs_coef_store: write queue overflow");
      end
    end
  end

endmodule
