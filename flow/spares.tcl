# ============================================================================
# spares.tcl : spare cell islands, placed and fixed after global placement
# ============================================================================

# The flow sources this file inside a procedure, after other hooks have set
# some of these names locally, and the procedures below share them.
set shared {block db units targeted targeted_vt general_count general_cells tie_loads island_rows
  island_gap logic_cells rows row_height site_width row_x row_ys taken clock_nets scan_enable
  island_count spare_count untouched}
foreach name $shared {
  unset -nocomplain $name
  global $name
}

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

source $::env(PRS_ROOT)/flow/spare_pool.tcl

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------

proc master {type vt} {
  set master [$::db findMaster ${type}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "spares: no master ${type}_ASAP7_75t_$vt"
  }
  return $master
}

proc register_centre {patterns} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no register matches $patterns"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Flavour of most logic cells within 10 um of a point
proc local_vt {x y} {
  set reach [expr {10 * $::units}]
  set counts [dict create L 0 R 0 SL 0]
  foreach inst $::logic_cells {
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) < $reach && abs($iy - $y) < $reach} {
      regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
      dict incr counts $vt
    }
  }
  set best R
  foreach vt {L R SL} {
    if {[dict get $counts $vt] > [dict get $counts $best]} {
      set best $vt
    }
  }
  return $best
}

set logic_cells {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock] && ![string match SDF* $name]
      && ![string match TAP* $name] && [regexp {_ASAP7_75t_(L|R|SL)$} $name]} {
    lappend logic_cells $inst
  }
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Rows by their y, each a list of {x_min x_max orient}
set rows [dict create]
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  set row_x([$box yMin]) [lindex [$row getOrigin] 0]
}
set row_ys [lsort -integer [dict keys $rows]]

