# ============================================================================
# cts.tcl : constraints on the built tree, then timing repair
# ============================================================================

# Port budgets count from the mean arrival of the built tree, and the extra
# setup margin for skew ends here, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PRS_ROOT)/flow/prs_top.sdc
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
