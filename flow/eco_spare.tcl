# ============================================================================
# eco_spare.tcl : metal-only change on the routed base database
# ============================================================================

# The edits in ECO_EDITS take spare cells only. Only the nets whose pins
# changed lose their wires and are routed again; every cell, filler and
# other wire stays as the base revision has it. Hold is repaired with spare
# delay cells.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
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

global_route -start_incremental
source $::env(ECO_EDITS)
check_cells "edited"

# Timing from here on, first on global-route estimates
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PRS_ROOT)/flow/repair.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# A detailed route takes every net with a guide through its first pass, as
# long as the base's own detailed route, so hold is mended on global-route
# estimates ahead of it, and a round after it only for what remains.
set rerouted [dict create]
proc route_global {round} {
  set touched [touched_nets]
  foreach net $touched {
    dict set ::rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::pins_before [$net getName] [net_pins $net]
  }
  puts "eco: round $round, [llength $touched] nets with changed pins get new global routes"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt
}

# The base was routed before its fill, and the router's pin access reads the
# fill's M1 obstructions (DECAP cells): with the fill in place the change's
# route stopped 20 minutes in with DRT-1231 on a spare full adder's input
# whose net it had not touched. The fill leaves for each detailed route and
# comes back afterwards as it was, by name, master, place and orientation,
# which check_cells then holds.
proc route_detailed {round} {
  set fillers {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
                            [$inst getLocation] [$inst getPlacementStatus]]
    }
  }
  remove_fillers
  puts "eco: detailed route $round, [dict size $::rerouted] nets changed so far, [llength $fillers] fill cells set aside"
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc_$round.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  set db [ord::get_db]
  foreach filler $fillers {
    lassign $filler name master orient location status
    set inst [odb::dbInst_create $::block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  global_connect
  puts "eco: [llength $fillers] fill cells back in place"
}

# Extraction drops the router's min-area patches, so the database is
# written ahead of it.
proc extract {} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
  }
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

# Before the detailed route, timing takes the base revision's extraction,
# and the nets that the change made or rewired count only their pins' load.
# Global-route estimates put the clk tree's insertion at 236 ps, where its
# extraction gives 341 ps, so they mislead hold; the base extraction with
# no wire on the new nets errs to the short side, which is the safe one for
# hold. A spare delay cell takes some 60 ps at SS, so an endpoint takes one
# only with 80 ps of setup slack.
# The islands' tie nets lose their wires too and are routed again inside
# their guides. With them kept, the first detailed route stopped twice with
# DRT-1231 at the input of a spare full adder on an untouched tie net, with
# the fill in place and with it set aside (run 022). Their pins are the
# spares' own, so nothing outside the islands moves for them.
set tie_nets 0
foreach net [$block getNets] {
  if {[regexp {^spare_.*_TIELOx1_[0-9]+_low$} [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set rerouted [$net getName] 1
    incr tie_nets
  }
}
puts "eco: $tie_nets spare tie nets lose their wires"
if {$tie_nets == 0} {
  error "eco: no spare tie net found"
}

# So do the nets of the clock ports, from each port to its first delay
# buffer: with its wires kept, the route ended its third pass and then
# stopped on DRT-0206 (s_axil_aclk: one pin not reached) in run 022.
foreach port {clk s_axil_aclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no net on port $port"
  }
  set net [$bterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set rerouted [$net getName] 1
  puts "eco: [$net getName] loses its wires ([llength [$net getITerms]] cell pins)"
}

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
# A trial of the change on estimates stops here (make eco-global).
if {[info exists ::env(ECO_GLOBAL_ONLY)] && $::env(ECO_GLOBAL_ONLY) eq "1"} {
  orfs_write_db $::env(RESULTS_DIR)/eco_global.odb
  puts "eco: stopped after global route"
  exit 0
}

route_detailed 1
extract
report_state "routed"

# After it, rounds for what remains under the final margin
for {set round 2} {$round <= 4} {incr round} {
  set pins [hold_endpoints $::env(PRS_ECO_HOLD_MARGIN)]
  if {[llength $pins] == 0} {
    break
  }
  global_route -start_incremental
  if {[add_hold_cells $pins 0.0] == 0} {
    error "eco: hold endpoints under the margin remain, and none can take a delay cell"
  }
  check_cells "hold round $round"
  route_global [expr {$round + 1}]
  route_detailed $round
  extract
  report_state "hold round $round"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

check_cells "routed"
set kinds [dict create]
foreach inst $used_spares {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} kind
  dict incr kinds $kind
}
puts "eco: [llength $used_spares] spares used, [llength $hold_cells] of them for hold, [dict size $rerouted] nets routed again"
foreach kind [lsort [dict keys $kinds]] {
  puts [format "eco:   spare %-12s %4d" $kind [dict get $kinds $kind]]
}
