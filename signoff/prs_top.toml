# ----------------------------------------------------------------------------
# prs_top.toml : Duisburg-PRS sign-off configuration, base revision
# ----------------------------------------------------------------------------

include  = "signoff/prs_top.limits.toml"
name     = "prs_top-$variant"
design   = "design.json"
patience = 4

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
# Power
# ============================================================================

[power]
mode     = "func"
workload = "test=workload"
