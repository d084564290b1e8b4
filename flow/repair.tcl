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
# Clock window
# ----------------------------------------------------------------------------

# The tree's estimate at CTS came out 17 ps early once routed (run 009), so
# the clk root gets delay buffers at its port until the mean arrival with
# extracted parasitics reaches its target.
global_route -start_incremental

set units [expr {double([$block getDbUnitsPerMicron])}]
set box [[lindex [[$block findNet clk] getBTerms] 0] getBBox]
set location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units - 3.0}]]
set step 0.0
for {set count 0} {$count < 6} {incr count} {
  set mean [mean_clock_arrival clk slow]
  puts [format "repair: mean arrival of clk %.1f ps, target %.1f ps" $mean $::env(PRS_REPAIR_CLOCK_MEAN)]
  if {$::env(PRS_REPAIR_CLOCK_MEAN) - $mean < 0.5 * $step} {
    break
  }
  insert_buffer -buffer_cell $::env(PRS_DELAY_CELL) -net clk -location $location \
    -buffer_name clk_window_$count -net_name clk_window_$count
  set step [expr {[mean_clock_arrival clk slow] - $mean}]
}

# One buffer moves the mean by some 17 ps, so the last one takes the flavour
# and size that bring the mean nearest its target.
if {$count > 0} {
  set last [get_cells clk_window_[expr {$count - 1}]*]
  set best ""
  set best_error 1e9
  foreach master {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
                  HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L} {
    replace_cell $last $master
    set error [expr {abs([mean_clock_arrival clk slow] - $::env(PRS_REPAIR_CLOCK_MEAN))}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  replace_cell $last $best
  puts [format "repair: last clk delay buffer %s, mean arrival %.1f ps" $best [mean_clock_arrival clk slow]]
}
puts "repair: $count delay buffers added to the clk root"

# The port budgets count from the new mean.
read_sdc $::env(PRS_ROOT)/flow/repair.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [[$inst getMaster] getName]
}

set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(PRS_REPAIR_SETUP_MARGIN) -skip_pin_swap

# The kit's hold buffers serve hold repair alone. Freed for repair_design in
# run 011, they became wire buffers of 141 ps and 288 ps slew on the worst
# setup path.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin $::env(PRS_REPAIR_HOLD_MARGIN)

set added 0
set resized 0
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} {
    incr added
  } elseif {[dict get $instances_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
puts "repair: $added cells added, $resized resized"

# Only new and resized cells move in legalization.
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# A delay buffer on the clk root stayed off the site grid with its
# neighbours locked, so a second pass lets every cell move.
if {[catch {check_placement}]} {
  detailed_placement
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# Only the nets that repair touched get new global routes. A detailed route
# of those nets alone stopped with DRT-0206 in run 009, and a new global
# route of every net moved the worst setup path by 34 to 85 ps (runs 009
# and 010), so every signal wire is routed again inside its old guides.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/repair_congestion.rpt

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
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
