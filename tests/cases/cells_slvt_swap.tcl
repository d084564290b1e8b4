# ============================================================================
# cells_slvt_swap.tcl : LVT and RVT logic swapped to SLVT, 40% share
# ============================================================================

# Sourced by scripts/check_cells.tcl through CHECK_EDIT. The swaps are made
# in memory only and the database is never written.
set block  [ord::get_db_block]
set target 0.40

set swappable {}
set total 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    continue
  }
  incr total
  if {[regexp {^(.+_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      lappend swappable [list [$inst getName] $inst $twin]
    }
  } elseif {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set needed [expr {int(ceil($target * $total)) - $slvt}]
if {$needed > [llength $swappable]} {
  error "cells_slvt_swap: only [llength $swappable] cells have an SLVT twin, $needed needed"
}
foreach entry [lrange [lsort -index 0 $swappable] 0 [expr {$needed - 1}]] {
  lassign $entry name inst twin
  if {![$inst swapMaster $twin]} {
    error "cells_slvt_swap: $name can't take [$twin getName]"
  }
}
puts "cells_slvt_swap: $needed of $total cells swapped to SLVT"
