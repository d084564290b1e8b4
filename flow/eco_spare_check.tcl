# ============================================================================
# eco_spare_check.tcl : timing of the routed metal-only change
# ============================================================================

# Reads the change as flow/eco_route.py routed it (eco_routed.odb), checks
# that every cell is still as in the base revision, extracts it and times
# it at both corners. Each endpoint on a rewired net (eco_route_nets.txt)
# under PRS_ECO_HOLD_MARGIN ps of hold goes into eco_hold_pins.txt with its
# slacks, for a hold round of flow/eco_spare.tcl; an empty file ends the
# rounds, and the routed change becomes 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_routed.odb eco_base.sdc
set block [ord::get_db_block]

# Every cell of the base, fill included, as it was
set base [odb::dbDatabase_create]
odb::read_db $base $::env(RESULTS_DIR)/eco_base.odb
set base_cells [dict create]
foreach inst [[[$base getChip] getBlock] getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]
      || [dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: routed: cell $name is new or changed"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  puts "eco: routed: [llength [$block getInsts]] cells, the base has [dict size $base_cells]"
  incr changed
}
if {$changed > 0} {
  error "eco: routed: the change is not metal-only"
}
puts "eco: routed: every cell as in the base ([dict size $base_cells])"

set rerouted [dict create]
set handle [open $::env(RESULTS_DIR)/eco_route_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set rerouted $name 1
}
close $handle
if {[dict size $rerouted] == 0} {
  error "eco: no rerouted net listed"
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PRS_ROOT)/flow/repair.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed.spef
}

puts "eco: routed, [dict size $rerouted] nets routed again"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

# Endpoints of rewired nets under the margin. Base endpoints are left as
# the base revision signed them off.
set margin $::env(PRS_ECO_HOLD_MARGIN)
set handle [open $::env(RESULTS_DIR)/eco_hold_pins.txt w]
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"
      && [dict exists $rerouted [[$iterm getNet] getName]]} {
    puts $handle [format "%s %.1f %.1f" [get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]]
    puts [format "eco: %s hold %.1f ps under the margin of %s ps" [get_full_name $pin] [get_property $pin slack_min] $margin]
    incr count
  }
}
close $handle
puts "eco: $count rewired endpoints under $margin ps of hold"
