# ----------------------------------------------------------------------------
# prs_top.toml : Duisburg-PRS sign-off configuration, base revision
# ----------------------------------------------------------------------------

include  = "signoff/prs_top.limits.toml"
name     = "prs_top-$variant"
design   = "design.json"
patience = 4

# One ISP source gives both clocks at 2:1 with aligned rising edges, and
# the SDC times every transfer between them.
related_clocks = [["clk", "s_axil_aclk"]]

[vars]
variant = "base"
run     = "build/flow/base"

[files]
synth = "$run/results/1_2_yosys.v"
odb   = "$run/results/6_final.odb"
gds   = "$run/results/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros and inserted logic
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after global placement"

# ============================================================================
# Constant and unread ports
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the engine answers OKAY or SLVERR only, whose low bit is 0"

[[allow]]
what   = "constant_output"
names  = ["s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "no register has a field at bits 29 or 31, and the ID value has both at 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable field lies above bit 27 (the end of STRIPE HEIGHT)"

# ============================================================================
# Ports the locked budgets leave out
# ============================================================================

[[timing.port]]                 # core reset, beside the pixel input
name     = "rst_n"
input_ns = [0.0, 0.400]

[[timing.port]]                 # interrupt, on s_axil_aclk
name      = "irq"
output_ns = [0.0, 0.890]

[[timing.port]]                 # scan chains, south edge
name      = "scan_*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.355]

[[timing.port]]                 # shift mode keeps the functional budgets
name     = "s_axis_*"
modes    = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]                 # drivers and loads of every port
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ============================================================================
# Power
# ============================================================================

[power]
mode     = "func"
workload = "test=workload"
# Bump feed points on the M9 mesh, 50 um apart for each rail, written by
# scripts/power_sources.tcl from the floorplan database.
sources.VDD = [["M9", 8.280, 14.075], ["M9", 8.280, 64.075], ["M9", 8.280, 114.075], ["M9", 8.280, 164.075], ["M9", 8.280, 214.075], ["M9", 58.280, 14.075], ["M9", 58.280, 64.075], ["M9", 58.280, 114.075], ["M9", 58.280, 164.075], ["M9", 58.280, 214.075], ["M9", 108.280, 14.075], ["M9", 108.280, 64.075], ["M9", 108.280, 114.075], ["M9", 108.280, 164.075], ["M9", 108.280, 214.075], ["M9", 158.280, 14.075], ["M9", 158.280, 64.075], ["M9", 158.280, 114.075], ["M9", 158.280, 164.075], ["M9", 158.280, 214.075]]
sources.VSS = [["M9", 30.080, 14.075], ["M9", 30.080, 64.075], ["M9", 30.080, 114.075], ["M9", 30.080, 164.075], ["M9", 30.080, 214.075], ["M9", 80.080, 14.075], ["M9", 80.080, 64.075], ["M9", 80.080, 114.075], ["M9", 80.080, 164.075], ["M9", 80.080, 214.075], ["M9", 130.080, 14.075], ["M9", 130.080, 64.075], ["M9", 130.080, 114.075], ["M9", 130.080, 164.075], ["M9", 130.080, 214.075], ["M9", 180.080, 14.075], ["M9", 180.080, 64.075], ["M9", 180.080, 114.075], ["M9", 180.080, 164.075], ["M9", 180.080, 214.075]]
