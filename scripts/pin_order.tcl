# ============================================================================
# pin_order.tcl : pin sides and order, written or checked
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "pin_order: FAIL $message"
  exit 1
}

set database   [setting PIN_DATABASE build/flow/base/results/6_final.odb]
set order_file [setting PIN_ORDER_FILE flow/pin_order.txt]
set abstract   [setting PIN_ABSTRACT build/views/base/prs_top.lef]
set write      [setting PIN_ORDER_WRITE 0]

# {name {side layer position}} for shapes in a frame from 0 to width and
# height, with the position of the pin centre along its side in um
proc pin_sides {pins width height units} {
  set found {}
  foreach {name layer x1 y1 x2 y2} $pins {
    if {$x1 <= 0} {
      set side west
    } elseif {$x2 >= $width} {
      set side east
    } elseif {$y1 <= 0} {
      set side south
    } elseif {$y2 >= $height} {
      set side north
    } else {
      stop "pin $name ($layer at [expr {$x1 / $units}] [expr {$y1 / $units}]) touches no edge"
    }
    set along [expr {$side in {west east} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
    dict set found $name [list $side $layer [expr {$along / $units}]]
  }
  return $found
}

# {name {side order}}, counted from the south end of the west and east
# sides and from the west end of the north and south sides
proc pin_order {sides} {
  set found {}
  foreach side {west east north south} {
    set pins {}
    dict for {name place} $sides {
      if {[lindex $place 0] eq $side} {
        lappend pins [list $name [lindex $place 2]]
      }
    }
    set order 0
    foreach pin [lsort -real -index 1 [lsort -dictionary -index 0 $pins]] {
      dict set found [lindex $pin 0] [list $side [incr order]]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Database pins
# ----------------------------------------------------------------------------

if {![file readable $database]} {
  stop "can't read $database"
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  stop "the die of [file tail $database] does not start at the origin"
}

set supplies {}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    stop "pin [$bterm getName] has [llength $boxes] shapes, expected one"
  }
  set box [lindex $boxes 0]
  lappend pins [$bterm getName] [[$box getTechLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set database_sides [pin_sides $pins [$die xMax] [$die yMax] $units]
set database_order [pin_order $database_sides]

# ----------------------------------------------------------------------------
# Writing the file
# ----------------------------------------------------------------------------

if {$write} {
  set channel [open $order_file w]
  puts $channel "# Generated from [setting PIN_ORDER_SOURCE [file tail $database]] by scripts/pin_order.tcl (make pin-order)"
  puts $channel [format "# %-5s %5s %-5s %10s  %s" side order layer "along um" pin]
  foreach side {west east north south} {
    set lines {}
    dict for {name place} $database_order {
      if {[lindex $place 0] eq $side} {
        lappend lines [list [lindex $place 1] $name]
      }
    }
    foreach line [lsort -integer -index 0 $lines] {
      lassign $line order name
      lassign [dict get $database_sides $name] side layer along
      puts $channel [format "  %-5s %5d %-5s %10.3f  %s" $side $order $layer $along $name]
    }
  }
  close $channel
  puts "pin_order: wrote [dict size $database_order] pins to $order_file, supplies [join $supplies {, }] left out"
  exit 0
}

# ----------------------------------------------------------------------------
# Abstract pins
# ----------------------------------------------------------------------------

if {![file readable $abstract]} {
  stop "can't read $abstract"
}
read_lef $abstract
set master [[ord::get_db] findMaster prs_top]
if {$master eq "NULL"} {
  stop "$abstract has no macro prs_top"
}

set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] != 1} {
    stop "abstract pin [$mterm getName] has [llength $boxes] shapes, expected one"
  }
  set box [lindex $boxes 0]
  lappend pins [$mterm getName] [[$box getTechLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set abstract_order [pin_order [pin_sides $pins [$master getWidth] [$master getHeight] $units]]

# ----------------------------------------------------------------------------
# Comparison with the file
# ----------------------------------------------------------------------------

if {![file readable $order_file]} {
  stop "can't read $order_file"
}
set expected {}
set channel [open $order_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^\s*(west|east|north|south)\s+(\d+)\s+\S+\s+\S+\s+(\S+)\s*$} $line -> side order name]} {
    stop "can't read the line '$line' of $order_file"
  }
  dict set expected $name [list $side $order]
}
close $channel
if {![dict size $expected]} {
  stop "$order_file lists no pins"
}

set failures 0
foreach {source found} [list database $database_order abstract $abstract_order] {
  dict for {name place} $expected {
    if {![dict exists $found $name]} {
      puts "pin_order: FAIL $source has no pin $name"
      incr failures
    } elseif {[dict get $found $name] ne $place} {
      puts "pin_order: FAIL $source pin $name is [join [dict get $found $name]], the file says [join $place]"
      incr failures
    }
  }
  dict for {name place} $found {
    if {![dict exists $expected $name]} {
      puts "pin_order: FAIL $source pin $name is not in the file"
      incr failures
    }
  }
}

if {$failures} {
  puts "pin_order: FAIL $failures differences from $order_file"
  exit 1
}
puts "pin_order: PASS [dict size $expected] pins of [file tail $database] and [file tail $abstract] match $order_file"
