# ============================================================================
# place_post.tcl : clock gates split, spares placed, scan chains stitched
# ============================================================================

# The chains follow the split gates and take in the spare flip-flops, so
# both come first.
source $::env(PRS_ROOT)/flow/clock_gates.tcl
source $::env(PRS_ROOT)/flow/spares.tcl
source $::env(PRS_ROOT)/flow/scan_stitch.tcl
