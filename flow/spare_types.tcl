# ============================================================================
# spare_types.tcl : logic cell types of the targeted reserve
# ============================================================================

# The change is mapped onto these types, so the library that the mapper
# sees is the pool's own. The full adder is left out, because the mapper
# takes no cell with two outputs.
source [file join [file dirname [info script]] spare_pool.tcl]
set types {}
foreach {name places cells} $targeted {
  foreach {type count} $cells {
    if {![string match *:* $type] && [lsearch -exact $types $type] < 0} {
      lappend types $type
    }
  }
}
foreach {type count} $general_cells {
  if {![string match *:* $type] && $type ne "FAx1" && [lsearch -exact $types $type] < 0} {
    lappend types $type
  }
}
puts [lsort $types]
