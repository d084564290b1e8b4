# ============================================================================
# scan_stitch.tcl : scan chains stitched by location, per clock
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Chains 0 to 6 shift on clk and chain 7 on s_axil_aclk.
set chains {clk {0 1 2 3 4 5 6} s_axil_aclk {7}}

# ----------------------------------------------------------------------------
# Clock of each scan flip-flop
# ----------------------------------------------------------------------------

# Walks from a clock pin back through clock gates and buffers to the port.
proc clock_port {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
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
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set pin [$driver findITerm CLK]
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      set pin [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Each flip-flop joins the group of the split clock gate that drives it.
# A free flip-flop is a group of its own.
set groups [dict create clk {} s_axil_aclk {}]
set members [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $groups $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  set key [$inst getName]
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set key [[$iterm getInst] getName]
    }
  }
  if {![dict exists $members $key]} {
    dict lappend groups $clock $key
  }
  lassign [$inst getLocation] x y
  dict lappend members $key [list $inst $x $y]
}

# Centre and size of each group
proc group_entry {key flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set count [llength $flops]
  return [list $key [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] $count]
}

# Cuts a list of groups, sorted along one axis, into parts of about equal
# flip-flop count.
proc cut_groups {entries parts} {
  set total [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]]
  set result {}
  set part {}
  set seen 0
  set index 1
  foreach entry $entries {
    lappend part $entry
    incr seen [lindex $entry 3]
    if {$index < $parts && $seen >= $index * $total / double($parts)} {
      lappend result $part
      set part {}
      incr index
    }
  }
  lappend result $part
  while {[llength $result] < $parts} {
    lappend result {}
  }
  return $result
}

# ----------------------------------------------------------------------------
# Port cells
# ----------------------------------------------------------------------------

set port_master  [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Puts a cell on a net and returns the net that it drives.
proc add_cell {master name net location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each chain takes a vertical stripe of about equal count, runs north
# through its west half and back south through its east half, so that it
# starts and ends near the scan pins on the south edge. The flip-flops of
# one clock gate stay together, so that most hops share a leaf of the tree.
foreach {clock numbers} $chains {
  set entries [lmap key [dict get $groups $clock] {group_entry $key [dict get $members $key]}]
  set stripes [cut_groups [lsort -real -index 1 $entries] [llength $numbers]]
  foreach number $numbers stripe $stripes {
    lassign [cut_groups [lsort -real -index 1 $stripe] 2] west east
    set order {}
    foreach entry [lsort -real -increasing -index 2 $west] {
      lappend order {*}[lsort -integer -increasing -index 2 [dict get $members [lindex $entry 0]]]
    }
    foreach entry [lsort -real -decreasing -index 2 $east] {
      lappend order {*}[lsort -integer -decreasing -index 2 [dict get $members [lindex $entry 0]]]
    }

    # The first flip-flop is clocked up to 60 ps after the mean arrival
    # that the input budget counts from, so each scan input passes a port
    # buffer and a delay cell.
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$number\]"]
      $scan_in connect $net
    }
    set location [port_location $scan_in]
    set net [add_cell $port_master "scan_in_${number}_port" $net $location]
    set net [add_cell $delay_master "scan_in_${number}_delay" $net $location]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $net
      }
    }

    # The RTL ties the scan outputs low. The tie goes, and the port moves
    # onto the last flip-flop's output.
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      set pins [$tied getITerms]
      if {[llength $pins] == 1 && [string match TIE* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $pins 0] getInst]
        set pins {}
      }
      if {[llength $pins] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    set location [port_location $scan_out]
    set net [add_cell $port_master "scan_out_${number}_port" $net $location]
    $scan_out connect $net
    puts "scan: chain $number on $clock, [llength $order] flip-flops"
  }
}

# Buffers from timing-driven placement have no supply connections yet.
global_connect
