# ============================================================================
# checks.tcl : stop on loose constraints, macros or supplies
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

# ----------------------------------------------------------------------------
# Constraint names
# ----------------------------------------------------------------------------

# A query that matches nothing drops its constraint with only a warning, so
# every query of the constraints is made to count its results.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::failures "COMMAND $args matches nothing"
    }
    return $found
  }]
}

foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Timing checks
# ----------------------------------------------------------------------------

# Unconstrained endpoints, unclocked registers, ports without delays,
# registers with several clocks, loops and generated clocks
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set items [lrange $problem 1 end]
  lappend failures "[lindex $problem 0] [lrange $items 0 4][expr {[llength $items] > 5 ? " ..." : ""}]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 21} {
  lappend failures "found [llength $macros] macros, expected 21"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend failures "[expr {$unconnected - 5}] more supply pins are not on a supply net"
}

# The grid check finds a cell's rails by its position, which is not legal
# before detailed placement. This session never writes the database, so the
# movable cells are removed first and the grid is checked with the macros,
# taps and end caps.
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    odb::dbInst_destroy $inst
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) w]
puts $report "database $::env(CHECK_DATABASE)"
puts $report "constraints $::env(CHECK_SDC)"
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "checks: FAIL $failure"
}
puts $report [expr {[llength $failures] ? "CHECKS FAIL" : "CHECKS PASS"}]
close $report

if {[llength $failures]} {
  exit 1
}
puts "checks: pass on $::env(CHECK_DATABASE) with $::env(CHECK_SDC)"
