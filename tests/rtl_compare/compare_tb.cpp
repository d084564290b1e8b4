// ============================================================================
// compare_tb.cpp : released and new prs_top under random traffic
// ============================================================================

#include "Vreleased.h"
#include "Vcurrent.h"
#include "verilated.h"
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <random>

static std::mt19937_64 rng;

static uint64_t below(uint64_t limit) {
  return limit ? rng() % limit : 0;
}

static bool chance(double probability) {
  return (rng() >> 11) * (1.0 / 9007199254740992.0) < probability;
}

struct Inputs {
  uint8_t clk = 0, rst_n = 1, tvalid = 0, tuser = 0, tlast = 0;
  uint32_t tdata = 0;
  uint8_t aclk = 0, aresetn = 1;
  uint16_t awaddr = 0, araddr = 0;
  uint8_t awvalid = 0, wvalid = 0, bready = 0, arvalid = 0, rready = 0, wstrb = 0;
  uint32_t wdata = 0;
  uint8_t scan_en = 0, scan_in = 0;
};

template <class Model> static void apply(Model* model, const Inputs& in) {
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
  model->scan_en = in.scan_en;
  model->scan_in = in.scan_in;
}

// ----------------------------------------------------------------------------
// Comparison
// ----------------------------------------------------------------------------

#define PORT_OUTPUTS(X) X(m_axis_tvalid) X(m_axis_tdata) X(m_axis_tuser) X(m_axis_tlast) \
  X(s_axil_awready) X(s_axil_wready) X(s_axil_bresp) X(s_axil_bvalid) X(s_axil_arready) \
  X(s_axil_rdata) X(s_axil_rresp) X(s_axil_rvalid) X(irq) X(scan_out)

static uint64_t cycle = 0;
static long port_differences = 0, probe_differences = 0, port_compares = 0;
static uint64_t first_port_difference = 0, first_probe_difference = 0;

static void differ(const char* signal, uint64_t released, uint64_t current, bool is_probe, const char* edge) {
  long& count = is_probe ? probe_differences : port_differences;
  if (!count) (is_probe ? first_probe_difference : first_port_difference) = cycle;
  count++;
  if (count <= 5)
    printf("DIFFERENCE cycle %llu (%s): %s released=0x%llx new=0x%llx\n", (unsigned long long)cycle, edge,
           signal, (unsigned long long)released, (unsigned long long)current);
}

static void compare_ports(Vreleased* released, Vcurrent* current, const char* edge) {
  port_compares++;
#define COMPARE(s) if ((uint64_t)released->s != (uint64_t)current->s) differ(#s, released->s, current->s, false, edge);
  PORT_OUTPUTS(COMPARE)
#undef COMPARE
}

// Probe data is judged only while its valid is high, because the new RTL
// holds the data of a stage whose valid is low.
struct ProbeCounts {
  long ab_valid = 0, mean_valid = 0, base_valid = 0;
  long ab_idle = 0, mean_idle = 0, base_idle = 0;
} probe;

static void compare_probes(Vreleased* released, Vcurrent* current) {
#define COMPARE(s) if ((uint64_t)released->s != (uint64_t)current->s) differ(#s, released->s, current->s, true, "probe");
  COMPARE(probe_ab_valid) COMPARE(probe_mean_valid) COMPARE(probe_base_valid)
  if (released->probe_ab_valid) {
    probe.ab_valid++;
    COMPARE(probe_ab_col) COMPARE(probe_ab_a) COMPARE(probe_ab_b)
  } else if (released->probe_ab_col != current->probe_ab_col || released->probe_ab_a != current->probe_ab_a ||
             released->probe_ab_b != current->probe_ab_b) {
    probe.ab_idle++;
  }
  if (released->probe_mean_valid) {
    probe.mean_valid++;
    COMPARE(probe_mean_col) COMPARE(probe_mean_a) COMPARE(probe_mean_b) COMPARE(probe_mean_keep)
  } else if (released->probe_mean_col != current->probe_mean_col || released->probe_mean_a != current->probe_mean_a ||
             released->probe_mean_b != current->probe_mean_b ||
             released->probe_mean_keep != current->probe_mean_keep) {
    probe.mean_idle++;
  }
  if (released->probe_base_valid) {
    probe.base_valid++;
    COMPARE(probe_base_col) COMPARE(probe_base_value)
  } else if (released->probe_base_col != current->probe_base_col ||
             released->probe_base_value != current->probe_base_value) {
    probe.base_idle++;
  }
#undef COMPARE
}

