# ============================================================================
# view_sdc_read.tcl : written SDC read alone on the netlist
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set sdc      $::env(VIEW_SDC)

# ----------------------------------------------------------------------------
# Slow corner libraries and netlist
# ----------------------------------------------------------------------------

set channel [open $platform/config.mk]
set platform_settings [string map [list "\\\n" " "] [read $channel]]
close $channel
regexp -line {^export\s+WC_NLDM_LIB_FILES_T\s*=\s*(.+)$} $platform_settings -> templates

foreach flavour {L R SL} {
  foreach template $templates {
    read_liberty [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $flavour] $template]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_verilog $::env(VIEW_DIR)/prs_top.v
link_design prs_top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The caller rejects any message printed after this line.
puts "view_sdc_read: reading $sdc"
read_sdc $sdc
puts "view_sdc_read: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
puts "view_sdc_read: done"
