# ============================================================================
# view_extract.tcl : parasitics of the final database per corner
# ============================================================================

read_db $::env(VIEW_DATABASE)

# ASAP7 ships one set of extraction rules, so a single extraction gives
# the SPEF of every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

foreach corner {SS FF TT} {
  write_spef $::env(VIEW_DIR)/prs_top_$corner.spef
}
