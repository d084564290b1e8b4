// ============================================================================
// reset_probe_tb.cpp : two random starts through a mid-stripe core reset
// ============================================================================

#include "Vprobe.h"
#include "verilated.h"
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <string>

enum Verdict { PASS = 0, DIFFERS = 1, INCOMPLETE = 2 };

struct Inputs {
  uint8_t clk = 0, rst_n = 0, tvalid = 0, tuser = 0, tlast = 0;
  uint32_t tdata = 0;
  uint8_t aclk = 0, aresetn = 0;
  uint16_t awaddr = 0, araddr = 0;
  uint8_t awvalid = 0, wvalid = 0, bready = 0, arvalid = 0, rready = 0, wstrb = 0;
  uint32_t wdata = 0;
};

static void apply(Vprobe* model, const Inputs& in) {
  model->clk = in.clk;
  model->rst_n = in.rst_n;
  model->s_axis_tvalid = in.tvalid;
  model->s_axis_tdata = in.tdata;
  model->s_axis_tuser = in.tuser;
  model->s_axis_tlast = in.tlast;
  model->s_axil_aclk = in.aclk;
  model->s_axil_aresetn = in.aresetn;
  model->s_axil_awaddr = in.awaddr;
  model->s_axil_awvalid = in.awvalid;
  model->s_axil_wdata = in.wdata;
  model->s_axil_wstrb = in.wstrb;
  model->s_axil_wvalid = in.wvalid;
  model->s_axil_bready = in.bready;
  model->s_axil_araddr = in.araddr;
  model->s_axil_arvalid = in.arvalid;
  model->s_axil_rready = in.rready;
  model->scan_en = 0;
  model->scan_in = 0;
}

// ----------------------------------------------------------------------------
// Counts of one phase
// ----------------------------------------------------------------------------

struct Counts {
  long port_cycles = 0;
  long output_pixels = 0;
  long means_compared = 0;
  long mean_valid_differences = 0;
  long job1_mean_differences = 0;
  long stored_mean_differences = 0;
  long other_mean_differences = 0;
  long column_differences = 0;
  int job1_first_col = -1;
  int job1_last_col = -1;
};

// ----------------------------------------------------------------------------
// Two models, same inputs
// ----------------------------------------------------------------------------

struct Bench {
  VerilatedContext context_a;
  VerilatedContext context_b;
  Vprobe* model_a = nullptr;
  Vprobe* model_b = nullptr;
  Inputs in;
  uint64_t cycle = 0;
  bool compare = false;
  Counts counts;
  bool port_differs = false;

  Bench(uint64_t seed_a, uint64_t seed_b) {
    context_a.randReset(2);
    context_a.randSeed(seed_a);
    context_b.randReset(2);
    context_b.randSeed(seed_b);
    context_a.fatalOnError(false);
    context_b.fatalOnError(false);
    model_a = new Vprobe(&context_a);
    model_b = new Vprobe(&context_b);
  }

  ~Bench() {
    model_a->final();
    model_b->final();
    delete model_a;
    delete model_b;
  }

  bool assertion_failed() { return context_a.gotError() || context_b.gotError(); }

  void compare_ports(const char* edge) {
#define PORT(name)                                                                                       \
  if (model_a->name != model_b->name) {                                                                  \
    if (counts.port_cycles < 3 && !port_differs)                                                         \
      printf("port differs: cycle %llu (%s) " #name " 0x%llx 0x%llx\n", (unsigned long long)cycle, edge, \
             (unsigned long long)model_a->name, (unsigned long long)model_b->name);                      \
    port_differs = true;                                                                                 \
  }
    PORT(m_axis_tvalid) PORT(m_axis_tdata) PORT(m_axis_tuser) PORT(m_axis_tlast)
    PORT(s_axil_awready) PORT(s_axil_wready) PORT(s_axil_bresp) PORT(s_axil_bvalid)
    PORT(s_axil_arready) PORT(s_axil_rdata) PORT(s_axil_rresp) PORT(s_axil_rvalid)
    PORT(irq) PORT(scan_out)
#undef PORT
  }

  void compare_probes() {
    Vprobe* a = model_a;
    Vprobe* b = model_b;

    // Mask refiner means
    if (a->probe_mean_valid != b->probe_mean_valid) {
      if (counts.mean_valid_differences++ < 3)
        printf("mean valid differs: cycle %llu job row %u\n", (unsigned long long)cycle,
               (unsigned)a->probe_job_row);
    } else if (a->probe_mean_valid) {
      counts.means_compared++;
      bool differs = a->probe_mean_a != b->probe_mean_a || a->probe_mean_b != b->probe_mean_b ||
                     a->probe_mean_keep != b->probe_mean_keep;
      bool stored = a->probe_job_result || b->probe_job_result;
      if (differs && stored) {
        if (counts.stored_mean_differences++ < 3)
          printf("stored mean differs: cycle %llu job row %u col %u mean_a 0x%x 0x%x\n",
                 (unsigned long long)cycle, (unsigned)a->probe_job_row, (unsigned)a->probe_mean_col,
                 (unsigned)a->probe_mean_a, (unsigned)b->probe_mean_a);
      } else if (differs && a->probe_job_row == 1) {
        counts.job1_mean_differences++;
        if (counts.job1_first_col < 0) counts.job1_first_col = a->probe_mean_col;
        counts.job1_last_col = a->probe_mean_col;
      } else if (differs) {
        counts.other_mean_differences++;
      }
    }

    // Coefficients as the blend interpolates them
    if (a->probe_column_valid &&
        (a->probe_column_base != b->probe_column_base || a->probe_column_a != b->probe_column_a ||
         a->probe_column_b != b->probe_column_b)) {
      counts.column_differences++;
    }
  }

