# ============================================================================
# power_sources.tcl : M9 feed points under the bump pads
# ============================================================================

# Prints the [power] sources for signoff/prs_top.toml. The bumps of each
# rail stand 50 um apart, with the VDD and VSS columns staggered by 25 um
# and the array centred on the core. A bump feeds its rail through every
# crossing of that rail's M9 and M8 straps under its 16 um pad, because the
# solver has its nodes at the M8 to M9 vias.
read_db $::env(SOURCES_DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set pitch 50.0
set pad   16.0

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set left   [expr {[$core xMin] / $units}]
set right  [expr {[$core xMax] / $units}]
set bottom [expr {[$core yMin] / $units}]
set top    [expr {[$core yMax] / $units}]

set columns [expr {2 * int(ceil(($right - $left) / $pitch))}]
set first_x [expr {($left + $right - ($columns - 1) * $pitch / 2) / 2.0}]
set rows [expr {int(($top - $bottom) / $pitch) + 1}]
set first_y [expr {($bottom + $top - ($rows - 1) * $pitch) / 2.0}]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

proc straps {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

foreach name {VDD VSS} offset {0 1} {
  set net [$block findNet $name]
  set vertical [straps $net M9]
  set horizontal [straps $net M8]
  if {[llength $vertical] == 0 || [llength $horizontal] == 0} {
    error "power_sources: $name has no M9 or M8 straps"
  }
  set points {}
  for {set column $offset} {$column < $columns} {incr column 2} {
    set bump_x [expr {$first_x + $column * $pitch / 2}]
    for {set row 0} {$row < $rows} {incr row} {
      set bump_y [expr {$first_y + $row * $pitch}]
      foreach strap $vertical {
        set x [expr {([lindex $strap 0] + [lindex $strap 2]) / 2.0 / $units}]
        if {abs($x - $bump_x) > $pad / 2} {
          continue
        }
        foreach bar $horizontal {
          set y [expr {([lindex $bar 1] + [lindex $bar 3]) / 2.0 / $units}]
          if {abs($y - $bump_y) > $pad / 2
              || $x * $units < [lindex $bar 0] || $x * $units > [lindex $bar 2]
              || $y * $units < [lindex $strap 1] || $y * $units > [lindex $strap 3]} {
            continue
          }
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  puts "sources.$name = \[[join [lsort -unique $points] {, }]\]"
}
