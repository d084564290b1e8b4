# ============================================================================
# floorplan.tcl : macro tiers, halos, blockages and pin sides
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set core       [$block getCoreArea]
set core_west  [expr {double([$core xMin]) / $units}]
set core_south [expr {double([$core yMin]) / $units}]
set core_east  [expr {double([$core xMax]) / $units}]
set core_north [expr {double([$core yMax]) / $units}]

set halo    $::env(PRS_MACRO_HALO)
set channel $::env(PRS_CHANNEL_ROWS)
set gap     $::env(PRS_STACK_GAP)

# ----------------------------------------------------------------------------
# Macros by master and instance name
# ----------------------------------------------------------------------------

set line_srams    {}
set psum_srams    {}
set quarter_srams {}
set coef_srams    {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  regexp {(\d+)\\?\][^\[]*$} $name -> index
  if {$master eq "fakeram_256x64" && [regexp {g_line\\?\[} $name]} {
    lappend line_srams [list $index $inst]
  } elseif {$master eq "fakeram_256x64" && [regexp {psum} $name]} {
    lappend psum_srams $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {quarter_rows|qrow} $name]} {
    lappend quarter_srams [list $index $inst]
  } elseif {$master eq "fakeram_256x128" && [regexp {coef} $name]} {
    lappend coef_srams [list $index $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name of $master has no place in the floorplan"
  }
}

if {[llength $line_srams] != 16 || [llength $psum_srams] != 1 ||
    [llength $quarter_srams] != 2 || [llength $coef_srams] != 2} {
  error "floorplan: found [llength $line_srams] line, [llength $psum_srams] partial-sum,\
    [llength $quarter_srams] quarter-row and [llength $coef_srams] coefficient SRAMs, expected 16, 1, 2 and 2"
}
set line_srams    [lmap entry [lsort -integer -index 0 $line_srams] {lindex $entry 1}]
set quarter_srams [lmap entry [lsort -integer -index 0 $quarter_srams] {lindex $entry 1}]
set coef_srams    [lmap entry [lsort -integer -index 0 $coef_srams] {lindex $entry 1}]
set psum_sram     [lindex $psum_srams 0]

set macro_width [expr {double([[[lindex $line_srams 0] getMaster] getWidth]) / $units}]
set line_height [expr {double([[[lindex $line_srams 0] getMaster] getHeight]) / $units}]
set tier_height [expr {double([[[lindex $coef_srams 0] getMaster] getHeight]) / $units}]
set pair_width  [expr {2 * $macro_width + 2 * $halo + $channel}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Pins are on the west edge in R0, with address, control and clock at the
# top. A pin face gets the halo, and the north tier is flipped so that the
# address end of every face lies at the waist.
proc place_sram {inst x y face tier} {
  global units halo
  set orientation [dict get {
    south,west R0 south,east MY north,west MX north,east R180
  } $tier,$face]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [format %.3f $x] [format %.3f $y]]

  # odb keeps the halo in the master's frame, where the pins are on the
  # west edge. A box from -halo to 0 in x puts it on the pin face in every
  # orientation (dbBox_create would reorder a box from halo to 0).
  odb::dbBox_create $inst [expr {-round($halo * $units)}] 0 0 0
}

# The pins land on the M4 tracks (pitch 48 nm, offset 12 nm) when a south
# macro starts on a multiple of the pitch and a flipped north macro 24 nm
# past one. Both tiers step inside the core to the nearest such place.
set pitch       48
set south_base  [expr {(int(ceil($core_south * $units / $pitch))) * $pitch / double($units)}]
set north_base  [expr {(int(floor(($core_north - $tier_height - $gap) * $units / $pitch - 0.5)) * $pitch + $pitch / 2) / double($units)}]

# A pair is two columns facing each other across a channel. Each column is
# one 256x128 SRAM or a stack of two 256x64 SRAMs.
proc place_pair {west_column east_column x tier} {
  global macro_width halo channel south_base north_base line_height gap
  set east_x [expr {$x + $macro_width + 2 * $halo + $channel}]
  foreach column [list $west_column $east_column] column_x [list $x $east_x] face {east west} {
    set y [expr {$tier eq "south" ? $south_base : $north_base}]
    foreach inst $column {
      place_sram $inst $column_x $y $face $tier
      set y [expr {$y + $line_height + $gap}]
    }
  }
}

set west_line_pair [expr {$core_east - 2 * $pair_width}]
set east_line_pair [expr {$core_east - $pair_width}]

# North tier
place_pair [lrange $quarter_srams 0 0] [lrange $quarter_srams 1 1] $core_west north
place_sram $psum_sram [expr {$core_west + $pair_width}] $north_base east north
place_pair [lrange $line_srams 0 1] [lrange $line_srams 2 3] $west_line_pair north
place_pair [lrange $line_srams 4 5] [lrange $line_srams 6 7] $east_line_pair north

# South tier
place_pair [lrange $coef_srams 0 0] [lrange $coef_srams 1 1] $core_west south
place_pair [lrange $line_srams 8 9] [lrange $line_srams 10 11] $west_line_pair south
place_pair [lrange $line_srams 12 13] [lrange $line_srams 14 15] $east_line_pair south

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

set waist_south [expr {$core_south + $tier_height + $gap}]
set waist_north [expr {$core_north - $tier_height - $gap}]

proc blockage {x1 y1 x2 y2} {
  global block units
  return [odb::dbBlockage_create $block [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
    [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
}

# The mouths of the channels carry the SRAM buses into the waist, so the
# placer keeps their first 5 um free and leaves them to repair buffers.
set mouth 5.0
set channel_wests [list \
  [expr {$core_west + $macro_width + $halo}] \
  [expr {$west_line_pair + $macro_width + $halo}] \
  [expr {$east_line_pair + $macro_width + $halo}]]
foreach west $channel_wests {
  [blockage $west $waist_north [expr {$west + $channel}] [expr {$waist_north + $mouth}]] setSoft
  [blockage $west [expr {$waist_south - $mouth}] [expr {$west + $channel}] $waist_south] setSoft
}
set psum_channel_west [expr {$core_west + $pair_width + $macro_width + $halo}]
[blockage $psum_channel_west $waist_north [expr {$psum_channel_west + $channel}] \
  [expr {$waist_north + $mouth}]] setSoft

# The variance test sits where the four line channels meet the waist. An
# area of 100 um2 beside it stays below 60% density for the functional ECO.
set reserve_height [expr {min(10.0, $waist_north - $waist_south - 2.0)}]
set reserve_width  [expr {100.0 / $reserve_height}]
set reserve_x      [expr {$east_line_pair - $reserve_width / 2}]
set reserve_y      [expr {($waist_south + $waist_north - $reserve_height) / 2}]
[blockage $reserve_x $reserve_y [expr {$reserve_x + $reserve_width}] \
  [expr {$reserve_y + $reserve_height}]] setMaxDensity 60

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_north [expr {double([[$block getDieArea] yMax]) / $units}]

# Register ports and clocks over the partial-sum channel, nearest the
# middle of the north edge
set north_middle [expr {$psum_channel_west + $channel / 2}]
place_pin -pin_name clk         -layer M5 -location [list [expr {$north_middle - 0.096}] $die_north] -pin_size {0.024 0.192}
place_pin -pin_name s_axil_aclk -layer M5 -location [list [expr {$north_middle + 0.096}] $die_north] -pin_size {0.024 0.192}

# The other pins keep the side, layer and place of the pin order that was
# handed to integration. A pin missing from the file or an entry without a
# port stops the floorplan, because the order is fixed at the parent.
set die_east [expr {double([[$block getDieArea] xMax]) / $units}]
set pin_depth 0.084
set pin_width 0.024

set order_channel [open $::env(PRS_ROOT)/flow/pin_order.txt]
set pin_lines [split [read $order_channel] \n]
close $order_channel

set ordered {}
foreach line $pin_lines {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^\s*(west|east|north|south)\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> side layer along name]} {
    error "floorplan: can't read the pin order line '$line'"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: pin order entry $name has no port"
  }
  lappend ordered $name
  if {$name in {clk s_axil_aclk}} {
    continue
  }
  switch $side {
    west  { set location [list [expr {$pin_depth / 2}] $along];               set size [list $pin_depth $pin_width] }
    east  { set location [list [expr {$die_east - $pin_depth / 2}] $along];   set size [list $pin_depth $pin_width] }
    south { set location [list $along [expr {$pin_depth / 2}]];               set size [list $pin_width $pin_depth] }
    north { set location [list $along [expr {$die_north - $pin_depth / 2}]]; set size [list $pin_width $pin_depth] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $ordered} {
    error "floorplan: port [$bterm getName] is not in the pin order"
  }
}
