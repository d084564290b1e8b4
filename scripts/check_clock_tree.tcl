# ============================================================================
# check_clock_tree.tcl : clock insertion delay and skew at every sink
# ============================================================================

set started [clock seconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "check_clock_tree: FAIL $message"
  exit 1
}

set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform  $flow_home/platforms/asap7
set database  [setting CHECK_DATABASE build/flow/base/results/6_final.odb]
set sdc       [setting CHECK_SDC constraints/func.sdc]
set corner    [setting CHECK_CORNER slow]
set output    [setting CHECK_OUTPUT build/clock_check]

set insertion_limit 350.0
set skew_limit      80.0
set window_early    270.0
set window_late     350.0

source [file dirname [info script]]/sta_load.tcl

set clock_names {clk s_axil_aclk}
foreach name $clock_names {
  if {[llength [get_clocks -quiet $name]] != 1} {
    stop "$sdc defines no clock $name"
  }
}

# Test cases change the design in memory here, after every file is read.
if {[setting CHECK_EDIT ""] ne ""} {
  source $::env(CHECK_EDIT)
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set sinks [all_registers -edge_triggered -clock_pins]
set sink_terms {}
foreach pin $sinks {
  dict set sink_terms [sta::sta_to_db_pin $pin] 1
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_clock_tree: FAIL $message"
}

# Every SRAM clock pin must be a sink.
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x64 fakeram_256x128}} {
    incr macros
    if {![dict exists $sink_terms [$inst findITerm clk]]} {
      fail "[$inst getName]/clk is not a clock sink"
    }
  }
}
if {$macros != 21} {
  fail "found $macros fakeram macros, expected 21"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The SDC derates early and late by 5%. The insertion is taken midway, as
# the port budgets take the mean arrival, and the late figure is printed.
# A sink behind an inverted tree would show its rise half a period late.
foreach name $clock_names {
  dict set arrivals $name {}
  dict set late $name 0.0
  set edge($name) [sta::time_sta_ui [[get_clocks $name] time rise]]
}
set unclocked {}
set doubled   {}
set foreign   {}
foreach pin $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set name [get_full_name $pin]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] > 1} {
    lappend doubled $name
    continue
  }
  set clock [lindex $clocks 0]
  if {$clock ni $clock_names} {
    lappend foreign "$name ($clock)"
    continue
  }
  set early_time [expr {[get_property $pin arrival_min_rise] - $edge($clock)}]
  set late_time  [expr {[get_property $pin arrival_max_rise] - $edge($clock)}]
  dict lappend arrivals $clock [list [expr {($early_time + $late_time) / 2}] $name]
  dict set late $clock [expr {max([dict get $late $clock], $late_time)}]
}

foreach {names text} [list $unclocked "no clock" $doubled "two clocks" $foreign "another clock"] {
  if {[llength $names]} {
    fail "[llength $names] sinks with $text, first [lrange $names 0 4]"
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts ""
puts "check_clock_tree: $corner corner, [file tail $database], parasitics from $source"
puts ""
puts [format "%-14s %7s %9s %9s %9s %9s %9s" clock sinks "min ps" "mean ps" "max ps" "skew ps" "late ps"]
set everything {}
foreach name $clock_names {
  set sorted [lsort -real -index 0 [dict get $arrivals $name]]
  set count [llength $sorted]
  if {$count == 0} {
    fail "clock $name reaches no sink"
    set figures($name) {0 0 0 0}
    set extremes($name) {none none}
    continue
  }
  lappend everything {*}$sorted
  set first [lindex $sorted 0 0]
  set last  [lindex $sorted end 0]
  set mean  [expr {[tcl::mathop::+ {*}[lmap entry $sorted {lindex $entry 0}]] / $count}]
  set figures($name) [list $first $mean $last [expr {$last - $first}]]
  set extremes($name) [list [lindex $sorted 0 1] [lindex $sorted end 1]]
  puts [format "%-14s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $name $count $first $mean $last \
    [expr {$last - $first}] [dict get $late $name]]
}
set everything [lsort -real -index 0 $everything]
set across 0.0
if {[llength $everything]} {
  set across [expr {[lindex $everything end 0] - [lindex $everything 0 0]}]
  puts [format "%-14s %7d %9.1f %9s %9.1f %9.1f" "both" [llength $everything] \
    [lindex $everything 0 0] "" [lindex $everything end 0] $across]
}

# Earliest and latest sinks
proc ends {sorted} {
  if {[llength $sorted] <= 6} {
    return $sorted
  }
  return [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]]
}

puts ""
foreach entry [ends $everything] {
  puts [format "  %9.1f ps  %s" {*}$entry]
}

set outside {}
foreach entry $everything {
  if {[lindex $entry 0] < $window_early || [lindex $entry 0] > $window_late} {
    lappend outside $entry
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Limits are judged at the slow corner, and the fast corner is reported.
proc judge {item figure limit missed {where ""}} {
  if {$::corner ne "slow"} {
    set status report
  } elseif {$missed} {
    set status FAIL
    lappend ::failures $item
    puts "check_clock_tree: FAIL $item $figure, limit $limit$where"
  } else {
    set status pass
  }
  lappend ::rows [list $item $figure $limit $status]
}

set rows {}
foreach name $clock_names {
  lassign $figures($name) first mean last skew
  lassign $extremes($name) earliest latest
  judge "$name insertion" [format "%.1f ps" $last] "<= $insertion_limit ps" [expr {$last > $insertion_limit}] \
    ", at $latest"
  judge "$name skew" [format "%.1f ps" $skew] "<= $skew_limit ps" [expr {$skew > $skew_limit}] \
    ", from $earliest to $latest"
}
judge "skew across clocks" [format "%.1f ps" $across] "<= $skew_limit ps" [expr {$across > $skew_limit}] \
  ", from [lindex $everything 0 1] to [lindex $everything end 1]"
judge "arrival window" "[llength $outside] outside" "$window_early to $window_late ps" [expr {[llength $outside] > 0}]
foreach entry [ends $outside] {
  puts [format "check_clock_tree: outside the window %.1f ps %s" {*}$entry]
}

puts ""
puts [format "%-24s %-14s %-18s %s" item figure limit status]
foreach row $rows {
  puts [format "%-24s %-14s %-18s %s" {*}$row]
}
puts ""
puts "check_clock_tree: [expr {[clock seconds] - $started}] s"

if {[llength $failures]} {
  puts "check_clock_tree: FAIL at the $corner corner, [llength $failures] findings"
  exit 1
}
if {$corner ne "slow"} {
  puts "check_clock_tree: REPORT at the $corner corner, the limits are judged at the slow corner"
} else {
  puts "check_clock_tree: PASS at the slow corner"
}
