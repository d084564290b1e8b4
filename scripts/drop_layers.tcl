# ============================================================================
# drop_layers.tcl : static drop of one supply net by layer
# ============================================================================

# Sourced into an OpenROAD session straight after analyze_power_grid of the
# net DROP_NET, in the folder that holds its voltage file. The IR heat map is
# only filled in a GUI session, so the session runs as openroad -gui with
# QT_QPA_PLATFORM=offscreen. The sign-off check's own ir/NET.tcl can serve
# as that session.

set net     $::env(DROP_NET)
set supply  0.7
set bin     2
set layers  {M1 M2 M4 M5 M6 M7 M8 M9}

set block [ord::get_db_block]
set nominal [expr {[[$block findNet $net] getSigType] eq "GROUND" ? 0.0 : $supply}]

# ----------------------------------------------------------------------------
# Worst load
# ----------------------------------------------------------------------------

set stream [open $net.voltage.csv]
gets $stream
set total -1.0
while {[gets $stream line] >= 0} {
  lassign [split $line ,] name - - x y volts
  set drop [expr {abs($volts - $nominal) * 1000.0}]
  if {$drop > $total} {
    lassign [list $drop $name $x $y] total worst worst_x worst_y
  }
}
close $stream

set load [$block findInst $worst]
if {$load eq "NULL"} {
  set load [$block findInst [string map {\\ {}} $worst]]
}
if {[[$load getMaster] isBlock]} {
  lassign {M4 "macro bars (M4)"} top bottom
} else {
  lassign {M2 "rails (M1, M2)"} top bottom
}

# ----------------------------------------------------------------------------
# Drop on each layer near the worst load
# ----------------------------------------------------------------------------

# The upper straps are sparse, so each layer is read at its nearest bin
# that holds a node, taking the worst of equally near bins.

gui::set_heatmap IRDrop Net $net
gui::set_heatmap IRDrop GridX $bin
gui::set_heatmap IRDrop GridY $bin

set near {}
foreach layer $layers {
  gui::set_heatmap IRDrop Layer $layer
  gui::set_heatmap IRDrop rebuild
  gui::dump_heatmap IRDrop $net.heat.$layer.csv
  set stream [open $net.heat.$layer.csv]
  gets $stream
  set closest {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {$value <= 0} {
      continue
    }
    set dx [expr {max($x0 - $worst_x, $worst_x - $x1, 0)}]
    set dy [expr {max($y0 - $worst_y, $worst_y - $y1, 0)}]
    lappend closest [list [expr {round(hypot($dx, $dy) / $bin)}] $value]
  }
  close $stream
  set most [lindex [lsort -integer -index 0 [lsort -real -decreasing -index 1 $closest]] 0 1]
  dict set near $layer $most
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc percent {millivolts} {
  return [format %.2f [expr {$millivolts / ($::supply * 10.0)}]]
}

puts [format "DROP %s worst load %s at (%.1f, %.1f), %.2f mV, %s%%" \
  $net $worst $worst_x $worst_y $total [percent $total]]
foreach layer $layers {
  puts [format "DROP %s %-3s %8.2f mV" $net $layer [dict get $near $layer]]
}

set upper [dict get $near M8]
set middle [expr {[dict get $near $top] - $upper}]
set lower [expr {$total - [dict get $near $top]}]
puts [format "DROP %s %-26s %8.2f mV %6s%%" $net "bump, M9 and M8" $upper [percent $upper]]
puts [format "DROP %s %-26s %8.2f mV %6s%%" $net "M7 to M5 and via stacks" $middle [percent $middle]]
puts [format "DROP %s %-26s %8.2f mV %6s%%" $net $bottom $lower [percent $lower]]
