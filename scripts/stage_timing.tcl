# ============================================================================
# stage_timing.tcl : slack of a flow database at one corner
# ============================================================================

# STAGE_DATABASE, STAGE_CORNER (slow or fast) and STAGE_SDC name the inputs.
# Placement parasitics, or STAGE_SPEF where given, and propagated clocks
# once the tree is built.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(STAGE_CORNER)
set tag      [dict get {slow SS fast FF} $corner]

foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
               {*}[glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
               $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef] {
  read_lef $lef
}
foreach vt {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(STAGE_DATABASE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# Summary
set side [expr {$corner eq "slow" ? "max" : "min"}]
puts [format "stage_timing: %s %s worst slack %.1f ps, total %.1f ps" $corner $side \
  [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
