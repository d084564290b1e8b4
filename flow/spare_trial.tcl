# ============================================================================
# spare_trial.tcl : the change mapped onto the placed pool, timed at SS
# ============================================================================

# Run on the database after the clock tree, before routing. The change's
# nets are placement estimates, the rest of the design too.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TRIAL_STAGE)] ? $::env(TRIAL_STAGE) : "4_cts"}]
set sdc   [expr {[info exists ::env(TRIAL_SDC)] ? $::env(TRIAL_SDC) : "4_cts"}]
load_design $stage.odb $sdc.sdc

# The base is timed first, so that the change's slack can be read
# against the base's own on the same estimates.
source $::env(PRS_ROOT)/flow/cts_pre.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PRS_ROOT)/flow/repair.sdc
set_propagated_clock [all_clocks]
puts "spare_trial: base before the change"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -to [get_pins -hierarchical {u_blend/target*/D}] -format end -digits 1
report_checks -path_delay max -to [get_pins -hierarchical {u_regs/rd_value*/D}] -format end -digits 1

source $::env(ECO_EDITS)
estimate_parasitics -placement
puts "spare_trial: with the change"

# Threshold and read-back paths, then the worst of the design
set threshold [get_pins -hierarchical {u_blend/target*/D}]
set readback  [get_pins -hierarchical {u_regs/rd_value*/D}]
set copies    [get_pins [lmap inst [dict values $new_registers] {string cat [$inst getName] /D}]]
foreach corner {slow} {
  report_checks -corner $corner -path_delay max -to $threshold -group_path_count 9 -endpoint_path_count 1 -format end -digits 1
  report_checks -corner $corner -path_delay max -to $readback -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
  report_checks -corner $corner -path_delay max -to $threshold -fields {fanout cap slew} -digits 1
  report_checks -corner $corner -path_delay max -to $readback -fields {fanout cap slew} -digits 1
}
report_checks -corner slow -path_delay max -to $copies -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -corner fast -path_delay min -to [concat $threshold $readback $copies] -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The edited database, unrouted, for the logic checks of the changed
# revision before the base is routed (signoff --only structure,equiv with
# -D run set to a folder that holds it as results/6_final.odb)
orfs_write_db $::env(RESULTS_DIR)/spare_trial.odb
