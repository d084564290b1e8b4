# ============================================================================
# clock_power.tcl : clock network power estimate by tree level
# ============================================================================

# Estimates the power of the clock network of a placed or routed database at
# the typical corner, with every data pin held still, so that only the
# clocks toggle. Clock nets are placement estimates unless CLOCK_POWER_SPEF
# is given. The estimate judges changes to the tree before routing. The
# sign-off's power check on the final database stays the measure.

proc stop {message} {
  puts "clock_power: ERROR $message"
  exit 1
}

foreach name {CLOCK_POWER_DATABASE FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CLOCK_POWER_DATABASE)

# ----------------------------------------------------------------------------
# Typical libraries
# ----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_2*.lib*]
if {[llength $libraries] < 12} {
  stop "found [llength $libraries] typical libraries, expected 12 or more"
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
foreach library $libraries {
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Database, constraints and parasitics
# ----------------------------------------------------------------------------

if {![file readable $database]} {
  stop "can't read $database"
}
read_db $database
set block [ord::get_db_block]
source $platform/setRC.tcl
source $::env(PRS_ROOT)/flow/cts_pre.tcl

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PRS_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_POWER_SPEF)]} {
  read_spef $::env(CLOCK_POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# Trial changes to the tree, made in memory only
if {[info exists ::env(CLOCK_POWER_EDIT)] && $::env(CLOCK_POWER_EDIT) ne ""} {
  source $::env(CLOCK_POWER_EDIT)
}

# Data pins still, clocks at their own rate
set_power_activity -global -activity 0.0 -duty 0.0
set_power_activity -input -activity 0.0 -duty 0.0

source [file dirname [info script]]/clock_classes.tcl

# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

set corner [sta::cmd_scene]
set classes {root htree branch leaf split_gate sram_gate flop sram other}
foreach class $classes {
  set sum($class) {0 0 0 0}
  set count($class) 0
}
array set masters {}
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set class [classify $inst]
  set power [sta::instance_power $sta_inst $corner]
  if {[llength $power] != 4} {
    stop "no power for [$inst getName]"
  }
  set sum($class) [lmap a $sum($class) b $power {expr {$a + $b}}]
  incr count($class)
  if {$class in {root htree branch leaf split_gate sram_gate}} {
    incr masters($class,[$master getName])
  }
}

puts "clock_power: database $database"
puts [format "%-12s %7s %10s %10s %10s %10s" class count internal switching leakage total]
set total {0 0 0 0}
foreach class $classes {
  lassign $sum($class) internal switching leakage all
  puts [format "%-12s %7d %10.3f %10.3f %10.3f %10.3f" $class $count($class) \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$all * 1e3}]]
  set total [lmap a $total b $sum($class) {expr {$a + $b}}]
}
lassign $total internal switching leakage all
puts [format "%-12s %7s %10.3f %10.3f %10.3f %10.3f" total "" \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$all * 1e3}]]
puts "clock_power: masters by class"
foreach key [lsort [array names masters]] {
  puts [format "  %-40s %6d" $key $masters($key)]
}
