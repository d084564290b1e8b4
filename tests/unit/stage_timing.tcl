# ============================================================================
# stage_timing.tcl : worst register-to-register paths of one unit
# ============================================================================

foreach lib $::env(PRS_TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PRS_NETLIST)
link_design $::env(PRS_TOP)

# ----------------------------------------------------------------------------
# Clocks and ports
# ----------------------------------------------------------------------------

# Skew is held as 80 ps of extra uncertainty until the tree is built.
create_clock -name core_clk -period 888.9 [get_ports clk]
if {[llength [get_ports -quiet s_axil_aclk]]} {
  create_clock -name axi_clk -period 1777.8 [get_ports s_axil_aclk]
}
set_clock_uncertainty -setup [expr {27 + 80}] [all_clocks]
set_timing_derate -late 1.05

# Unit ports are taken as flip-flop boundaries on the core clock, so that
# logic between a port and a register is listed as well. AXI4-Lite ports
# keep their 890 ps outside.
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch {clk s_axil_aclk} [get_name $port]] < 0} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock core_clk $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]
if {[llength [get_ports -quiet s_axil_aclk]]} {
  set_input_delay 890 -clock axi_clk [get_ports s_axil_* -filter "direction == input"]
  set_output_delay 890 -clock axi_clk [get_ports s_axil_* -filter "direction == output"]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# The SRAM stubs have no timing arcs, so paths through the macros are not
# counted here. Logic is measured from the launching Q pin or port, so the
# figure does not depend on the flip-flop that scan insertion puts in later.
set budget 590.0
set internal {}
set ports {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 4000 -endpoint_path_count 1 \
                    -sort_by_slack] {
  set points [get_property $path_end points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set logic [expr {$arrival - $launch}]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set allowed $budget
  if {[get_name [get_property $path_end startpoint_clock]] == "axi_clk"
      && [get_name [get_property $path_end endpoint_clock]] == "axi_clk"
      && [string match */* $start] && [string match */* $end]} {
    set allowed [expr {$budget + 888.9}]
  }
  set line [list $logic [expr {$allowed - $logic}] [llength $points] $start $end]
  if {[string match */* $start] && [string match */* $end]} {
    lappend internal $line
  } else {
    lappend ports $line
  }
}

set internal [lsort -real -index 1 $internal]
set ports [lsort -real -index 1 $ports]
set over 0
foreach line $internal {
  if {[lindex $line 1] < 0} {
    incr over
  }
}
lassign [lindex $internal 0] logic margin
lassign [lindex $ports 0] port_logic port_margin
puts [format "worst %.0f %.0f %.0f" $logic $margin $port_logic]
puts "endpoints over budget: $over (of [llength $internal] register endpoints)"
puts [format "%8s %8s %6s  %s" logic margin pins "startpoint -> endpoint"]
foreach line [lrange $internal 0 19] {
  lassign $line logic margin pins start end
  puts [format "%8.0f %8.0f %6d  %s -> %s" $logic $margin $pins $start $end]
}

# Worst path into each register over budget
set registers {}
foreach line $internal {
  lassign $line logic margin pins start end
  if {$margin >= 0} {
    break
  }
  regsub {(\[[0-9]+\])?(\$_[A-Z0-9_]+)?/[A-Z]+$} $end "" register
  regsub {(\[[0-9]+\])?(\$_[A-Z0-9_]+)?/[A-Z]+$} $start "" source
  if {![dict exists $registers $register]} {
    dict set registers $register [list $logic $margin $source]
  }
}
puts "registers over budget: [dict size $registers]"
dict for {register entry} $registers {
  lassign $entry logic margin source
  puts [format "%8.0f %8.0f  %s -> %s" $logic $margin $source $register]
}

# Port paths, worst first
puts "port paths:"
foreach line [lrange $ports 0 19] {
  lassign $line logic margin pins start end
  puts [format "%8.0f %8.0f %6d  %s -> %s" $logic $margin $pins $start $end]
}

report_checks -path_delay max -group_path_count 1 -fields {fanout}
