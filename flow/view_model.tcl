# ============================================================================
# view_model.tcl : Liberty timing model of one corner
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "view_model: FAIL $message"
  exit 1
}

set flow_home $::env(FLOW_HOME)
set platform  $flow_home/platforms/asap7
set database  $::env(VIEW_DATABASE)
set sdc       $::env(VIEW_SDC)
set corner    $::env(VIEW_CORNER)
set output    $::env(VIEW_DIR)

# Only this corner's libraries are loaded. With both corners in one
# session the fast model took the slow clock-to-output delays.
source $::env(PRS_ROOT)/scripts/sta_load.tcl

set name prs_top_[dict get {slow SS fast FF} $corner]
write_timing_model -library_name $name -cell_name prs_top $output/$name.lib
