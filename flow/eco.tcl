# ============================================================================
# eco.tcl : functional change applied to the routed database
# ============================================================================

# The edits are in ECO_EDITS. Unchanged cells stay in place around them.
# Repair times the base nets with their extracted parasitics and the nets
# whose pins changed with estimates from their placement. After routing,
# the change is timed on its own extraction; if it still misses, a second
# round repairs it on those parasitics and routes again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_base.spef

# Repair also stops with EST-0104 unless the incremental global route is
# started ahead of the estimate. The placement estimate is made once, so
# that single nets can be estimated later, and the extraction then
# replaces it on every net.
proc start_change {spef} {
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
start_change $::env(RESULTS_DIR)/eco_base.spef

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PRS_ROOT)/flow/repair.sdc
set_propagated_clock [all_clocks]

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
}

# Misses that a further round of repair must take: setup or hold
# endpoints, and slew, capacitance or fanout limits.
proc misses {} {
  set count [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]
                   + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                   + [sta::max_fanout_violation_count]}]
  puts "eco: $count misses"
  return $count
}
report_state "base"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

source $::env(ECO_EDITS)

# New cells are legalised before repair. The base nets keep their extracted
# parasitics, and new nets are timed without wires until they are routed.
proc place_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new

# Nets whose pins changed, new nets among them
proc touched_nets {} {
  set touched {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      lappend touched $net
    }
  }
  return $touched
}

# Their extracted parasitics miss the new pins, so each one is estimated
# from its placement. Repair estimates the nets that it changes itself.
# The edits leave the estimator's state behind the database, and repair
# stops with EST-0104 until the whole design is estimated and read again.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_base.spef
}
set estimated 0
foreach net [touched_nets] {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "eco: net [$net getName] not found for timing"
  }
  est::estimate_parasitic_net $sta_net
  incr estimated
}
puts "eco: $estimated nets with changed pins timed with placement estimates"
report_state "edited"

# ----------------------------------------------------------------------------
# Repair of the change
# ----------------------------------------------------------------------------

# The setup margin stays below the base revision's own worst slack, so
# repair only reaches paths that the change made worse.
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
proc repair_change {margin} {
  set_dont_use $::hold_cells
  repair_design
  # Removing a buffer of the base layout would count as a moved start
  # cell, and a clone adds cells where sizing serves.
  repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::env(PRS_ECO_HOLD_MARGIN)
}
repair_change $::env(PRS_ECO_SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc place_changed {} {
  set unchanged {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged $inst
    }
  }
  foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
place_changed

# ----------------------------------------------------------------------------
# Disturbance
# ----------------------------------------------------------------------------

proc report_disturbance {label} {
  set fill [dict create]
  foreach name $::env(FILL_CELLS) {
    dict set fill $name 1
  }
  set added 0
  set removed 0
  set resized 0
  set moved 0
  set kinds [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $fill $master]} {
      continue
    }
    if {![dict exists $::before $name]} {
      incr added
      regsub {_ASAP7_75t_\w+$} $master {} kind
      dict incr kinds $kind
      continue
    }
    lassign [dict get $::before $name] old_master old_location
    if {$old_master ne $master} {
      incr resized
    } elseif {$old_location ne [$inst getLocation]} {
      incr moved
    }
  }
  dict for {name value} $::before {
    if {[$::block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "eco: $label: cells added $added, removed $removed, resized $resized, moved $moved,\
    total [expr {$added + $removed + $resized + $moved}]"
  foreach kind [lsort [dict keys $kinds]] {
    puts [format "eco:   added %-12s %4d" $kind [dict get $kinds $kind]]
  }
}

report_disturbance "placed"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

proc route_change {} {
  set touched [touched_nets]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets with changed pins get new guides"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  # The router does not route the touched nets alone: with every other
  # wire in place it took all nets through track assignment and met 2.2
  # million violations in its first pass. Every signal wire is routed again
  # inside its guides, as in the repair stage, so only the touched nets get
  # new guides.
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

  # Rerouted nets can break the antenna rules again.
  for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas] == 0} {
      break
    }
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Extraction drops the router's min-area patches, so the database is
  # written ahead of it.
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
  }
}
route_change
report_state "routed"

# ----------------------------------------------------------------------------
# Second round on the routed change
# ----------------------------------------------------------------------------

# Nets that repair changes are estimated from their placement, the rest
# keep their extraction. The setup margin covers the detour of the
# repaired nets.
if {[misses] > 0} {
  start_change $::env(RESULTS_DIR)/5_route.spef
  repair_change $::env(PRS_ECO_ROUTED_SETUP_MARGIN)
  place_changed
  route_change
  report_state "routed again"
  misses
}

report_disturbance "routed"
