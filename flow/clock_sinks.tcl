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
# flip-flops of its net, and only the two nets at that buffer are routed
# again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_swap.odb 5_1_grt.sdc
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set reach 60.0
set buffer_cell BUFx4f_ASAP7_75t_SL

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
# Leaf buffers
# ----------------------------------------------------------------------------

global_route -start_incremental

set count 0
set touched {}
dict for {name iterms} $far {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / $units}]
    set sum_y [expr {$sum_y + $y / $units}]
    lappend pins [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/CLK]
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
  lappend touched $name [$new_net getName]
  puts "clock_sinks: [$buffer getName] at $location drives [llength $iterms] flip-flops of $name on [$new_net getName]"
  incr count
}
puts "clock_sinks: $count leaf buffers added"

# Only the new buffers move in legalization.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_sink_* [$inst getName]]} {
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

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clock_sinks_congestion.rpt
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/clock_sinks_drc.rpt -droute_end_iter 64 -verbose 1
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
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PRS_ROOT)/flow/repair.sdc
set_propagated_clock [all_clocks]

dict for {name iterms} $far {
  foreach iterm $iterms {
    report_slews [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/CLK]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
