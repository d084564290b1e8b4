# ============================================================================
# cts.tcl : tree branches, root delays, repair
# ============================================================================

set block [ord::get_db_block]

# Buffered branches under the wide last level of the H-tree
source $::env(PRS_ROOT)/flow/clock_branches.tcl
global_connect

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------

# Leaves are the buffers that drive clock pins. They are found before the
# SRAM gates move up onto the nets of the branch buffers.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend leaves $inst
      break
    }
  }
}

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# The macro pin takes 25 fF behind its gate and has 50 ps of hold time on
# every input. Each SRAM gate is therefore fed from the input net of its
# leaf buffer, so that the macro pin arrives with the flip-flops that
# launch its inputs rather than a gate delay after them.
set raised 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_pin ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq ""} {
    continue
  }
  set leaf ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    error "cts: the clock gate of [[$macro_pin getInst] getName] has no leaf buffer"
  }
  set feed [[$leaf findITerm A] getNet]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $feed
  incr raised
}
puts "cts: $raised SRAM clock gates fed one level above their leaf"

# ----------------------------------------------------------------------------
# Gate, leaf and branch sizes
# ----------------------------------------------------------------------------

# The builder sizes every buffer for the longest wire of the tree, so each
# leaf came out a BUFx16f for about a dozen clock pins. Split gates, leaves
# and branch buffers start instead at the first size of their list, and
# each round moves every one whose output slew at the slow corner exceeds
# PRS_CLOCK_SLEW one size up. A swap drops the wire of the nets on the
# swapped cell, so the slews of a round are all read on a fresh estimate
# before any cell of that round is swapped.
proc masters {names} {
  set list {}
  foreach name $names {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "cts: no master $name"
    }
    lappend list $master
  }
  return $list
}
set buffer_sizes [masters $::env(PRS_CLOCK_SIZES)]
set gate_sizes   [masters $::env(PRS_GATE_SIZES)]

# Split gates from the RVT gate to larger SLVT ones: a gate of few
# flip-flops stays RVT and slower, nearer the gates of full groups.
set sized {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PRS_GATE_CELL)} {
    lappend sized [list $inst GCLK $gate_sizes]
  }
}
foreach inst $leaves {
  lappend sized [list $inst Y $buffer_sizes]
}
foreach inst [$block getInsts] {
  if {[string match *_branch* [$inst getName]] && [lsearch -exact $leaves $inst] < 0} {
    lappend sized [list $inst Y $buffer_sizes]
  }
}
foreach entry $sized {
  lassign $entry inst output sizes
  $inst swapMaster [lindex $sizes 0]
}

for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set slow {}
  set worst 0.0
  foreach entry $sized {
    lassign $entry inst output sizes
    set slew [get_property [get_pins [$inst getName]/$output] slew_max]
    set worst [expr {max($worst, $slew)}]
    set index [lsearch -exact $sizes [$inst getMaster]]
    if {$slew > $::env(PRS_CLOCK_SLEW) && $index < [llength $sizes] - 1} {
      lappend slow [list $inst [lindex $sizes [expr {$index + 1}]]]
    }
  }
  puts [format "cts: sizing round %d, worst slew %.1f ps, %d cells one size up" $round $worst [llength $slow]]
  if {[llength $slow] == 0} {
    break
  }
  foreach entry $slow {
    lassign $entry inst master
    $inst swapMaster $master
  }
}
set used [dict create]
foreach entry $sized {
  dict incr used [[[lindex $entry 0] getMaster] getName]
}
puts "cts: [llength $sized] gates, leaves and branch buffers sized: $used"

# ----------------------------------------------------------------------------
# SRAM gate delays
# ----------------------------------------------------------------------------

# An SRAM gate skips the leaf, while a gated flip-flop passes a leaf and a
# split gate, so the macro pins arrive up to 55 ps before the mean of clk
# and under the 270 ps floor of the window once the mean is centred. Each
# SRAM gate whose macro pin leads the mean by more than PRS_SRAM_LEAD at
# the slow corner gets a delay buffer at its clock input, one a round. The
# lead left keeps the hold margin at the macro inputs.
set units [expr {double([$block getDbUnitsPerMicron])}]
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PRS_MACRO_GATE_CELL)} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_gates [list $inst [$iterm getInst]]
    }
  }
}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set delayed 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set early {}
  foreach entry $sram_gates {
    lassign $entry gate macro
    set arrival [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
    if {$mean - $arrival > $::env(PRS_SRAM_LEAD)} {
      lappend early $gate
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach gate $early {
    lassign [$gate getLocation] x y
    set name "[$gate getName]_delay$round"
    insert_buffer -buffer_cell $::env(PRS_DELAY_CELL) -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name $name -net_name $name
    incr delayed
  }
}
puts "cts: $delayed delay buffers ahead of [llength $sram_gates] SRAM gates, mean of clk [format %.1f $mean] ps"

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

# Setup and hold repair at both corners. The hold buffers of the kit are
# on the flow's list of weak cells, but they are made for this.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper
detailed_placement
check_placement -verbose
