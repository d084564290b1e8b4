# ============================================================================
# clock_sinks.tcl : leaf buffers for flip-flops far from their clock driver
# ============================================================================

# The tree builder clusters a spare island's flip-flops with the registers
# that it finds nearest on their clock, and can leave them at the far end
# of a branch net. In run 024 three spare flip-flops of s_axil_aclk stood
# 66 to 96 um from their driver, with 68 to 78 ps of clock slew at the
# typical corner against a limit of 60. The flip-flops next in distance,
# at up to 44 um, had 54 ps. Each flip-flop beyond the reach below gets a
# leaf buffer of the tree's own type, placed at the centre of the far
# flip-flops of its net.
#
# A gated leaf whose flip-flops all take the clock before the arrival
# window's low end (270 ps at SS) plus a margin gets a buffer ahead of them
# too, in the flavour that brings its earliest flip-flop nearest that
# target. In run 024 the ten flip-flops behind one split gate of
# u_base_filter took the clock at 259.4 ps, 25 ps before any other.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_swap.odb 5_1_grt.sdc
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set reach       60.0
set buffer_cell BUFx4f_ASAP7_75t_SL
set window_low  270.0
set target      [expr {$window_low + 5.0}]
set flavours    {BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R}

# The repair stage's extraction, which the swap left unchanged
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_repair.spef
}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PRS_ROOT)/flow/repair.sdc
set_propagated_clock [all_clocks]

proc sink_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock arrival at SS of every register clock pin, by pin name
proc slow_arrivals {} {
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        dict set arrivals [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
      }
    }
  }
  return $arrivals
}

proc earliest {iterms arrivals} {
  set times {}
  foreach iterm $iterms {
    set name [sta::get_full_name [sink_pin $iterm]]
    if {[dict exists $arrivals $name]} {
      lappend times [dict get $arrivals $name]
    }
  }
  if {![llength $times]} {
    error "clock_sinks: no arrival at SS at [llength $iterms] flip-flops"
  }
  return [tcl::mathfunc::min {*}$times]
}

proc flip_flop_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [[[$iterm getInst] getMaster] findMTerm QN] ne "NULL"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Far flip-flops
# ----------------------------------------------------------------------------

set far [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [$master findMTerm QN] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $units}]
    if {$distance > $reach} {
      dict lappend far [$net getName] $iterm
      puts [format "clock_sinks: %s on %s, %.1f um from %s" [[$iterm getInst] getName] [$net getName] \
              $distance [[$driver getInst] getName]]
    }
  }
}

# ----------------------------------------------------------------------------
# Early gated leaves
# ----------------------------------------------------------------------------

set arrivals [slow_arrivals]
set early [dict create]
foreach net [$block getNets] {
  if {[dict exists $far [$net getName]]} {
    continue
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      set gated 1
    }
  }
  set sinks [flip_flop_sinks $net]
  if {!$gated || ![llength $sinks]} {
    continue
  }
  set first [earliest $sinks $arrivals]
  if {$first < $target} {
    dict set early [$net getName] $sinks
    puts [format "clock_sinks: %d flip-flops on %s from %.1f ps at SS" [llength $sinks] [$net getName] $first]
  }
}

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------

global_route -start_incremental

set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}

set count 0
dict for {name iterms} $far {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / $units}]
    set sum_y [expr {$sum_y + $y / $units}]
    lappend pins [get_pins [[$iterm getInst] getName]/CLK]
  }
  set location [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
  # insert_buffer appends a number to the names that it is given.
  insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
    -buffer_name clock_sink_$count -net_name clock_sink_$count
  set buffer ""
  foreach inst [$block getInsts] {
    if {[string match clock_sink_${count}* [$inst getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    error "clock_sinks: no buffer clock_sink_$count on $name"
  }
  set new_net [[$buffer findITerm Y] getNet]
  $new_net setSigType CLOCK
  puts "clock_sinks: [$buffer getName] at $location drives [llength $iterms] flip-flops of $name on [$new_net getName]"
  incr count
}

dict for {name iterms} $early {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / $units}]
    set sum_y [expr {$sum_y + $y / $units}]
    lappend pins [sink_pin $iterm]
  }
  set location [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
  insert_buffer -buffer_cell [lindex $flavours 0] -load_pins $pins -location $location \
    -buffer_name clock_sink_$count -net_name clock_sink_$count
  set buffer ""
  foreach inst [$block getInsts] {
    if {[string match clock_sink_${count}* [$inst getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    error "clock_sinks: no buffer clock_sink_$count on $name"
  }
  set new_net [[$buffer findITerm Y] getNet]
  $new_net setSigType CLOCK
  set chosen ""
  foreach flavour $flavours {
    replace_cell [get_cells [$buffer getName]] $flavour
    set first [earliest $iterms [slow_arrivals]]
    puts [format "clock_sinks: %s as %s, earliest flip-flop %.1f ps at SS" [$buffer getName] $flavour $first]
    if {$first >= $target} {
      set chosen $flavour
      break
    }
  }
  if {$chosen eq ""} {
    error "clock_sinks: no flavour of [lindex $flavours 0] brings $name to $target ps"
  }
  puts "clock_sinks: [$buffer getName] ($chosen) at $location drives [llength $iterms] flip-flops of $name on [$new_net getName]"
  incr count
}
puts "clock_sinks: $count leaf buffers added"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The buffers move the arrival at their flip-flops, and the route below
# moves every slack by a few picoseconds, so hold is brought back to the
# repair margin first, with the kit's hold buffers as in the repair stage.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin $::env(PRS_REPAIR_HOLD_MARGIN)

# Only the new cells move in legalization.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $instances_before [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "clock_sinks: [expr {[llength [$block getInsts]] - [dict size $instances_before]}] cells added"

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# A route of the touched nets alone stopped with DRT-1231 at a pin of an
# untouched net (run 024), so every signal wire is routed again inside its
# guides, as in the repair stage.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clock_sinks_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/clock_sinks_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5
orfs_write_db $::env(RESULTS_DIR)/5_2_sinks.odb

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_sinks.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_sinks.spef
}
dict for {name iterms} $far {
  foreach iterm $iterms {
    report_slews [get_pins [[$iterm getInst] getName]/CLK]
  }
}
set final_arrivals [slow_arrivals]
dict for {name iterms} $early {
  puts [format "clock_sinks: flip-flops of %s from %.1f ps at SS" $name [earliest $iterms $final_arrivals]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
