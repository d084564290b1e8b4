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
# Branch and leaf sizes
# ----------------------------------------------------------------------------

# The builder sizes every buffer for the longest wire of the tree, so each
# leaf came out a BUFx16f for about a dozen clock pins. Each leaf, and then
# each branch buffer above it, takes the smallest size whose output slew at
# the slow corner stays within PRS_CLOCK_SLEW, twice over, since a leaf's
# size sets its branch's load and the branch's slew its leaf's delay.
estimate_parasitics -placement
set sizes {}
foreach name $::env(PRS_CLOCK_SIZES) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "cts: no master $name"
  }
  lappend sizes $master
}

proc size_for_slew {inst sizes limit} {
  set pin [get_pins [$inst getName]/Y]
  foreach master $sizes {
    $inst swapMaster $master
    if {[get_property $pin slew_max] <= $limit} {
      break
    }
  }
}

set branches {}
foreach inst [$block getInsts] {
  if {[string match *_branch* [$inst getName]] && [lsearch -exact $leaves $inst] < 0} {
    lappend branches $inst
  }
}
foreach pass {1 2} {
  foreach inst [concat $leaves $branches] {
    size_for_slew $inst $sizes $::env(PRS_CLOCK_SLEW)
  }
}
set used [dict create]
foreach inst [concat $leaves $branches] {
  dict incr used [[$inst getMaster] getName]
}
puts "cts: [llength $leaves] leaves and [llength $branches] branch buffers sized for $::env(PRS_CLOCK_SLEW) ps: $used"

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
