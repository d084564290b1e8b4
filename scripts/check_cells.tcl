# ============================================================================
# check_cells.tcl : outline, utilization and SLVT share of cells
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "check_cells: FAIL $message"
  exit 1
}

set database         [setting CHECK_DATABASE build/flow/base/results/6_final.odb]
set netlist_database [setting CHECK_NETLIST_DATABASE [file dirname $database]/2_floorplan.odb]

set aspect_limit       1.3
set slvt_limit         0.35
set utilization_target 0.52

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

foreach file [list $database $netlist_database] {
  if {![file readable $file]} {
    stop "can't read $file"
  }
}
read_db $database
set block [ord::get_db_block]

set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $netlist_database
set netlist_block [[$netlist_db getChip] getBlock]

# Test cases change the final database in memory here.
if {[setting CHECK_EDIT ""] ne ""} {
  source $::env(CHECK_EDIT)
}

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------

# Returns cell area, macro area, logic cells by flavour and cells of no
# known flavour. Fill and decap cells count nowhere, taps count in the
# area only.
proc census {block} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set cell_area  0.0
  set macro_area 0.0
  set flavours   {L 0 R 0 SL 0}
  set unknown    {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set area   [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {$type eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    } else {
      lappend unknown [$inst getName]
    }
  }
  return [list $cell_area $macro_area $flavours $unknown]
}

proc box_microns {box units} {
  return [list [expr {[$box dx] / $units}] [expr {[$box dy] / $units}]]
}

set units [expr {double([$block getDbUnitsPerMicron])}]
lassign [box_microns [$block getDieArea] $units] die_width die_height
lassign [box_microns [$block getCoreArea] $units] core_width core_height
set core_area [expr {$core_width * $core_height}]

set netlist_units [expr {double([$netlist_block getDbUnitsPerMicron])}]
lassign [box_microns [$netlist_block getCoreArea] $netlist_units] netlist_width netlist_height

lassign [census $netlist_block] netlist_cell_area netlist_macro_area netlist_flavours netlist_unknown
lassign [census $block] cell_area macro_area flavours unknown

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures {}
set rows {}
proc row {item figure limit status} {
  lappend ::rows [list $item $figure $limit $status]
  if {$status eq "FAIL"} {
    lappend ::failures $item
    puts "check_cells: FAIL $item $figure, limit $limit"
  }
}

if {abs($netlist_width - $core_width) > 0.001 || abs($netlist_height - $core_height) > 0.001} {
  row "core at floorplan" [format "%.3f x %.3f um" $netlist_width $netlist_height] "final core" FAIL
}
if {$macro_area <= 0 || $netlist_macro_area <= 0} {
  row "macro area" "none" "21 macros" FAIL
}
foreach {names where} [list $netlist_unknown floorplan $unknown final] {
  if {[llength $names]} {
    row "cells of no flavour, $where" [llength $names] 0 FAIL
    puts "check_cells: first [lrange $names 0 4]"
  }
}

row die  [format "%.3f x %.3f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]] "" report
row core [format "%.3f x %.3f um, %.0f um2" $core_width $core_height $core_area] "" report
row macros [format "%.0f um2" $macro_area] "" report

# Utilization is held to its target by check_floorplan.tcl and is given
# here beside the final figure, which includes repair and clock cells.
set utilization [expr {$netlist_cell_area / ($core_area - $netlist_macro_area)}]
set final_utilization [expr {$cell_area / ($core_area - $macro_area)}]
row "utilization, floorplan" [format "%.1f%% of %.0f um2" [expr {100 * $utilization}] $netlist_cell_area] \
  [format "%.0f%% target" [expr {100 * $utilization_target}]] report
row "utilization, final" [format "%.1f%% of %.0f um2" [expr {100 * $final_utilization}] $cell_area] "" report

set aspect [expr {max($core_height / $core_width, $core_width / $core_height)}]
row "core aspect ratio" [format "%.3f" $aspect] "<= $aspect_limit" [expr {$aspect > $aspect_limit ? "FAIL" : "pass"}]

foreach {name counts} [list floorplan $netlist_flavours final $flavours] {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {$total ? double([dict get $counts SL]) / $total : 1.0}]
  set figure [format "%.1f%%, %d of %d" [expr {100 * $share}] [dict get $counts SL] $total]
  if {$name eq "final"} {
    set status [expr {$total == 0 || $share > $slvt_limit ? "FAIL" : "pass"}]
    row "SLVT share, final" $figure [format "<= %.0f%%" [expr {100 * $slvt_limit}]] $status
  } else {
    row "SLVT share, floorplan" $figure "" report
  }
  puts [format "check_cells: %s cells LVT %d, RVT %d, SLVT %d" $name \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
}

puts ""
puts "check_cells: [file tail $database] with the netlist of [file tail $netlist_database]"
puts ""
puts [format "%-26s %-34s %-12s %s" item figure limit status]
foreach item $rows {
  puts [format "%-26s %-34s %-12s %s" {*}$item]
}
puts ""

if {[llength $failures]} {
  puts "check_cells: FAIL, [llength $failures] findings"
  exit 1
}
puts "check_cells: PASS"
