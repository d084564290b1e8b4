# ============================================================================
# spare_types.tcl : logic cell types of the targeted reserve
# ============================================================================

# The change is mapped onto exactly these types, so the library that the
# mapper sees is the reserve's own.
source [file join [file dirname [info script]] spare_pool.tcl]
set types {}
foreach {name places cells} $targeted {
  foreach {type count} $cells {
    if {![string match *:* $type] && [lsearch -exact $types $type] < 0} {
      lappend types $type
    }
  }
}
puts [lsort $types]
