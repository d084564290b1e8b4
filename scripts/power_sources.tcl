# ============================================================================
# power_sources.tcl : M9 feed points at the bump pitch
# ============================================================================

# Prints the [power] sources for signoff/prs_top.toml. The bumps of each
# rail stand 50 um apart on every other M9 strap, with the two rails
# staggered by one strap.
read_db $::env(SOURCES_DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set pitch 50.0

foreach name {VDD VSS} {
  set centres {}
  set bottom 0
  set top 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M9"} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set bottom [expr {[$box yMin] / $units}]
      set top [expr {[$box yMax] / $units}]
    }
  }
  if {[llength $centres] == 0} {
    error "power_sources: $name has no M9 straps"
  }
  set centres [lsort -real $centres]
  if {$name eq "VSS"} {
    set centres [lrange $centres 1 end]
  }
  set rows [expr {int(($top - $bottom) / $pitch)}]
  set first [expr {$bottom + ($top - $bottom - $rows * $pitch) / 2.0}]
  set points {}
  foreach {x skipped} $centres {
    for {set row 0} {$row <= $rows} {incr row} {
      lappend points [format {["M9", %.3f, %.3f]} $x [expr {$first + $row * $pitch}]]
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
