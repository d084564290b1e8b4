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

# The free scan enable is static in functional operation and shifts at
# 10 ns, so its setup paths to 25,000 scan and gate pins are dropped here to
# keep repair from building a fast tree for them. Hold on them is kept, and
# the sign-off constraints time both modes in full.
set_false_path -setup -from [get_ports scan_en]
