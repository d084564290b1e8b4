# ============================================================================
# clock_tree_late_flop.tcl : buffer chain ahead of one core flip-flop
# ============================================================================

# Sourced by scripts/check_clock_tree.tcl through CHECK_EDIT. The database
# is changed in memory only and never written.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set length 24

# First flip-flop of clk by name, so that the test always picks the same one
set flops {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend flops [list [get_full_name $pin] $iterm]
  }
}
lassign [lindex [lsort -index 0 $flops] 0] victim clock_pin
set net [$clock_pin getNet]
lassign [[$clock_pin getInst] getLocation] x y

$clock_pin disconnect
for {set index 0} {$index < $length} {incr index} {
  set inst [odb::dbInst_create $block $buffer late_clock_buffer_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net

puts "clock_tree_late_flop: $length buffers ahead of $victim"
