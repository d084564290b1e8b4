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

set flops [dict create clk {} s_axil_aclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each chain takes a vertical stripe of equal count, runs north through its
# west half and back south through its east half, so that it starts and
# ends near the scan pins on the south edge.
foreach {clock numbers} $chains {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set total [llength $members]
  set count [llength $numbers]
  foreach number $numbers position [lsearch -all $numbers *] {
    set stripe [lrange $members [expr {$position * $total / $count}] \
      [expr {($position + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$number\]"]
      $scan_in connect $net
    }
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
    $scan_out connect $net
    puts "scan: chain $number on $clock, [llength $order] flip-flops"
  }
}

# Buffers from timing-driven placement have no supply connections yet.
global_connect
