# ============================================================================
# swap.tcl : flavour swaps for the last slew misses on the repaired database
# ============================================================================

# repair_timing -hold can leave a hold buffer behind repair_design, with a
# slew over the limit on its output (run 021: HB4xp67 in RVT into an SRAM
# data pin, 265 ps against 200). The same cell in a faster threshold flavour
# has the same outline and pins, so the swap needs no placement and no
# routing, only a new GDS. Each driver over its slew limit takes the
# slowest flavour that brings it under the limit less a margin, and keeps
# it only if its hold and setup slack stay within bounds. A miss that no
# flavour mends stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_repair.odb 5_1_grt.sdc
set block [ord::get_db_block]

# The repair stage's extraction. A swap changes no wire.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_repair.spef
}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PRS_ROOT)/flow/repair.sdc
set_propagated_clock [all_clocks]

# Slew is kept this fraction under its limit after a swap, and a swapped
# cell's hold and setup slack at or above these (ps).
set slew_margin 0.05
set hold_floor  $::env(PRS_REPAIR_HOLD_MARGIN)
set setup_floor 0.0

# The flavours from slowest to fastest, as the cell names end
set flavours {R L SL}

proc report_state {label} {
  puts "swap: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# The max slew violators as {pin limit slew} from report_check_types. Every
# line of the table must parse, or the stage stops.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set result {}
  set in_table 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew"} {
      continue
    }
    if {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      set in_table 1
      continue
    }
    if {[regexp {^-+$} $line]} {
      continue
    }
    if {$in_table && [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend result [list $pin $limit $slew]
      continue
    }
    error "swap: unparsed line of the slew report: '$line'"
  }
  return $result
}

report_state "before"

set swapped 0
set violators [slew_violators]
puts "swap: [llength $violators] slew misses"
foreach violator $violators {
  lassign $violator pin_name limit slew
  set pin [get_pins $pin_name]
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    error "swap: $pin_name is on $master, which has no flavours"
  }
  set target [expr {$limit * (1.0 - $slew_margin)}]
  set done 0
  foreach next [lrange $flavours [expr {[lsearch -exact $flavours $flavour] + 1}] end] {
    replace_cell $cell ${stem}$next
    set new_slew [expr {[get_property $pin slew_max] * 1.0}]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    puts [format "swap: %s %s -> %s: slew %.1f ps (limit %.1f), hold %.1f ps, setup %.1f ps" \
      $pin_name $master ${stem}$next $new_slew $limit $hold $setup]
    if {$new_slew <= $target && $hold >= $hold_floor && $setup >= $setup_floor} {
      set done 1
      break
    }
  }
  if {!$done} {
    error "swap: no flavour of $master brings $pin_name under [format %.1f $target] ps within the slack bounds"
  }
  incr swapped
}
puts "swap: $swapped cells swapped"

report_state "after"
if {[llength [slew_violators]] > 0} {
  error "swap: slew misses remain"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_swap.odb