// ----------------------------------------------------------------------------
// AXI4-Lite master, one transfer at a time
// ----------------------------------------------------------------------------

struct Transfer {
  bool write;
  uint16_t addr;
  uint32_t data;
  uint8_t strb;
  std::function<void(bool ok, uint32_t rdata)> done;
};

// Outputs of the released model ahead of an s_axil_aclk edge
struct Before {
  uint8_t awready, wready, bvalid, bresp, arready, rvalid, rresp;
  uint32_t rdata;
};

struct Master {
  std::deque<Transfer> queue;
  bool busy = false;
  Transfer current;
  bool aw_done = false, w_done = false, ar_done = false;
  int aw_delay = 0, w_delay = 0, ar_delay = 0;
  int wait_cycles = 0;
  long writes = 0, reads = 0, errors = 0, aborted = 0, timeouts = 0;

  void reset_abort() {
    if (busy) {
      aborted++;
      busy = false;
      if (current.done) current.done(false, 0xffffffff);
    }
    for (auto& transfer : queue)
      if (transfer.done) transfer.done(false, 0xffffffff);
    queue.clear();
  }

  void edge(const Inputs& in, const Before& before) {
    if (!in.aresetn || !busy) return;
    if (current.write) {
      if (in.awvalid && before.awready) aw_done = true;
      if (in.wvalid && before.wready) w_done = true;
      if (in.bready && before.bvalid) {
        busy = false;
        writes++;
        if (before.bresp) errors++;
        if (current.done) current.done(before.bresp == 0, 0);
      }
    } else {
      if (in.arvalid && before.arready) ar_done = true;
      if (in.rready && before.rvalid) {
        busy = false;
        reads++;
        if (before.rresp) errors++;
        if (current.done) current.done(before.rresp == 0, before.rdata);
      }
    }
    if (busy && ++wait_cycles > 20000) {
      timeouts++;
      busy = false;
      if (current.done) current.done(false, 0xffffffff);
    }
  }

  // After an s_axil_aclk rising edge
  void drive(Inputs& in) {
    if (!in.aresetn) {
      in.awvalid = in.wvalid = in.arvalid = 0;
      in.bready = chance(0.5);
      in.rready = chance(0.5);
      return;
    }
    if (!busy && !queue.empty()) {
      current = queue.front();
      queue.pop_front();
      busy = true;
      wait_cycles = 0;
      aw_done = w_done = ar_done = false;
      aw_delay = chance(0.6) ? 0 : below(4);
      w_delay = chance(0.6) ? 0 : below(4);
      ar_delay = chance(0.7) ? 0 : below(3);
    }
    in.awvalid = in.wvalid = in.arvalid = 0;
    if (busy && current.write) {
      if (!aw_done) {
        if (aw_delay > 0) aw_delay--;
        else { in.awvalid = 1; in.awaddr = current.addr; }
      }
      if (!w_done) {
        if (w_delay > 0) w_delay--;
        else { in.wvalid = 1; in.wdata = current.data; in.wstrb = current.strb; }
      }
    } else if (busy) {
      if (!ar_done) {
        if (ar_delay > 0) ar_delay--;
        else { in.arvalid = 1; in.araddr = current.addr; }
      }
    }
    if (!in.awvalid) in.awaddr = below(4096);
    if (!in.wvalid) { in.wdata = rng(); in.wstrb = below(16); }
    if (!in.arvalid) in.araddr = below(4096);
    in.bready = chance(0.7);
    in.rready = chance(0.7);
  }

  bool idle() const { return !busy && queue.empty(); }
};

// ----------------------------------------------------------------------------
// Register values
// ----------------------------------------------------------------------------

static uint32_t random_register_value(uint16_t addr) {
  switch (addr) {
    case 0x004: return chance(0.85) ? 1 : 0;
    case 0x00C: return below(8);
    case 0x010: return below(8);
    case 0x018: return chance(0.2) ? below(512) : 128 + below(256);
    case 0x01C: return chance(0.3) ? below(65536) : below(2000);
    case 0x020: return chance(0.3) ? below(65536) : below(5000);
    case 0x024: return below(8) | (below(8) << 4);
    default:    return below(512);
  }
}

// CTRL, STATUS, IRQ_ENABLE, STRENGTH, VAR_THRESH, EPS, SHIFTS or a ring entry
static uint16_t random_register_address() {
  static const uint16_t fields[] = {0x004, 0x00C, 0x010, 0x018, 0x01C, 0x020, 0x024};
  if (chance(0.5)) return fields[below(7)];
  return 0x400 + 4 * below(96);
}

