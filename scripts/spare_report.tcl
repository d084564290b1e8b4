# ============================================================================
# spare_report.tcl : spares used, pool left, nets and layers changed
# ============================================================================

foreach name {REPORT_BASE REPORT_CHANGED} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "spare_report: FAIL no readable database in $name"
    exit 1
  }
}

read_db $::env(REPORT_CHANGED)
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(REPORT_BASE)
set base_block [[$base_db getChip] getBlock]

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIE* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

# A spare is used once an input other than clock and scan leaves its tie
# net, or an output other than QN drives something.
proc used {inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $pin in {CLK SE SI QN}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ![tied $net]} {
      return 1
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

set used_kinds [dict create]
set left [dict create]
set regions {}
set spares 0
set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(([a-z]+)[0-9]+)_(\w+)_[0-9]+$} [$inst getName] -> island region type] || [string match TIE* $type]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend islands $island [list $x $y [used $inst]]
  incr spares
  if {[lsearch -exact $regions $region] < 0} {
    lappend regions $region
  }
  if {[used $inst]} {
    dict incr used_kinds $type
  } else {
    dict incr left "$region $type"
  }
}
if {$spares == 0} {
  puts "spare_report: FAIL no spare cells in $::env(REPORT_CHANGED)"
  exit 1
}

set total [tcl::mathop::+ 0 {*}[dict values $used_kinds]]
puts "spare_report: $total of $spares spares used"
puts [format "%-12s %6s" type used]
foreach type [lsort [dict keys $used_kinds]] {
  puts [format "%-12s %6d" $type [dict get $used_kinds $type]]
}

puts ""
puts "spare_report: islands (centre in um, cells, used)"
foreach island [lsort -dictionary [dict keys $islands]] {
  set cells [dict get $islands $island]
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set taken [tcl::mathop::+ 0 {*}[lmap cell $cells {lindex $cell 2}]]
  puts [format "%-12s %7.1f %7.1f %4d %4d" $island \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double([$block getDbUnitsPerMicron])}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double([$block getDbUnitsPerMicron])}] \
    [llength $cells] $taken]
}

puts ""
puts "spare_report: pool left by region"
foreach region [lsort $regions] {
  set items {}
  set count 0
  foreach key [lsort [dict keys $left]] {
    lassign $key key_region type
    if {$key_region eq $region} {
      lappend items "$type [dict get $left $key]"
      incr count [dict get $left $key]
    }
  }
  puts [format "%-10s %5d  %s" $region $count [join $items ", "]]
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# A net's wire as its encoded entries (opcode and operand), which the
# database's Tcl interface gives one by one, and the layers that it uses:
# the layer of each path and the bottom layer of each via.
set tech [[ord::get_db] getTech]
proc wire_entries {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set entries {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend entries "[$wire getOpcode $index]:[$wire getData $index]"
  }
  return $entries
}

proc wire_layers {entries} {
  set names {}
  foreach entry $entries {
    lassign [split $entry :] opcode data
    switch [expr {$opcode & 0x1f}] {
      0 - 1 - 2 - 13 {
        lappend names [[odb::dbTechLayer_getTechLayer $::tech $data] getName]
      }
      8 {
        lappend names [[[odb::dbTechVia_getTechVia $::tech $data] getBottomLayer] getName]-via
      }
    }
  }
  return [lsort -unique $names]
}

set rerouted 0
set layers [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set base_net [$base_block findNet [$net getName]]
  set before [expr {$base_net eq "NULL" ? {} : [wire_entries $base_net]}]
  set after [wire_entries $net]
  if {$before eq $after} {
    continue
  }
  incr rerouted
  foreach layer [lsort -unique [concat [wire_layers $before] [wire_layers $after]]] {
    dict incr layers $layer
  }
}
foreach net [$base_block getNets] {
  if {![$net isSpecial] && [$block findNet [$net getName]] eq "NULL" && [$net getWire] ne "NULL"} {
    incr rerouted
  }
}

puts ""
puts "spare_report: $rerouted nets with changed wires"
puts [format "%-10s %8s" layer nets]
foreach layer [lsort [dict keys $layers]] {
  puts [format "%-10s %8d" $layer [dict get $layers $layer]]
}

# Cells, fill included, by name, master and place
set moved 0
foreach inst [$base_block getInsts] {
  set other [$block findInst [$inst getName]]
  if {$other eq "NULL" || [[$other getMaster] getName] ne [[$inst getMaster] getName]
      || [$other getLocation] ne [$inst getLocation]} {
    incr moved
  }
}
set added 0
foreach inst [$block getInsts] {
  if {[$base_block findInst [$inst getName]] eq "NULL"} {
    incr added
  }
}
puts ""
puts "spare_report: $moved base cells removed, moved or resized, $added cells added"
