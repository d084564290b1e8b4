# ============================================================================
# cts.tcl : macros onto the register tree, root delay, repair
# ============================================================================

set block [ord::get_db_block]

# Buffered branches under the wide last level of the H-tree
source $::env(PRS_ROOT)/flow/clock_branches.tcl

# Walks from a buffer input back to the clock port through buffers only.
# A clock gate on the way gives an empty name.
proc ungated_port {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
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
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
  return ""
}

# ----------------------------------------------------------------------------
# Leaf buffers of the ungated register trees
# ----------------------------------------------------------------------------

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DFF*} [$master getName]]} {
      incr flops
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {SDF*} [$master getName]]} {
      incr flops
    }
  }
  if {$flops == 0} {
    continue
  }
  set port [ungated_port $inst]
  if {$port ne ""} {
    lassign [$inst getLocation] x y
    dict lappend leaves $port [list $net $x $y]
  }
}

# ----------------------------------------------------------------------------
# Macro clock pins beside the nearest leaf
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own at its clock pin, fed from the net
# that feeds the nearest leaf buffer of its clock. It is then clocked one
# buffer below that net, as the flip-flops of the leaf are, without the
# wire of a far leaf net or the load of its pin on the leaf.
set clock_cell [[ord::get_db] findMaster $::env(PRS_MACRO_CLOCK_CELL)]
foreach entry $::prs_macro_clock_pins {
  lassign $entry pin old_name
  set old_net [$block findNet $old_name]
  set port ""
  foreach bterm [$old_net getBTerms] {
    set port [$bterm getName]
  }
  if {![dict exists $leaves $port]} {
    error "cts: no ungated leaf of '$port' for [[$pin getInst] getName]"
  }
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves $port] {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]

  set macro [$pin getInst]
  set name "[$macro getName]_clock"
  set buffer [odb::dbInst_create $block $clock_cell $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($px)}] [expr {int($py)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/clk behind %s, fed from %s, %.1f um from that leaf" [$macro getName] \
    $name [$feed getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# ----------------------------------------------------------------------------
# Root delays
# ----------------------------------------------------------------------------

# Both trees must arrive inside the window agreed with the neighbouring
# stages, and the register tree is far smaller than the core tree. Each
# root gets a chain of buffers at its port until its mean arrival at the
# slow corner reaches the target within half a buffer.
set ::clock_tree_built 1
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

proc delay_root {port target} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set box [[lindex [[$block findNet $port] getBTerms] 0] getBBox]
  set location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units - 2.0}]]

  # A strong buffer at the port takes the long root wire off the
  # outside driver, and the delay chain goes between the two.
  insert_buffer -buffer_cell $::env(PRS_PORT_CELL) -net $port -location $location \
    -buffer_name ${port}_port -net_name ${port}_port
  estimate_parasitics -placement

  set step 0.0
  for {set count 0} {$count < 40} {incr count} {
    set mean [mean_clock_arrival $port slow]
    puts [format "cts: mean arrival of %s %.1f ps, target %.1f ps" $port $mean $target]
    if {$target - $mean < 0.5 * $step} {
      break
    }
    insert_buffer -buffer_cell $::env(PRS_DELAY_CELL) -net $port -location $location \
      -buffer_name ${port}_delay_$count -net_name ${port}_delay_$count
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival $port slow] - $mean}]
  }
  puts "cts: $count delay buffers on the $port root"
}

set target [expr {max([mean_clock_arrival clk slow], $::env(PRS_CLOCK_MEAN))}]
delay_root clk $target
delay_root s_axil_aclk [mean_clock_arrival clk slow]

# ----------------------------------------------------------------------------
# Constraints on the built tree, then repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, and the extra
# setup margin for skew ends here, so the constraints are read again.
read_sdc $::env(PRS_ROOT)/flow/prs_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
