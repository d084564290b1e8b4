# ----------------------------------------------------------------------------
# prs_top_eco.toml : Duisburg-PRS sign-off configuration, changed revision
# ----------------------------------------------------------------------------

include  = "signoff/prs_top.limits.toml"
name     = "prs_top-$variant"
patience = 4

# Written by make eco-patch from design.json: the patched copies of rtl/ and
# of the testbench, the cases of the changed revision and its own runs.
design = "build/eco/design.json"

# One ISP source gives both clocks at 2:1 with aligned rising edges, and
# the SDC times every transfer between them.
related_clocks = [["clk", "s_axil_aclk"]]

[vars]
variant = "eco"
run     = "build/flow/eco"
base    = "build/flow/base"

# The reference netlist, and the database that the ECO script writes from
# the base revision's.
[files]
# The patched RTL synthesized with the base settings, with the layout's
# register names (make eco-reference, eco/reference_names.py): the base
# synthesis merges the words of two arrays of u_blend and the changed one
# does not.
synth = "$run/results/eco_reference.v"
odb   = "$run/results/6_final.odb"
gds   = "$run/results/6_final.gds"

# ============================================================================
# Frozen against the base revision
# ============================================================================

# The placement kind holds the 21 macros, and every other start cell too.
# New flip-flops join existing clock leaves, so they count as new sinks of
# the tree.
[frozen]
start  = "$base/results/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs*prog_mean_shift*", "u_seq*act_mean_shift*", "u_seq*out_mean_shift*",
          "u_blend*mean_shift*", "u_blend*mean_s9*", "u_blend*mean_s10*"]
reason = """u_regs prog_mean_shift, u_seq act_mean_shift and u_seq out_mean_shift \
are the programmed, active and output-context copies of MEAN_SHIFT (the \
netlist names the output-context register after its port), and u_blend \
mean_shift is its copy at the detail test. u_blend mean_s9 and mean_s10 carry \
the local mean to that test. These 32 flip-flops are added on leaves of the \
clock gates of their register groups, so they are new sinks of the clock tree \
and new cells of the placement."""

