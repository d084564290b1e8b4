# ============================================================================
# scan_chains.tcl : scan chains traced through a gate-level netlist
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram_256x128.lef
read_verilog $::env(SCAN_NETLIST)
link_design prs_top

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  incr ::failures
  puts "scan_chains: FAIL $message"
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match SDF* $master]} {
    return flop
  }
  return other
}

# ----------------------------------------------------------------------------
# Clock of each scan flip-flop
# ----------------------------------------------------------------------------

proc clock_port {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    switch [kind $driver] {
      gate {
        set pin [$driver findITerm CLK]
      }
      buffer - inverter {
        set pin [$driver findITerm A]
      }
      default {
        return ""
      }
    }
  }
  return ""
}

set clock_of [dict create]
set flops_on [dict create clk 0 s_axil_aclk 0]
foreach inst [$block getInsts] {
  if {[kind $inst] ne "flop"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  dict set clock_of [$inst getName] $clock
  if {![dict exists $flops_on $clock]} {
    fail "[$inst getName] is clocked from '$clock'"
    continue
  }
  dict incr flops_on $clock
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Scan inputs and scan ports reached from a net through buffers and
# inverters, each with the number of inversions on the way. Repair and
# hold fixing can put such cells anywhere on a chain.
proc reached {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [kind $inst] {
      flop {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        }
      }
      buffer {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found {*}[reached $output $inversions]
        }
      }
      inverter {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found {*}[reached $output [expr {$inversions + 1}]]
        }
      }
    }
  }
  return $found
}

set chains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 s_axil_aclk}
set chained [dict create]
set report [open $::env(SCAN_REPORT) w]

foreach {number clock} $chains {
  set length 0
  set inversions 0
  set finished 0
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  if {$net eq "NULL"} {
    fail "chain $number: scan_in\[$number\] is not connected"
  }
  while {$net ne "NULL"} {
    set found [reached $net $inversions]
    set flops [lsearch -all -inline -index 0 $found flop]
    set ports [lsearch -all -inline -index 0 $found port]
    if {[llength $flops] > 1} {
      fail "chain $number forks after $length flip-flops at net [$net getName]"
      break
    }
    if {[llength $flops] == 0} {
      set own [lsearch -exact -inline -index 1 $ports "scan_out\[$number\]"]
      if {$own eq ""} {
        fail "chain $number ends after $length flip-flops at net [$net getName]"
      } elseif {[llength $ports] > 1} {
        fail "chain $number drives [llength $ports] output ports"
      } else {
        set inversions [lindex $own 2]
        set finished 1
      }
      break
    }
    if {[llength $ports] > 0} {
      fail "chain $number reaches [lindex $ports 0 1] after $length flip-flops"
    }
    lassign [lindex $flops 0] - inst inversions
    set name [$inst getName]
    if {[dict exists $chained $name]} {
      fail "chain $number meets $name again, which is in chain [dict get $chained $name]"
      break
    }
    dict set chained $name $number
    if {[dict get $clock_of $name] ne $clock} {
      fail "chain $number holds $name, clocked from '[dict get $clock_of $name]'"
    }
    incr length
    incr inversions
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $number stops at $name, whose QN is open"
    }
  }
  set status [expr {$finished ? "traced" : "broken"}]
  puts $report "chain $number $clock $length [expr {$inversions % 2}] $status"
  puts "scan_chains: chain $number on $clock, $length flip-flops, [expr {$inversions % 2 ? "inverting" : "non-inverting"}], $status"
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Every scan flip-flop must sit in exactly one chain of its own clock.
dict for {clock total} $flops_on {
  set count 0
  dict for {name number} $chained {
    if {[dict get $clock_of $name] eq $clock} {
      incr count
    }
  }
  if {$count != $total} {
    fail "chains on $clock hold $count of $total scan flip-flops"
  }
}
set missing [expr {[dict size $clock_of] - [dict size $chained]}]
if {$missing > 0} {
  fail "$missing scan flip-flops are in no chain"
}

puts $report "failures $failures"
close $report
exit [expr {$failures > 0}]
