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

set locations [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(PRS_REPAIR_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(PRS_REPAIR_HOLD_MARGIN)

# Cells keep their places where they can, and the new ones are legalized.
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reroute of the changed nets
# ----------------------------------------------------------------------------

# A net loses its wires when its set of pins changed or one of its cells
# moved or changed size. Hold buffers keep the pin count of the net they
# split, so the pins themselves are compared.
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $locations $name] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "repair: $added cells added, $resized resized, $moved moved, $rerouted nets rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/repair_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/repair_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_repair.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_repair.spef
}
report_state "after"

orfs_write_db $::env(RESULTS_DIR)/5_2_repair.odb