# Taps, macros and blockages are taken, and every island once placed
set taken [dict create]
proc take {x1 y1 x2 y2} {
  foreach y $::row_ys {
    if {$y + $::row_height > $y1 && $y < $y2} {
      dict lappend ::taken $y [list $x1 $x2]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc row_covers {y x1 x2} {
  if {![dict exists $::rows $y]} {
    return ""
  }
  foreach segment [dict get $::rows $y] {
    lassign $segment xmin xmax orient
    if {$x1 >= $xmin && $x2 <= $xmax} {
      return $orient
    }
  }
  return ""
}

proc row_free {y x1 x2} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    lassign $span t1 t2
    if {$t1 < $x2 && $t2 > $x1} {
      return 0
    }
  }
  return 1
}

# Finds the free block of island_rows rows and the given width nearest to
# a point, searching outwards in steps of one row and one micron.
proc find_block {x y width} {
  set step $::units
  set base_row [lsearch -sorted -integer -bisect $::row_ys $y]
  for {set reach 0} {$reach < 80} {incr reach} {
    set best ""
    set best_distance 1e18
    for {set dy [expr {-4 * $reach}]} {$dy <= 4 * $reach} {incr dy} {
      set first [expr {$base_row + $dy}]
      if {$first < 0 || $first + $::island_rows > [llength $::row_ys]} {
        continue
      }
      set first_y [lindex $::row_ys $first]
      if {(abs($dy) + 3) / 4 == $reach} {
        set offsets {}
        for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx} {
          lappend offsets $dx
        }
      } else {
        set offsets [lsort -unique [list [expr {-$reach}] $reach]]
      }
      foreach dx $offsets {
        set x1 [expr {$x + $dx * $step}]
        set x1 [expr {$::row_x($first_y) + (($x1 - $::row_x($first_y)) / $::site_width) * $::site_width}]
        set x2 [expr {$x1 + $width}]
        set fits 1
        for {set index 0} {$index < $::island_rows} {incr index} {
          set row_y [lindex $::row_ys [expr {$first + $index}]]
          if {$row_y != $first_y + $index * $::row_height
              || [row_covers $row_y $x1 $x2] eq "" || ![row_free $row_y $x1 $x2]} {
            set fits 0
            break
          }
        }
        if {!$fits} {
          continue
        }
        set distance [expr {abs($x1 + $width / 2 - $x) + abs($first_y + 2 * $::row_height - $y)}]
        if {$distance < $best_distance} {
          set best [list $x1 $first]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "spares: no free block of [expr {$width / double($::units)}] um near [expr {$x / double($::units)}] [expr {$y / double($::units)}]"
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

set clock_nets [dict create]
foreach clock {clk s_axil_aclk} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}
set scan_enable [[$block findBTerm scan_en] getNet]
set island_count 0
set spare_count 0
set untouched {}

proc add_island {name x y cells vt} {
  # Masters in order, flip-flops first
  set members {}
  foreach {type count} $cells {
    lassign [split $type :] type clock
    set cell_vt $vt
    if {$clock ne "" && [llength $vt] > 1} {
      set cell_vt [lindex $vt 1]
    } else {
      set cell_vt [lindex $vt 0]
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list [master $type $cell_vt] $clock]
    }
  }
  set tie_master [master TIELOx1 [lindex $vt 0]]
  set inputs 0
  foreach member $members {
    lassign $member cell clock
    if {$clock eq ""} {
      foreach mterm [$cell getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
    } else {
      incr inputs
    }
  }
  set ties [expr {int(ceil($inputs / double($::tie_loads)))}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend members [list $tie_master tie]
  }

  # Width of the block: the cells and a site each, shared over the rows,
  # plus the widest cell for the ends of the rows
  set width 0
  set widest 0
  foreach member $members {
    set cell_width [expr {[[lindex $member 0] getWidth] + $::site_width}]
    incr width $cell_width
    set widest [expr {max($widest, $cell_width)}]
  }
  set width [expr {int(ceil($width / double($::island_rows) / $::site_width)) * $::site_width + $widest}]
  lassign [find_block $x $y $width] x1 first

  # Cells row by row, skipping over taps inside the block
  set row 0
  set cursor $x1
  set instances {}
  set index 0
  foreach member $members {
    lassign $member cell clock
    while 1 {
      set row_y [lindex $::row_ys [expr {$first + $row}]]
      set x2 [expr {$cursor + [$cell getWidth]}]
      if {$x2 > $x1 + $width} {
        incr row
        set cursor $x1
        if {$row >= $::island_rows} {
          error "spares: island $name does not fit its block"
        }
        continue
      }
      if {![row_free $row_y $cursor $x2]} {
        incr cursor $::site_width
        continue
      }
      break
    }
    set type [$cell getName]
    regsub {_ASAP7_75t_\w+$} $type {} type
    set inst [odb::dbInst_create $::block $cell "spare_${name}_${type}_$index"]
    $inst setOrient [row_covers $row_y $cursor $x2]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    lappend instances [list $inst $clock]
    incr index
    set cursor [expr {$x2 + $::site_width}]
  }
  set gap [expr {$::island_gap * $::units}]
  take [expr {$x1 - $gap}] [expr {[lindex $::row_ys $first] - $gap}] [expr {$x1 + $width + $gap}] \
    [expr {[lindex $::row_ys $first] + $::island_rows * $::row_height + $gap}]

  # Tie nets, each for up to tie_loads inputs
  set tie_nets {}
  foreach entry $instances {
    lassign $entry inst clock
    if {$clock eq "tie"} {
      set net [odb::dbNet_create $::block "[$inst getName]_low"]
      [$inst findITerm L] connect $net
      lappend ::untouched $inst
      lappend tie_nets $net
    }
  }
  set loads 0

  # Flip-flops on the ungated clock and scan enable, D tied low. The scan
  # input is stitched with the chains. Every other input is tied.
  foreach entry $instances {
    lassign $entry inst clock
    if {$clock eq "tie"} {
      continue
    }
    if {$clock ne ""} {
      [$inst findITerm CLK] connect [dict get $::clock_nets $clock]
      [$inst findITerm SE] connect $::scan_enable
      [$inst findITerm D] connect [lindex $tie_nets [expr {$loads / $::tie_loads}]]
      incr loads
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        $iterm connect [lindex $tie_nets [expr {$loads / $::tie_loads}]]
        incr loads
      }
    }
    lappend ::untouched $inst
  }
  lappend ::untouched {*}$tie_nets
  incr ::island_count
  incr ::spare_count [expr {[llength $instances] - [llength $tie_nets]}]
  return [expr {double($x1) / $::units}]
}

# Targeted islands, each region's cells dealt over its islands in turn
proc deal {cells parts} {
  set shares [lrepeat $parts {}]
  set turn 0
  foreach {type count} $cells {
    set counts [lrepeat $parts 0]
    for {set index 0} {$index < $count} {incr index} {
      lset counts $turn [expr {[lindex $counts $turn] + 1}]
      set turn [expr {($turn + 1) % $parts}]
    }
    for {set part 0} {$part < $parts} {incr part} {
      if {[lindex $counts $part] > 0} {
        lset shares $part [concat [lindex $shares $part] [list $type [lindex $counts $part]]]
      }
    }
  }
  return $shares
}

foreach {name places cells} $targeted {
  set parts 0
  foreach {count patterns} $places {
    incr parts $count
  }
  set shares [deal $cells $parts]
  set island 0
  foreach {count patterns} $places {
    lassign [register_centre $patterns] x y
    for {set index 0} {$index < $count} {incr index} {
      add_island $name$island $x $y [lindex $shares $island] [list $targeted_vt $targeted_vt]
      incr island
    }
    puts [format "spares: %d %s islands near %.1f %.1f um" $count $name [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
}

# General islands on the coarsest square grid that gives their count on
# free rows
set core [$block getCoreArea]
for {set pitch 40} {$pitch >= 10} {incr pitch -1} {
  set points {}
  set step [expr {$pitch * $units}]
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      set row_y [lindex $row_ys [lsearch -sorted -integer -bisect $row_ys $y]]
      if {$row_y ne "" && [row_covers $row_y $x [expr {$x + $units}]] ne ""} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $general_count} {
    break
  }
}
set general 0
foreach point $points {
  lassign $point x y
  set flop_vt L
  add_island general$general $x $y $general_cells [list [local_vt $x $y] $flop_vt]
  incr general
}
puts "spares: $general general islands on a $pitch um grid"

# Supplies first, since global_connect skips cells marked do not touch.
# Repair then leaves the spare logic and its ties alone. Flip-flops stay
# free, because the tree builder stops on a flip-flop marked so.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
puts "spares: $island_count islands, $spare_count spare cells"
