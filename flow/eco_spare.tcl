# ============================================================================
# eco_spare.tcl : metal-only change on the routed base database
# ============================================================================

# The edits in ECO_EDITS take spare cells only. Only the nets whose pins
# changed lose their wires and get new global routes; every cell, filler
# and other wire stays as the base revision has it. Hold is repaired with
# spare delay cells ahead of the route. The script ends with the global
# route (eco_global.odb), the nets to route in detail (eco_route_now.txt)
# and every net rewired so far (eco_route_nets.txt); flow/eco_route.py
# routes the first in detail with every
# other net held, and flow/eco_spare_check.tcl times the result.
#
# With ECO_HOLD_PINS set, the script makes a hold round on the routed
# change (eco_routed.odb) instead: each pin of that file gets a spare delay
# cell ahead of it.

source $::env(SCRIPTS_DIR)/load.tcl
set hold_round [expr {[info exists ::env(ECO_HOLD_PINS)] && $::env(ECO_HOLD_PINS) ne ""}]
if {$hold_round} {
  load_design eco_routed.odb eco_base.sdc
} else {
  load_design eco_base.odb eco_base.sdc
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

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

# Every cell keeps its master, place and orientation, and none is added
# or removed.
proc check_cells {label} {
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]
        || [dict get $::cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      puts "eco: $label: cell $name is new or changed"
      incr changed
    }
  }
  if {[llength [$::block getInsts]] != [dict size $::cells_before]} {
    puts "eco: $label: [llength [$::block getInsts]] cells, the base has [dict size $::cells_before]"
    incr changed
  }
  if {$changed > 0} {
    error "eco: $label: the change is not metal-only"
  }
  puts "eco: $label: every cell as in the base"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The nets that the change has rewired so far, routed again in detail
set rerouted [dict create]
if {$hold_round} {
  set handle [open $::env(RESULTS_DIR)/eco_route_nets.txt]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set rerouted $name 1
  }
  close $handle
  # The pool alone: the edits are in the database already.
  set ::eco_pool_only 1
  source $::env(ECO_EDITS)
} else {
  global_route -start_incremental
  source $::env(ECO_EDITS)
  check_cells "edited"
}

# Timing from here on, first on global-route estimates
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PRS_ROOT)/flow/repair.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Hold is mended on the base extraction ahead of the detailed route, and
# in rounds after it only for what remains.
set route_now [dict create]
proc route_global {round} {
  set touched [touched_nets]
  foreach net $touched {
    dict set ::rerouted [$net getName] 1
    dict set ::route_now [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::pins_before [$net getName] [net_pins $net]
  }
  puts "eco: round $round, [llength $touched] nets with changed pins get new global routes"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt
}

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -digits 1
}

# ----------------------------------------------------------------------------
# Hold from spare delay cells
# ----------------------------------------------------------------------------

# Each endpoint of a rewired net under the margin (ps, the Liberty's time
# unit) gets the nearest free spare delay cell ahead of its pin, if its
# setup slack can carry one. Base endpoints are left as the base revision
# signed them off.
set hold_cells {}
proc hold_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"
        && [dict exists $::rerouted [[$iterm getNet] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc add_hold_cells {pins setup_floor} {
  set added 0
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup < $setup_floor} {
      puts [format "eco: %s hold %.1f ps left: setup slack %.1f ps under %.1f ps" $pin_name $hold $setup $setup_floor]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "eco: hold endpoint $pin_name is not a cell pin"
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[catch {take_spare HB4xp67_ASAP7_75t_SL $x $y} delay]} {
      set delay [take_spare HB1xp67_ASAP7_75t_SL $x $y]
    }
    set net [$iterm getNet]
    set out [new_net]
    $iterm disconnect
    connect $delay A $net
    connect $delay Y $out
    $iterm connect $out
    lappend ::hold_cells $delay
    puts [format "eco: %s ahead of %s (hold %.1f ps, setup %.1f ps)" [$delay getName] $pin_name $hold $setup]
    incr added
  }
  return $added
}

# Each held net keeps its wires through the detailed route (eco_route.py),
# so the islands' untouched tie nets and the clock port nets, which stopped
# the router in run 022 when every net was routed again, stay as they are.

proc write_result {} {
  orfs_write_db $::env(RESULTS_DIR)/eco_global.odb
  set handle [open $::env(RESULTS_DIR)/eco_route_nets.txt w]
  foreach name [lsort [dict keys $::rerouted]] {
    puts $handle $name
  }
  close $handle
  set handle [open $::env(RESULTS_DIR)/eco_route_now.txt w]
  foreach name [lsort [dict keys $::route_now]] {
    puts $handle $name
  }
  close $handle
  set kinds [dict create]
  foreach inst $::used_spares {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} kind
    dict incr kinds $kind
  }
  puts "eco: [llength $::used_spares] spares taken in this session, [llength $::hold_cells] of them for hold"
  foreach kind [lsort [dict keys $kinds]] {
    puts [format "eco:   spare %-12s %4d" $kind [dict get $kinds $kind]]
  }
  puts "eco: [dict size $::route_now] nets to route in detail, [dict size $::rerouted] rewired so far"
}

if {$hold_round} {
  # The routed change with its extraction gives the pins under the margin
  # again; their number must be that of eco_spare_check.tcl's list.
  set round $::env(ECO_ROUND)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed.spef
  }
  set pins [hold_endpoints $::env(PRS_ECO_HOLD_MARGIN)]
  set handle [open $::env(ECO_HOLD_PINS)]
  set listed [llength [split [string trim [read $handle]] "\n"]]
  close $handle
  if {[llength $pins] != $listed} {
    error "eco: hold round $round finds [llength $pins] pins under the margin, the check listed $listed"
  }
  global_route -start_incremental
  if {[add_hold_cells $pins 0.0] == 0} {
    error "eco: hold endpoints under the margin remain, and none can take a delay cell"
  }
  check_cells "hold round $round"
  route_global after_route_$round
  write_result
  exit 0
}

# Before the detailed route, timing takes the base revision's extraction,
# and the nets that the change made or rewired count only their pins' load.
# Global-route estimates put the clk tree's insertion at 236 ps, where its
# extraction gives 341 ps, so they mislead hold; the base extraction with
# no wire on the new nets errs to the short side, which is the safe one for
# hold. A spare delay cell takes some 60 ps at SS, so an endpoint takes one
# only with 80 ps of setup slack.
route_global 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_base.spef
}
report_state "global route, base extraction"
set pins [hold_endpoints $::env(PRS_ECO_PREROUTE_HOLD_MARGIN)]
if {[llength $pins] > 0} {
  global_route -start_incremental
  set added [add_hold_cells $pins 80.0]
  check_cells "hold before routing"
  route_global 2
  report_state "global route with $added hold cells, base extraction"
}
write_result
