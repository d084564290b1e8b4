# ============================================================================
# check_port_hold.tcl : port hold against the neighbours' clock window
# ============================================================================

set started [clock seconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "check_port_hold: FAIL $message"
  exit 1
}

set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform  $flow_home/platforms/asap7
set database  [setting CHECK_DATABASE build/flow/base/results/6_final.odb]
set sdc       [setting CHECK_SDC constraints/func.sdc]
set corner    [setting CHECK_CORNER slow]
set output    [setting CHECK_OUTPUT build/port_hold]

# Window of the neighbours' clock arrival at the slow corner, and the
# centre that the port budgets count from
lassign [setting CHECK_WINDOW {270 350}] window_early window_late
set window_centre 310.0

source [file dirname [info script]]/sta_load.tcl
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Neighbours at the ends of the window
# ----------------------------------------------------------------------------

# The port budgets of the SDC start at this block's mean arrival. A
# neighbour that launches at the early end of the window gives an input
# its data that much sooner, and one that captures at the late end needs
# an output held that much longer. At the fast corner the window shrinks
# with this block's own tree.
set clock_ports {clk s_axil_aclk}
set register_ports [concat [get_ports s_axil_*] [get_ports irq] [get_ports {scan_in[7] scan_out[7]}]]
set register_names [lmap port $register_ports {get_full_name $port}]

puts [format "check_port_hold: %s corner, %s, %s" $corner [file tail $database] $source]
puts ""
puts [format "%-14s %9s %12s %12s" clock "mean ps" "inputs ps" "outputs ps"]
set inputs  {}
set outputs {}
foreach name $clock_ports {
  set mean  [mean_clock_arrival $name $corner]
  set scale [expr {$mean / $window_centre}]
  set early [expr {($window_early - $window_centre) * $scale}]
  set late  [expr {($window_late - $window_centre) * $scale}]
  set outside [at_mean_arrival $name]
  puts [format "%-14s %9.1f %12.1f %12.1f" $name $mean $early [expr {-$late}]]

  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports || ($port_name in $register_names) != ($name eq "s_axil_aclk")} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}$outside -min $early $port
      lappend inputs $port
    } else {
      set_output_delay {*}$outside -min [expr {-$late}] $port
      lappend outputs $port
    }
  }
}
if {![llength $inputs] || ![llength $outputs]} {
  stop "found [llength $inputs] inputs and [llength $outputs] outputs to judge"
}

# ----------------------------------------------------------------------------
# Hold at the ports
# ----------------------------------------------------------------------------

set failures 0
puts ""
puts [format "%-8s %7s %10s %9s  %s" side paths "worst ps" missing "worst endpoint or startpoint"]
foreach side {inputs outputs} {
  if {$side eq "inputs"} {
    set paths [find_timing_paths -path_delay min -from [set $side] -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay min -to [set $side] -group_path_count 100000 -endpoint_path_count 1]
  }
  if {![llength $paths]} {
    stop "no hold path from or to the $side"
  }
  set worst ""
  set missing 0
  foreach path $paths {
    set slack [expr {[get_property $path slack] * 1.0}]
    if {$slack < 0} {
      incr missing
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set point [expr {$side eq "inputs" ? [get_property $path startpoint] : [get_property $path endpoint]}]
      set worst [list $slack [get_full_name $point]]
    }
  }
  puts [format "%-8s %7d %10.1f %9d  %s" $side [llength $paths] [lindex $worst 0] $missing [lindex $worst 1]]
  if {$missing} {
    incr failures
  }
}

puts ""
puts "check_port_hold: [expr {[clock seconds] - $started}] s"
if {$failures} {
  puts "check_port_hold: FAIL at the $corner corner, hold missed at the $failures port sides above"
  exit 1
}
puts "check_port_hold: PASS at the $corner corner"