int main(int argc, char** argv) {
  if (argc < 3) {
    fprintf(stderr, "usage: compare_tb SEED CYCLES [RANDOM_START]\n");
    return 2;
  }
  uint64_t seed = strtoull(argv[1], 0, 0);
  uint64_t cycles = strtoull(argv[2], 0, 0);
  int random_start = argc > 3 ? atoi(argv[3]) : 0;
  rng.seed(seed);

  VerilatedContext released_context, current_context;
  if (random_start) {
    released_context.randReset(2);
    released_context.randSeed(seed * 7 + 1);
    current_context.randReset(2);
    current_context.randSeed(seed * 13 + 5);
  }
  released_context.fatalOnError(false);
  current_context.fatalOnError(false);
  Vreleased* released = new Vreleased(&released_context);
  Vcurrent* current = new Vcurrent(&current_context);

  Inputs in;
  Master master;

  // --------------------------------------------------------------------------
  // Stimulus state
  // --------------------------------------------------------------------------

  enum { POWER, CONFIG, GAP, STRIPE, IMMEDIATE } state = POWER;
  int config_pending = 0;
  bool config_failed = false;
  unsigned width = 1536, height = 1080;
  unsigned active_width = 1536, active_height = 1080;
  unsigned previous_width = 0;
  uint64_t last_pixel_cycle = 0;
  uint64_t gap_until = 0;
  unsigned row = 0, col = 0;
  double density = 1.0;
  int pattern = 0;
  uint32_t base_luma = 0, base_mask = 0;
  bool first_pixel = true;
  uint64_t core_reset_left = 0, axi_reset_left = 0;
  uint64_t forced_core_reset_at = 0;
  long stripes_started = 0, stripes_completed = 0, pixels_in = 0, pixels_out = 0;
  long core_resets = 0, axi_resets = 0, both_resets = 0, immediate_stripes = 0;
  long stripe_pixels = 0, narrowest = 99999, widest = 0;
  bool core_reset_seen = false, compare_enabled = !random_start;
  bool assertion = false;

  // Widths of 64 to 1,536 in steps of 8, heights in steps of 4
  auto plan_size = [&](unsigned& w, unsigned& h) {
    double draw = (double)(rng() % 1000) / 1000.0;
    if (draw < 0.7) w = 8 * (8 + below(25));
    else if (draw < 0.9) w = 8 * (33 + below(64));
    else w = 8 * (97 + below(96));
    unsigned budget = chance(0.1) ? 150000 : 40000;
    unsigned height_max = budget / w;
    if (height_max > 4092) height_max = 4092;
    if (height_max < 16) height_max = 16;
    h = 4 * (4 + below(height_max / 4 - 3));
    if (chance(0.15)) h = 16;
  };

  // Random fields, then STRIPE and COMMIT, then STRIPE read back
  auto start_config = [&]() {
    state = CONFIG;
    config_failed = false;
    config_pending = 0;
    auto add = [&](bool write, uint16_t addr, uint32_t data, std::function<void(bool, uint32_t)> done) {
      Transfer transfer;
      transfer.write = write;
      transfer.addr = addr;
      transfer.data = data;
      transfer.strb = 0xf;
      if (write && chance(0.05)) transfer.strb = below(16);
      config_pending++;
      transfer.done = [&, done](bool ok, uint32_t rdata) {
        config_pending--;
        if (done) done(ok, rdata);
      };
      master.queue.push_back(transfer);
    };
    int count = below(12);
    for (int i = 0; i < count; i++) {
      uint16_t addr = random_register_address();
      add(true, addr, random_register_value(addr), nullptr);
    }
    unsigned w, h;
    plan_size(w, h);
    add(true, 0x014, (h << 16) | w, nullptr);
    if (chance(0.5)) add(false, 0x00C, 0, nullptr);
    add(true, 0x008, 1, nullptr);
    add(false, 0x014, 0, [&](bool ok, uint32_t rdata) {
      if (!ok) {
        config_failed = true;
        return;
      }
      width = rdata & 0x7ff;
      height = (rdata >> 16) & 0xfff;
    });
  };

  // The minimum gap after a wider stripe, or more
  auto choose_gap = [&]() {
    state = GAP;
    uint64_t need = 0;
    if (previous_width > width) need = 14ull * (previous_width - width);
    uint64_t extra = chance(0.5) ? 0 : (chance(0.7) ? below(64) : below(20000));
    gap_until = last_pixel_cycle + need + extra;
  };

  auto begin_stripe = [&]() {
    state = STRIPE;
    row = col = 0;
    first_pixel = true;
    double draw = (double)(rng() % 1000) / 1000.0;
    density = draw < 0.5 ? 1.0 : draw < 0.75 ? 0.9 : draw < 0.9 ? 0.6 : 0.3;
    pattern = below(4);
    base_luma = below(1024);
    base_mask = below(256);
    stripes_started++;
    if (width < narrowest) narrowest = width;
    if (width > widest) widest = width;
  };

  // Noise, ramps, blocks or a flat field with a saturated mask
  auto pixel_value = [&](unsigned r, unsigned c) -> uint32_t {
    uint32_t luma, mask;
    switch (pattern) {
      case 0:
        luma = below(1024);
        mask = below(256);
        break;
      case 1:
        luma = (base_luma + r + 2 * c + below(8)) & 1023;
        mask = (base_mask + (c >> 2) + below(4)) & 255;
        break;
      case 2:
        luma = ((((r >> 3) ^ (c >> 4)) & 1) ? base_luma : 1023 - base_luma) ^ below(4);
        mask = (((c >> 5) & 1) ? base_mask : 255 - base_mask);
        break;
      default:
        luma = (base_luma + below(32)) & 1023;
        mask = chance(0.5) ? 255 : below(256);
        break;
    }
    return (mask << 10) | luma;
  };

  auto core_reset_start = [&](uint64_t length) {
    core_reset_left = length;
    core_resets++;
    previous_width = 0;
    active_width = 1536;
    active_height = 1080;
    forced_core_reset_at = 0;
    state = POWER;
  };

  printf("seed %llu cycles %llu random_start %d\n", (unsigned long long)seed, (unsigned long long)cycles,
         random_start);

  // Power-up, both resets
  in.rst_n = 0;
  in.aresetn = 0;
  core_reset_left = 6;
  axi_reset_left = 8;
  core_resets++;
  axi_resets++;
  both_resets++;

  // --------------------------------------------------------------------------
  // Cycles
  // --------------------------------------------------------------------------

  for (cycle = 0; cycle < cycles; cycle++) {
    Before before{released->s_axil_awready, released->s_axil_wready, released->s_axil_bvalid,
                  released->s_axil_bresp, released->s_axil_arready, released->s_axil_rvalid,
                  released->s_axil_rresp, released->s_axil_rdata};
    bool aclk_rise = (cycle % 2) == 0;

    // Rising edge of clk, with s_axil_aclk rising in even cycles
    in.clk = 1;
    in.aclk = aclk_rise ? 1 : 0;
    apply(released, in);
    apply(current, in);
    released->eval();
    current->eval();
    if (compare_enabled) {
      compare_ports(released, current, "rise");
      compare_probes(released, current);
    }
    if (released->m_axis_tvalid) pixels_out++;

    // Assertions before the first reset has acted are not judged
    if (!compare_enabled) {
      released_context.gotError(false);
      current_context.gotError(false);
    }
    if (released_context.gotError() || current_context.gotError()) {
      printf("ASSERTION in the %s model\n", released_context.gotError() ? "released" : "new");
      assertion = true;
      break;
    }

    if (in.tvalid && in.rst_n) pixels_in++;
    if (aclk_rise) master.edge(in, before);

    // Falling edge, next inputs
    in.clk = 0;

    // Core reset, with the register interface reset in three of ten
    if (core_reset_left > 0) {
      core_reset_left--;
      if (core_reset_left == 0) {
        in.rst_n = 1;
        core_reset_seen = true;
        if (random_start && !compare_enabled) compare_enabled = true;
      }
    } else if ((cycle > 1000 && chance(1.0 / 40000)) || (forced_core_reset_at && cycle >= forced_core_reset_at)) {
      uint64_t length = chance(0.3) ? 2 : 2 + below(12);
      in.rst_n = 0;
      core_reset_start(length);
      if (axi_reset_left == 0 && chance(0.3)) {
        axi_reset_left = 2 * (1 + below(4));
        in.aresetn = 0;
        axi_resets++;
        both_resets++;
        master.reset_abort();
        in.awvalid = in.wvalid = in.arvalid = 0;
      }
    }

    // Register interface reset, changed only after an s_axil_aclk rising edge
    if (aclk_rise) {
      if (axi_reset_left > 0) {
        axi_reset_left -= 2;
        if (axi_reset_left == 0) in.aresetn = 1;
      } else if (cycle > 1000 && chance(2.0 / 40000)) {
        axi_reset_left = 2 * (1 + below(4));
        in.aresetn = 0;
        axi_resets++;
        master.reset_abort();
      }
      master.drive(in);
    }

    // Stripes
    in.tvalid = 0;
    in.tuser = 0;
    in.tlast = 0;
    in.tdata = rng() & 0x3ffff;
    if (in.rst_n) {
      switch (state) {
        case POWER:
          // A stripe of the reset size from the first cycle after a core
          // reset, cut by a later core reset
          if (core_reset_seen && chance(0.2) && active_width == 1536) {
            state = IMMEDIATE;
            width = active_width;
            height = active_height;
            begin_stripe();
            immediate_stripes++;
            forced_core_reset_at = cycle + 500 + below(20000);
          } else if (master.idle()) {
            start_config();
          }
          break;
        case CONFIG:
          if (config_pending == 0) {
            if (config_failed) start_config();
            else choose_gap();
          }
          break;
        case GAP:
          if (cycle >= gap_until) begin_stripe();
          break;
        default:
          break;
      }
      if ((state == STRIPE || state == IMMEDIATE) && (first_pixel || chance(density))) {
        in.tvalid = 1;
        in.tuser = first_pixel;
        in.tlast = (col == width - 1);
        in.tdata = pixel_value(row, col);
        first_pixel = false;
        if (++col == width) {
          col = 0;
          if (++row == height) {
            stripes_completed++;
            stripe_pixels += (long)width * height;
            last_pixel_cycle = cycle + 1;
            previous_width = width;
            active_width = width;
            active_height = height;
            if (chance(0.6)) start_config();
            else choose_gap();
          }
        }
      } else if ((state == STRIPE || state == IMMEDIATE) && chance(0.002) && master.idle()) {
        // Register traffic during a stripe, never STRIPE or COMMIT
        for (int i = 0, count = 1 + below(3); i < count; i++) {
          Transfer transfer;
          transfer.write = chance(0.5);
          transfer.strb = 0xf;
          transfer.done = nullptr;
          if (transfer.write) {
            transfer.addr = random_register_address();
            transfer.data = random_register_value(transfer.addr);
          } else {
            transfer.addr = chance(0.8) ? 4 * below(10) : (chance(0.5) ? 0x400 + 4 * below(96) : below(4096) & ~3u);
          }
          master.queue.push_back(transfer);
        }
      }
    } else if (state == STRIPE || state == IMMEDIATE || state == CONFIG || state == GAP) {
      state = POWER;
    }
    in.scan_in = below(256);

    apply(released, in);
    apply(current, in);
    released->eval();
    current->eval();
    if (compare_enabled) compare_ports(released, current, "fall");
    if (port_differences >= 5) break;
  }

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  printf("cycles %llu, port compares %ld (every output port, both clk edges)\n", (unsigned long long)cycle,
         port_compares);
  printf("stripes started %ld, completed %ld (widths %ld to %ld, %ld pixels), cut at reset size %ld\n",
         stripes_started, stripes_completed, narrowest, widest, stripe_pixels, immediate_stripes);
  printf("pixels in %ld, pixels out %ld\n", pixels_in, pixels_out);
  printf("axi writes %ld, reads %ld, errors %ld, aborted by reset %ld, timeouts %ld\n", master.writes,
         master.reads, master.errors, master.aborted, master.timeouts);
  printf("core resets %ld, register resets %ld, both together %ld\n", core_resets, axi_resets, both_resets);
  printf("probe cycles with valid: ab %ld, mean %ld, base %ld\n", probe.ab_valid, probe.mean_valid,
         probe.base_valid);
  printf("probe cycles with valid low and data differing: ab %ld, mean %ld, base %ld\n", probe.ab_idle,
         probe.mean_idle, probe.base_idle);
  printf("differences: ports %ld (first in cycle %llu), probes %ld (first in cycle %llu)\n", port_differences,
         (unsigned long long)first_port_difference, probe_differences, (unsigned long long)first_probe_difference);

  // From a random start, SRAM words written before the first reset differ
  // between the models and can reach the mask refiner's means of a job
  // that never stores them, so probe differences are then counted only.
  bool failed = assertion || port_differences > 0 || (!random_start && probe_differences > 0);
  printf("COMPARE %s\n", failed ? "FAIL" : "PASS");
  released->final();
  current->final();
  delete released;
  delete current;
  return failed ? 1 : 0;
}
