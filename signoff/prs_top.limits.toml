# ----------------------------------------------------------------------------
# prs_top.limits.toml : Duisburg-PRS sign-off limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 184000                  # ceiling: twice the corrected estimate of 92,000 at BASE_TAPS 9

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64  = 0.9
fakeram_256x128 = 1.6

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8889         # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "s_axil_aclk"
modes          = ["func"]
period_ns      = 1.7778         # 562.5 MHz, 2:1 with clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0           # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.027]

# ============================================================================
# Port budgets
# ============================================================================

[[timing.port]]                 # pixel input, west edge
name     = "s_axis_*"
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]                 # pixel output, east edge
name      = "m_axis_*"
modes     = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]                 # AXI4-Lite, north edge
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]

# ============================================================================
# Goals
# ============================================================================

[[goal]]                        # FIGURE pixels_per_clock of the workload run
figure = "bench_pixels_per_clock"
min    = 1.0

[[goal]]                        # outline fixed at RTL freeze, 52% utilization
figure = "die_area_um2"
max    = 41741

[[goal]]                        # power at the typical corner with the workload's activity
figure = "power_mw"
max    = 50.0
