# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}
set tolerance 0.05

proc fail {message} {
  lappend ::failures $message
  puts "check_floorplan: FAIL $message"
}

proc microns {value} {
  return [expr {double($value) / $::units}]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Plain assignments of the flow settings, without make expansions
set settings [dict create]
set channel [open $::env(CHECK_SETTINGS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*([^$#]*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

foreach name {PRS_UTILIZATION PRS_MACRO_HALO PRS_CHANNEL_ROWS PRS_STACK_GAP MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    fail "setting $name is missing"
    dict set settings $name 0
  }
}
set halo    [dict get $settings PRS_MACRO_HALO]
set channel [dict get $settings PRS_CHANNEL_ROWS]
set stack_gap [dict get $settings PRS_STACK_GAP]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core       [$block getCoreArea]
set core_west  [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_east  [microns [$core xMax]]
set core_north [microns [$core yMax]]
set core_area  [expr {($core_east - $core_west) * ($core_north - $core_south)}]

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}

# Utilization is measured on the netlist at floorplan, before placement
# adds its repair buffers.
set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $::env(CHECK_NETLIST_DATABASE)
set cell_area 0.0
foreach inst [[[$netlist_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# Standard cells with scan flip-flops, taps and end caps, over the core
# less the macros
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set target [dict get $settings PRS_UTILIZATION]
puts [format "check_floorplan: cells %.0f um2, core %.2f x %.2f um, macros %.0f um2, utilization %.1f%% (target %.1f%%)" \
  $cell_area [expr {$core_east - $core_west}] [expr {$core_north - $core_south}] $macro_area \
  [expr {100 * $utilization}] [expr {100 * $target}]]
if {abs($utilization - $target) > 0.03} {
  fail [format "utilization %.1f%% is not within 3 points of %.1f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
}
set aspect [expr {($core_north - $core_south) / ($core_east - $core_west)}]
if {$aspect > 1.3 || $aspect < 1 / 1.3} {
  fail [format "aspect ratio %.2f is over 1.3" $aspect]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {[llength $macros] != 21} {
  fail "found [llength $macros] macros, expected 21"
}

# Edges of everything that a pin face or a back can meet
set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend columns [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc facing_gap {x_edge y_min y_max direction} {
  global columns core_west core_east
  set gap [expr {$direction > 0 ? $core_east - $x_edge : $x_edge - $core_west}]
  foreach box $columns {
    lassign $box x1 y1 x2 y2
    if {$y1 >= $y_max - 0.01 || $y2 <= $y_min + 0.01} {
      continue
    }
    if {$direction > 0 && $x1 >= $x_edge - 0.01} {
      set gap [expr {min($gap, $x1 - $x_edge)}]
    } elseif {$direction < 0 && $x2 <= $x_edge + 0.01} {
      set gap [expr {min($gap, $x_edge - $x2)}]
    }
  }
  return $gap
}

set north_tops    {}
set south_bottoms {}
foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set west   [microns [$box xMin]]
  set east   [microns [$box xMax]]
  set south  [microns [$box yMin]]
  set north  [microns [$box yMax]]
  set orient [$inst getOrient]

  # Tier and orientation
  if {$south >= ($core_south + $core_north) / 2} {
    set allowed {MX R180}
    lappend north_tops $north
  } else {
    set allowed {R0 MY}
    lappend south_bottoms $south
  }
  if {$orient ni $allowed} {
    fail "$name is $orient, expected one of $allowed in its tier"
  }

  # Halo on the pin face only
  set face [expr {$orient in {R0 MX} ? -1 : 1}]
  set expected [expr {$face < 0 ? [list [expr {round($halo * $units)}] 0 0 0] : [list 0 0 [expr {round($halo * $units)}] 0]}]
  set halo_box [$inst getTransformedHalo]
  set found [expr {$halo_box eq "NULL" ? {0 0 0 0} : [list [$halo_box xMin] [$halo_box yMin] [$halo_box xMax] [$halo_box yMax]]}]
  if {$found ne $expected} {
    fail "$name has halo {$found}, expected {$expected} on its pin face"
  }

  # Pin face opens on a channel, back abuts or opens on rows
  set face_edge [expr {$face < 0 ? $west : $east}]
  set back_edge [expr {$face < 0 ? $east : $west}]
  set face_gap [facing_gap $face_edge $south $north $face]
  set back_gap [facing_gap $back_edge $south $north [expr {-$face}]]
  if {$face_gap < $halo + $channel - 0.06} {
    fail [format "%s faces a channel of %.2f um, less than %.2f um of halo and rows" $name $face_gap [expr {$halo + $channel}]]
  }
  if {$back_gap > $tolerance && $back_gap < $channel - 0.06} {
    fail [format "%s has a gap of %.2f um behind it" $name $back_gap]
  }
}

# Stacked SRAMs stand the gap apart
set stacks 0
foreach lower $columns {
  lassign $lower x1 y1 x2 y2
  foreach upper $columns {
    lassign $upper u1 v1 u2 v2
    if {$u1 >= $x2 - 0.01 || $u2 <= $x1 + 0.01 || $v1 < $y2 - 0.01 || $v1 - $y2 > $channel} {
      continue
    }
    incr stacks
    if {abs($v1 - $y2 - $stack_gap) > 0.001} {
      fail [format "SRAMs at (%.2f, %.2f) and (%.2f, %.2f) are stacked %.3f um apart, expected %.3f um" \
        $x1 $y1 $u1 $v1 [expr {$v1 - $y2}] $stack_gap]
    }
  }
}
if {$stacks != 8} {
  fail "found $stacks stacked SRAM pairs, expected 8"
}

if {$core_north - [tcl::mathfunc::max {*}$north_tops] > $tolerance ||
    [tcl::mathfunc::min {*}$south_bottoms] - $core_south > $tolerance} {
  fail "the macro tiers are not flush with the north and south core edges"
}

# Rows stay out of the halos
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set halo_box [$inst getTransformedHalo]
    if {$halo_box eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - [$halo_box xMin]}]
    set x2 [expr {[$box xMax] + [$halo_box xMax]}]
    if {[$row_box xMin] < $x2 - 1 && [$row_box xMax] > $x1 + 1 &&
        [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      fail "row [$row getName] runs into the halo of [$inst getName]"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

set mouths 0
set reserved 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    incr mouths
  } elseif {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 60} {
    set reserved [expr {$reserved + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
}
if {$mouths < 7} {
  fail "found $mouths soft blockages at channel mouths, expected 7"
}
if {$reserved < 99.9} {
  fail [format "%.1f um2 is held below 60%% density, expected 100 um2" $reserved]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set waist_south [expr {$core_south + 84.0}]
set waist_north [expr {$core_north - 84.0}]

proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

set sides {s_axis_* west rst_n west m_axis_* east s_axil_* north irq north clk north scan_* south}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set side [pin_side $bterm]
  foreach {pattern expected} $sides {
    if {[string match $pattern $name]} {
      if {$side ne $expected} {
        fail "pin $name is on the $side side, expected $expected"
      }
      break
    }
  }
  if {$side in {west east}} {
    set y [microns [[$bterm getBBox] yCenter]]
    if {$y < $waist_south || $y > $waist_north} {
      fail "pin $name lies outside the waist"
    }
  }
}

set clock_x [microns [[[$block findBTerm clk] getBBox] xCenter]]
set register_clock_x [microns [[[$block findBTerm s_axil_aclk] getBBox] xCenter]]
if {abs($clock_x - $register_clock_x) > 1.0} {
  fail [format "clk and s_axil_aclk are %.2f um apart, not side by side" [expr {abs($clock_x - $register_clock_x)}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_port {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set pin [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set pin [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "[$inst getName] is a $master without scan"
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  }
}

set stitched 0
foreach {number clock} {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 s_axil_aclk} {
  set bterm [$block findBTerm "scan_in\[$number\]"]
  set net [$bterm getNet]
  set length 0
  set finished 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_out\[$number\]"] >= 0} {
      set finished 1
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set inst [$iterm getInst]
        if {[clock_port [$inst findITerm CLK]] ne $clock} {
          fail "chain $number holds [$inst getName], which is not clocked by $clock"
        }
        set next [[$inst findITerm QN] getNet]
        incr length
      }
    }
    if {$next eq "NULL"} {
      # Port buffers, delay cells and hold buffers may stand in the chain.
      # A flip-flop output that also drives logic may reach buffers of
      # that logic too, so the one that reaches the port comes first.
      set buffered {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output eq "NULL"} {
            continue
          }
          if {[lsearch -exact [lmap term [$output getBTerms] {$term getName}] "scan_out\[$number\]"] >= 0} {
            set buffered [list $output]
            break
          }
          lappend buffered $output
        }
      }
      if {[llength $buffered] == 1} {
        set next [lindex $buffered 0]
      }
    }
    set net $next
  }
  if {!$finished} {
    fail "chain $number does not reach scan_out\[$number\]"
  }
  puts "check_floorplan: chain $number on $clock, $length flip-flops"
  set stitched [expr {$stitched + $length}]
}
if {$stitched != $scan_flops} {
  fail "chains hold $stitched of $scan_flops scan flip-flops"
}

# ----------------------------------------------------------------------------
# Spare pool
# ----------------------------------------------------------------------------

source $::env(CHECK_POOL)

proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc gated_clock {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set pin [$driver findITerm A]
    if {$pin eq "NULL"} { return 0 }
  }
  return 0
}

# Found counts by region and type, a flip-flop's type with its clock
set found [dict create]
set islands [dict create]
set spare_total 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+)([0-9]+)_(\w+)_[0-9]+$} [$inst getName] -> region island type]} {
    continue
  }
  dict set islands $region$island $region
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "spare [$inst getName] is not fixed"
  }
  if {[string match TIE* $type]} {
    set loads [expr {[llength [[[$inst findITerm L] getNet] getITerms]] - 1}]
    if {$loads > $tie_loads} {
      fail "spare tie [$inst getName] drives $loads inputs, over $tie_loads"
    }
    continue
  }
  incr spare_total
  if {[string match SDF* $type]} {
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq "" || [gated_clock [$inst findITerm CLK]]} {
      fail "spare flip-flop [$inst getName] is not on an ungated clock"
    }
    if {[[$inst findITerm SE] getNet] ne [[$block findBTerm scan_en] getNet]} {
      fail "spare flip-flop [$inst getName] is not on scan_en"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL"} {
      fail "spare flip-flop [$inst getName] is not in a chain"
    }
    if {![tie_driven [[$inst findITerm D] getNet]]} {
      fail "spare flip-flop [$inst getName] has D untied"
    }
    set type $type:$clock
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && ![tie_driven [$iterm getNet]]} {
        fail "spare [$inst getName] has [[$iterm getMTerm] getName] untied"
      }
    }
  }
  dict incr found "$region $type"
}

# Expected counts from the pool table
set expected [dict create]
foreach {name places cells} $targeted {
  foreach {type count} $cells {
    lassign [split $type :] type clock
    if {$clock ne ""} {
      set type $type:$clock
    }
    dict incr expected "$name $type" $count
  }
}
set general_islands [llength [lsearch -all [dict values $islands] general]]
if {$general_islands < $general_count} {
  fail "$general_islands general islands, expected at least $general_count"
}
foreach {type count} $general_cells {
  lassign [split $type :] type clock
  if {$clock ne ""} {
    set type $type:$clock
  }
  dict incr expected "general $type" [expr {$count * $general_islands}]
}
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set want [expr {[dict exists $expected $key] ? [dict get $expected $key] : 0}]
  set have [expr {[dict exists $found $key] ? [dict get $found $key] : 0}]
  if {$want != $have} {
    fail "spare pool holds $have of $key, expected $want"
  }
}
puts "check_floorplan: spare pool of $spare_total cells in [dict size $islands] islands, $general_islands of them general"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "signal routing is set to [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], expected M2 to M7"
}
set top_level [[[$block getDataBase] getTech] findLayer M7]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above M7"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
      fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] findings"
  exit 1
}
puts "check_floorplan: PASS"
