# ============================================================================
# eco.tcl : functional change applied to the routed database
# ============================================================================

# The change itself is a list of edits in ECO_EDITS. This script holds the
# frozen cells in place around it and reroutes only the touched nets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the frozen layout
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set frozen {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend frozen $inst
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

source $::env(ECO_EDITS)

# ----------------------------------------------------------------------------
# Placement and routing of the change
# ----------------------------------------------------------------------------

# Only new and resized cells may move.
foreach inst $frozen {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}

# Every net whose pins changed loses its wires and is routed again.
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/eco.odb
write_verilog $::env(RESULTS_DIR)/eco.v