  // One clk cycle. drive() sets the inputs after the rising edge.
  void tick(const std::function<void(bool aclk_rose)>& drive) {
    bool aclk_rise = (cycle % 2) == 0;
    in.clk = 1;
    in.aclk = aclk_rise ? 1 : 0;
    apply(model_a, in);
    apply(model_b, in);
    model_a->eval();
    model_b->eval();
    if (compare) {
      compare_ports("rise");
      compare_probes();
    } else {
      context_a.gotError(false);
      context_b.gotError(false);
    }
    if (model_a->m_axis_tvalid) counts.output_pixels++;

    in.clk = 0;
    if (drive) drive(aclk_rise);
    apply(model_a, in);
    apply(model_b, in);
    model_a->eval();
    model_b->eval();
    if (compare) compare_ports("fall");
    if (port_differs) counts.port_cycles++;
    port_differs = false;
    cycle++;
  }

  void idle(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; i++) {
      tick([&](bool) {
        in.tvalid = 0;
        in.tuser = 0;
        in.tlast = 0;
      });
    }
  }

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Both resets from the random start. Assertions that fire while the
  // random state is flushed are cleared, and comparison starts in the first
  // cycle after the reset.
  void power_up() {
    in.rst_n = 0;
    in.aresetn = 0;
    idle(8);
    in.rst_n = 1;
    in.aresetn = 1;
    idle(1);
    compare = true;
  }

  void core_reset(int cycles) {
    printf("cycle %llu: rst_n low for %d cycles, job row %u %s\n", (unsigned long long)cycle, cycles,
           (unsigned)model_a->probe_job_row, model_a->probe_job_busy ? "computing" : "idle");
    tick([&](bool) {
      in.tvalid = 0;
      in.tuser = 0;
      in.tlast = 0;
      in.rst_n = 0;
    });
    idle(cycles - 1);
    tick([&](bool) { in.rst_n = 1; });
  }

  // --------------------------------------------------------------------------
  // AXI4-Lite write, inputs change only after a rising edge of s_axil_aclk
  // --------------------------------------------------------------------------

  bool write_register(uint16_t address, uint32_t data) {
    bool address_done = false;
    bool data_done = false;
    bool response_done = false;
    bool started = false;
    uint8_t response = 0;

    for (int wait = 0; wait < 2000 && !response_done; wait++) {
      uint8_t awready = model_a->s_axil_awready;
      uint8_t wready = model_a->s_axil_wready;
      uint8_t bvalid = model_a->s_axil_bvalid;
      uint8_t bresp = model_a->s_axil_bresp;
      tick([&](bool aclk_rose) {
        if (!aclk_rose) return;
        if (started) {
          if (in.awvalid && awready) address_done = true;
          if (in.wvalid && wready) data_done = true;
          if (in.bready && bvalid) {
            response_done = true;
            response = bresp;
          }
        }
        started = true;
        in.awvalid = !address_done && !response_done;
        in.awaddr = address;
        in.wvalid = !data_done && !response_done;
        in.wdata = data;
        in.wstrb = 0xf;
        in.bready = !response_done;
      });
    }
    idle(4);
    return response_done && response == 0;
  }

  bool program_stripe(unsigned width, unsigned height) {
    bool size_ok = write_register(0x014, (height << 16) | width);
    bool commit_ok = write_register(0x008, 1);
    printf("cycle %llu: STRIPE %u x %u %s, COMMIT %s\n", (unsigned long long)cycle, width, height,
           size_ok ? "written" : "refused", commit_ok ? "written" : "refused");
    return size_ok && commit_ok;
  }

  // --------------------------------------------------------------------------
  // Pixel stream
  // --------------------------------------------------------------------------

  static uint32_t pixel(unsigned row, unsigned col) {
    uint32_t luma = (37 * row + 11 * col + (row * col) % 97) & 1023;
    uint32_t mask = (3 * col + 5 * row + (col >> 5) * 17) & 255;
    return (mask << 10) | luma;
  }

  // Rows 0 to stop_row - 1, then stop_col pixels of stop_row
  void send_stripe(unsigned width, unsigned height, unsigned stop_row, unsigned stop_col) {
    printf("cycle %llu: stripe %u x %u starts\n", (unsigned long long)cycle, width, height);
    for (unsigned row = 0; row < height; row++) {
      for (unsigned col = 0; col < width; col++) {
        if (row == stop_row && col == stop_col) return;
        tick([&](bool) {
          in.tvalid = 1;
          in.tuser = (row == 0 && col == 0);
          in.tlast = (col == width - 1);
          in.tdata = pixel(row, col);
        });
      }
    }
    idle(1);
  }
};

