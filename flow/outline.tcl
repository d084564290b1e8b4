# ============================================================================
# outline.tcl : die and core outline from the cell area
# ============================================================================

lassign $argv cell_area utilization channel halo margin lef_dir

# Macro sizes
proc macro_size {file} {
  set channel [open $file]
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $channel] -> width height
  close $channel
  return [list $width $height]
}
lassign [macro_size $lef_dir/fakeram_256x64.lef]  line_width  line_height
lassign [macro_size $lef_dir/fakeram_256x128.lef] wide_width  wide_height

set site_width 0.054
set row_height 0.27

# Tier width
# Three pairs per tier face each other across a channel with a halo on both
# faces. The fourth unit (partial-sum SRAM or logic bay) has one pin face.
set pair_width [expr {2 * $line_width + 2 * $halo + $channel}]
set unit_width [expr {$line_width + $halo + $channel}]
set core_width [expr {3 * $pair_width + $unit_width}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]

# Core height
set macro_area  [expr {17 * $line_width * $line_height + 4 * $wide_width * $wide_height}]
set tier_height [expr {max(2 * $line_height, $wide_height)}]
set core_height [expr {($cell_area / $utilization + $macro_area) / $core_width}]

# The waist keeps at least one channel width of rows.
set core_height [expr {max($core_height, 2 * $tier_height + $channel)}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]

if {$core_height / $core_width > 1.3} {
  puts stderr "outline: aspect ratio [format %.2f [expr {$core_height / $core_width}]] is over 1.3"
  exit 1
}

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "0 0 %.3f %.3f %.3f %.3f %.3f %.3f" $die_width $die_height \
  $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