[[goal]]                        # added, removed, resized and moved instances
figure = "eco_disturbance"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 300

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

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "address bits [1:0] select no register: an access reaches the word that holds its address"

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
# Feed points at the M8/M9 strap crossings under each 16 um bump pad, one
# bump per rail every 50 um, written by scripts/power_sources.tcl from the
# floorplan database.
sources.VDD = [["M9", 101.080, 107.080], ["M9", 101.080, 11.080], ["M9", 101.080, 113.080], ["M9", 101.080, 119.080], ["M9", 101.080, 161.080], ["M9", 101.080, 167.080], ["M9", 101.080, 17.080], ["M9", 101.080, 209.080], ["M9", 101.080, 215.080], ["M9", 101.080, 221.080], ["M9", 101.080, 59.080], ["M9", 101.080, 65.080], ["M9", 101.080, 71.080], ["M9", 107.080, 107.080], ["M9", 107.080, 11.080], ["M9", 107.080, 113.080], ["M9", 107.080, 119.080], ["M9", 107.080, 161.080], ["M9", 107.080, 167.080], ["M9", 107.080, 17.080], ["M9", 107.080, 209.080], ["M9", 107.080, 215.080], ["M9", 107.080, 221.080], ["M9", 107.080, 59.080], ["M9", 107.080, 65.080], ["M9", 107.080, 71.080], ["M9", 11.080, 107.080], ["M9", 11.080, 11.080], ["M9", 11.080, 113.080], ["M9", 11.080, 119.080], ["M9", 11.080, 161.080], ["M9", 11.080, 167.080], ["M9", 11.080, 17.080], ["M9", 11.080, 209.080], ["M9", 11.080, 215.080], ["M9", 11.080, 221.080], ["M9", 11.080, 59.080], ["M9", 11.080, 65.080], ["M9", 11.080, 71.080], ["M9", 149.080, 107.080], ["M9", 149.080, 11.080], ["M9", 149.080, 113.080], ["M9", 149.080, 119.080], ["M9", 149.080, 161.080], ["M9", 149.080, 167.080], ["M9", 149.080, 17.080], ["M9", 149.080, 209.080], ["M9", 149.080, 215.080], ["M9", 149.080, 221.080], ["M9", 149.080, 59.080], ["M9", 149.080, 65.080], ["M9", 149.080, 71.080], ["M9", 155.080, 107.080], ["M9", 155.080, 11.080], ["M9", 155.080, 113.080], ["M9", 155.080, 119.080], ["M9", 155.080, 161.080], ["M9", 155.080, 167.080], ["M9", 155.080, 17.080], ["M9", 155.080, 209.080], ["M9", 155.080, 215.080], ["M9", 155.080, 221.080], ["M9", 155.080, 59.080], ["M9", 155.080, 65.080], ["M9", 155.080, 71.080], ["M9", 161.080, 107.080], ["M9", 161.080, 11.080], ["M9", 161.080, 113.080], ["M9", 161.080, 119.080], ["M9", 161.080, 161.080], ["M9", 161.080, 167.080], ["M9", 161.080, 17.080], ["M9", 161.080, 209.080], ["M9", 161.080, 215.080], ["M9", 161.080, 221.080], ["M9", 161.080, 59.080], ["M9", 161.080, 65.080], ["M9", 161.080, 71.080], ["M9", 47.080, 107.080], ["M9", 47.080, 11.080], ["M9", 47.080, 113.080], ["M9", 47.080, 119.080], ["M9", 47.080, 161.080], ["M9", 47.080, 167.080], ["M9", 47.080, 17.080], ["M9", 47.080, 209.080], ["M9", 47.080, 215.080], ["M9", 47.080, 221.080], ["M9", 47.080, 59.080], ["M9", 47.080, 65.080], ["M9", 47.080, 71.080], ["M9", 5.080, 107.080], ["M9", 5.080, 11.080], ["M9", 5.080, 113.080], ["M9", 5.080, 119.080], ["M9", 5.080, 161.080], ["M9", 5.080, 167.080], ["M9", 5.080, 17.080], ["M9", 5.080, 209.080], ["M9", 5.080, 215.080], ["M9", 5.080, 221.080], ["M9", 5.080, 59.080], ["M9", 5.080, 65.080], ["M9", 5.080, 71.080], ["M9", 53.080, 107.080], ["M9", 53.080, 11.080], ["M9", 53.080, 113.080], ["M9", 53.080, 119.080], ["M9", 53.080, 161.080], ["M9", 53.080, 167.080], ["M9", 53.080, 17.080], ["M9", 53.080, 209.080], ["M9", 53.080, 215.080], ["M9", 53.080, 221.080], ["M9", 53.080, 59.080], ["M9", 53.080, 65.080], ["M9", 53.080, 71.080], ["M9", 59.080, 107.080], ["M9", 59.080, 11.080], ["M9", 59.080, 113.080], ["M9", 59.080, 119.080], ["M9", 59.080, 161.080], ["M9", 59.080, 167.080], ["M9", 59.080, 17.080], ["M9", 59.080, 209.080], ["M9", 59.080, 215.080], ["M9", 59.080, 221.080], ["M9", 59.080, 59.080], ["M9", 59.080, 65.080], ["M9", 59.080, 71.080]]
sources.VSS = [["M9", 122.080, 110.080], ["M9", 122.080, 116.080], ["M9", 122.080, 14.080], ["M9", 122.080, 158.080], ["M9", 122.080, 164.080], ["M9", 122.080, 170.080], ["M9", 122.080, 20.080], ["M9", 122.080, 206.080], ["M9", 122.080, 212.080], ["M9", 122.080, 218.080], ["M9", 122.080, 56.080], ["M9", 122.080, 62.080], ["M9", 122.080, 68.080], ["M9", 122.080, 8.080], ["M9", 128.080, 110.080], ["M9", 128.080, 116.080], ["M9", 128.080, 14.080], ["M9", 128.080, 158.080], ["M9", 128.080, 164.080], ["M9", 128.080, 170.080], ["M9", 128.080, 20.080], ["M9", 128.080, 206.080], ["M9", 128.080, 212.080], ["M9", 128.080, 218.080], ["M9", 128.080, 56.080], ["M9", 128.080, 62.080], ["M9", 128.080, 68.080], ["M9", 128.080, 8.080], ["M9", 134.080, 110.080], ["M9", 134.080, 116.080], ["M9", 134.080, 14.080], ["M9", 134.080, 158.080], ["M9", 134.080, 164.080], ["M9", 134.080, 170.080], ["M9", 134.080, 20.080], ["M9", 134.080, 206.080], ["M9", 134.080, 212.080], ["M9", 134.080, 218.080], ["M9", 134.080, 56.080], ["M9", 134.080, 62.080], ["M9", 134.080, 68.080], ["M9", 134.080, 8.080], ["M9", 176.080, 110.080], ["M9", 176.080, 116.080], ["M9", 176.080, 14.080], ["M9", 176.080, 158.080], ["M9", 176.080, 164.080], ["M9", 176.080, 170.080], ["M9", 176.080, 20.080], ["M9", 176.080, 206.080], ["M9", 176.080, 212.080], ["M9", 176.080, 218.080], ["M9", 176.080, 56.080], ["M9", 176.080, 62.080], ["M9", 176.080, 68.080], ["M9", 176.080, 8.080], ["M9", 26.080, 110.080], ["M9", 26.080, 116.080], ["M9", 26.080, 14.080], ["M9", 26.080, 158.080], ["M9", 26.080, 164.080], ["M9", 26.080, 170.080], ["M9", 26.080, 20.080], ["M9", 26.080, 206.080], ["M9", 26.080, 212.080], ["M9", 26.080, 218.080], ["M9", 26.080, 56.080], ["M9", 26.080, 62.080], ["M9", 26.080, 68.080], ["M9", 26.080, 8.080], ["M9", 32.080, 110.080], ["M9", 32.080, 116.080], ["M9", 32.080, 14.080], ["M9", 32.080, 158.080], ["M9", 32.080, 164.080], ["M9", 32.080, 170.080], ["M9", 32.080, 20.080], ["M9", 32.080, 206.080], ["M9", 32.080, 212.080], ["M9", 32.080, 218.080], ["M9", 32.080, 56.080], ["M9", 32.080, 62.080], ["M9", 32.080, 68.080], ["M9", 32.080, 8.080], ["M9", 74.080, 110.080], ["M9", 74.080, 116.080], ["M9", 74.080, 14.080], ["M9", 74.080, 158.080], ["M9", 74.080, 164.080], ["M9", 74.080, 170.080], ["M9", 74.080, 20.080], ["M9", 74.080, 206.080], ["M9", 74.080, 212.080], ["M9", 74.080, 218.080], ["M9", 74.080, 56.080], ["M9", 74.080, 62.080], ["M9", 74.080, 68.080], ["M9", 74.080, 8.080], ["M9", 80.080, 110.080], ["M9", 80.080, 116.080], ["M9", 80.080, 14.080], ["M9", 80.080, 158.080], ["M9", 80.080, 164.080], ["M9", 80.080, 170.080], ["M9", 80.080, 20.080], ["M9", 80.080, 206.080], ["M9", 80.080, 212.080], ["M9", 80.080, 218.080], ["M9", 80.080, 56.080], ["M9", 80.080, 62.080], ["M9", 80.080, 68.080], ["M9", 80.080, 8.080], ["M9", 86.080, 110.080], ["M9", 86.080, 116.080], ["M9", 86.080, 14.080], ["M9", 86.080, 158.080], ["M9", 86.080, 164.080], ["M9", 86.080, 170.080], ["M9", 86.080, 20.080], ["M9", 86.080, 206.080], ["M9", 86.080, 212.080], ["M9", 86.080, 218.080], ["M9", 86.080, 56.080], ["M9", 86.080, 62.080], ["M9", 86.080, 68.080], ["M9", 86.080, 8.080]]
