# ============================================================================
# power_breakdown.tcl : sign-off power by tree level and cell class
# ============================================================================

# Splits the per-instance power of a sign-off power run (its
# power/instances.tsv, at the typical corner with the workload's activity)
# by clock tree level, by cell class and threshold flavour, and the switching
# power of the leaf nets into sink pins and wire. The sums are the sign-off's
# own figures. Only the split is this script's.

proc stop {message} {
  puts "power_breakdown: ERROR $message"
  exit 1
}

foreach name {POWER_DATABASE POWER_RUN FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set run $::env(POWER_RUN)
set table $run/power/instances.tsv
set spef  $run/parasitics/TT.spef
foreach file [list $::env(POWER_DATABASE) $table $spef] {
  if {![file readable $file]} {
    stop "can't read $file"
  }
}

# ----------------------------------------------------------------------------
# Database, libraries and wires
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(POWER_DATABASE)
set block [ord::get_db_block]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

source [file dirname [info script]]/clock_classes.tcl

# ----------------------------------------------------------------------------
# Per-instance power
# ----------------------------------------------------------------------------

set channel [open $table]
set header [split [gets $channel] \t]
if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
  stop "unexpected header in $table: $header"
}
set power [dict create]
set lines 0
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    stop "unparsed line in $table: $line"
  }
  dict set power [lindex $fields 0] [lrange $fields 2 5]
  incr lines
}
close $channel

proc add {name values} {
  global sums counts
  if {![info exists sums($name)]} {
    set sums($name) {0 0 0 0}
    set counts($name) 0
  }
  set sums($name) [lmap a $sums($name) b $values {expr {$a + $b}}]
  incr counts($name)
}

# Cell class from the master, flavour from its suffix
proc cell_class {master class} {
  if {$class in {root htree branch leaf split_gate sram_gate sram}} {
    return clock_$class
  }
  if {$class eq "flop"} {
    return flip_flop
  }
  switch -glob $master {
    HB*   { return hold_buffer }
    BUF*  { return data_buffer }
    INV*  { return inverter }
    TAP*  { return tap }
    default { return combinational }
  }
}

set matched 0
set leaf_nets {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    continue
  }
  incr matched
  set master [[$inst getMaster] getName]
  set class [classify $inst]
  set values [dict get $power $name]
  add level,$class $values
  regexp {_(L|R|SL)$} $master -> flavour
  if {[[$inst getMaster] isBlock]} {
    set flavour macro
  }
  add cell,[cell_class $master $class],$flavour $values
  if {$class in {leaf split_gate sram_gate}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend leaf_nets [list $class [$iterm getNet] [lindex $values 1]]
      }
    }
  }
}
if {$matched != $lines} {
  stop "$matched of $lines instances of $table found in the database"
}

# ----------------------------------------------------------------------------
# Leaf nets: sink pins against wire
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
foreach entry $leaf_nets {
  lassign $entry class net switching
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    stop "no net [$net getName] in the timing graph"
  }
  set pins [$sta_net pin_capacitance $scene max]
  set wire [$sta_net wire_capacitance $scene max]
  if {$pins + $wire <= 0} {
    continue
  }
  set share [expr {$pins / ($pins + $wire)}]
  add net,$class,pins [list 0 [expr {$switching * $share}] 0 0]
  add net,$class,wire [list 0 [expr {$switching * (1 - $share)}] 0 0]
}

# ----------------------------------------------------------------------------
# Flip-flops: clock pin against data
# ----------------------------------------------------------------------------

# With the workload's activity on every pin but the data pins and outputs of
# the flip-flops held still, a flip-flop's internal power is what its clock
# pin costs. The sign-off's own activity file is read for this.
set activity $run/activity/activity.tcl
if {![file readable $activity]} {
  stop "can't read $activity"
}
namespace eval ::so {}
source $activity
set flops {}
foreach inst [$block getInsts] {
  if {[classify $inst] eq "flop"} {
    lappend flops [sta::find_instance [$inst getName]]
  }
}
foreach flop $flops {
  foreach pin [get_pins -of_objects $flop] {
    if {[get_property $pin direction] eq "output" || [lindex [split [get_full_name $pin] /] end] ni {CLK}} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}
set clock_only {0 0 0 0}
foreach flop $flops {
  set clock_only [lmap a $clock_only b [sta::instance_power $flop $scene] {expr {$a + $b}}]
}
set sums(flop,clock_pin) $clock_only
set counts(flop,clock_pin) [llength $flops]
set sums(flop,data) [lmap a $sums(level,flop) b $clock_only {expr {$a - $b}}]
set counts(flop,data) [llength $flops]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "power_breakdown: [file tail $table], $lines instances"
puts [format "%-36s %7s %9s %9s %9s %9s" group count internal switching leakage total]
set total {0 0 0 0}
foreach key [lsort [array names sums]] {
  lassign $sums($key) internal switching leakage all
  puts [format "%-36s %7d %9.3f %9.3f %9.3f %9.3f" $key $counts($key) \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$all * 1e3}]]
  if {[string match level,* $key]} {
    set total [lmap a $total b $sums($key) {expr {$a + $b}}]
  }
}
lassign $total internal switching leakage all
puts [format "%-36s %7s %9.3f %9.3f %9.3f %9.3f" "total of the levels" "" \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$all * 1e3}]]