// ----------------------------------------------------------------------------
// Report
// ----------------------------------------------------------------------------

static void report(const Counts& before, const Counts& after) {
  printf("%-36s %14s %14s\n", "", "before reset", "after reset");
  printf("%-36s %14ld %14ld\n", "cycles with a port differing", before.port_cycles, after.port_cycles);
  printf("%-36s %14ld %14ld\n", "output pixels", before.output_pixels, after.output_pixels);
  printf("%-36s %14ld %14ld\n", "means compared", before.means_compared, after.means_compared);
  printf("%-36s %14ld %14ld\n", "mean valid differing", before.mean_valid_differences,
         after.mean_valid_differences);
  printf("%-36s %14ld %14ld\n", "stored means differing", before.stored_mean_differences,
         after.stored_mean_differences);
  printf("%-36s %14ld %14ld\n", "job 1 means differing", before.job1_mean_differences,
         after.job1_mean_differences);
  printf("%-36s %14ld %14ld\n", "other unstored means differing", before.other_mean_differences,
         after.other_mean_differences);
  printf("%-36s %14ld %14ld\n", "interpolated coefficients differing", before.column_differences,
         after.column_differences);
  for (const Counts* counts : {&before, &after}) {
    if (counts->job1_mean_differences)
      printf("job 1 means differ in quarter columns %d to %d %s\n", counts->job1_first_col,
             counts->job1_last_col, counts == &before ? "before the reset" : "after the reset");
  }
}

// ----------------------------------------------------------------------------
// Case
// ----------------------------------------------------------------------------

int main(int argc, char** argv) {
  if (argc != 4) {
    fprintf(stderr, "usage: %s narrower|same|wider SEED CUT_ROW\n", argv[0]);
    return INCOMPLETE;
  }
  std::string scenario = argv[1];
  uint64_t seed = strtoull(argv[2], nullptr, 0);
  unsigned cut_row = atoi(argv[3]);

  unsigned first_width = 512;
  unsigned second_width = 1536;
  if (scenario == "narrower") {
    first_width = 1536;
    second_width = 256;
  } else if (scenario == "same") {
    first_width = 1536;
    second_width = 1536;
  } else if (scenario != "wider") {
    fprintf(stderr, "unknown case %s\n", scenario.c_str());
    return INCOMPLETE;
  }

  Bench bench(seed * 7 + 1, seed * 13 + 5);
  printf("case %s, cut at row %u, random starts %llu and %llu\n", scenario.c_str(), cut_row,
         (unsigned long long)(seed * 7 + 1), (unsigned long long)(seed * 13 + 5));
  bench.power_up();
  bool finished = true;

  // First stripe, cut half way along a row by a core reset of the minimum
  // two cycles. Row 9 starts the own-timer job 1, row 19 the arrival of job 4.
  finished &= bench.program_stripe(first_width, 64);
  bench.idle(20);
  bench.send_stripe(first_width, 64, cut_row, first_width / 2);
  bench.core_reset(2);
  Counts before = bench.counts;
  bench.counts = Counts();

  // The reset restores 1,536 x 1,080, so the size is programmed again
  finished &= bench.program_stripe(second_width, 32);
  bench.send_stripe(second_width, 32, 32, 0);
  bench.idle(14 * second_width + 4000);
  Counts after = bench.counts;

  report(before, after);

  // Verdict
  long expected_pixels = (long)second_width * 32;
  int verdict = PASS;
  if (!finished) {
    printf("FAIL a register write was refused or not answered\n");
    verdict = INCOMPLETE;
  }
  if (after.output_pixels != expected_pixels) {
    printf("FAIL %ld output pixels of the second stripe, expected %ld\n", after.output_pixels, expected_pixels);
    verdict = INCOMPLETE;
  }
  if (after.means_compared == 0) {
    printf("FAIL no mask refiner means seen after the reset\n");
    verdict = INCOMPLETE;
  }
  if (before.port_cycles + after.port_cycles) {
    printf("FAIL ports differ\n");
    verdict = DIFFERS;
  }
  if (before.stored_mean_differences + after.stored_mean_differences + before.mean_valid_differences +
      after.mean_valid_differences) {
    printf("FAIL stored means differ\n");
    verdict = DIFFERS;
  }
  if (bench.assertion_failed()) {
    printf("FAIL an assertion failed after the power-up reset\n");
    verdict = DIFFERS;
  }
  printf("CASE %s\n", verdict == PASS ? "PASS" : "FAIL");
  return verdict;
}
