# ============================================================================
# prs_top.sdc : flow constraints on top of the functional mode
# ============================================================================

source constraints/func.sdc

# Scan enable is left free in the flow so that the shift paths, which the
# functional case analysis hides, still get hold repair.
unset_case_analysis [get_ports scan_en]

# Until the tree is built, setup carries 100 ps more for clock skew.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_uncertainty -setup 127 [all_clocks]
}
