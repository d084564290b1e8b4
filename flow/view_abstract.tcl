# ============================================================================
# view_abstract.tcl : LEF abstract and netlist of the final database
# ============================================================================

read_db $::env(VIEW_DATABASE)
set block [ord::get_db_block]

# Every layer that holds a shape is blocked in full over the outline.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/prs_top.lef

# Taps, fillers and decaps have no function and stay out of the netlist,
# as do the supply pins.
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    lappend physical_masters [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_masters] $::env(VIEW_DIR)/prs_top.v
