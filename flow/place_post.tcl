# ============================================================================
# place_post.tcl : clock gates split, then scan chains stitched
# ============================================================================

# The chains follow the split gates, so the split comes first.
source $::env(PRS_ROOT)/flow/clock_gates.tcl
source $::env(PRS_ROOT)/flow/scan_stitch.tcl
