# ============================================================================
# repair.tcl : timing and electrical repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_detail.odb 5_1_grt.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_detail.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The port budgets count from the mean arrival of the routed tree.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PRS_ROOT)/flow/repair.sdc
set_propagated_clock [all_clocks]

proc report_state {label} {
  puts "repair: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [[$inst getMaster] getName]
}

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(PRS_REPAIR_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(PRS_REPAIR_HOLD_MARGIN)

# Cells keep their places where they can, and the new ones are legalized.
detailed_placement
check_placement -verbose
global_connect

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} {
    incr added
  } elseif {[dict get $instances_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "repair: $added cells added, $resized resized"

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# An incremental detailed route of the touched nets stopped with DRT-0206
# (broken connectivity on some 12,000 nets) in run 009, so every signal
# net is routed again from a new global route.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/repair_congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/repair_drc.rpt -output_maze $::env(RESULTS_DIR)/repair_maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The database is written before the extraction, which drops the router's
# patches (run 009: 28,252 V1 enclosure and 6,801 corner spacing markers).
orfs_write_db $::env(RESULTS_DIR)/5_2_repair.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_repair.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_repair.spef
}
report_state "after"
