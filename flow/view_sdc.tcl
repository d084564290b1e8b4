# ============================================================================
# view_sdc.tcl : standalone SDC of one mode
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "view_sdc: FAIL $message"
  exit 1
}

set flow_home $::env(FLOW_HOME)
set platform  $flow_home/platforms/asap7
set database  $::env(VIEW_DATABASE)
set sdc       constraints/$::env(VIEW_MODE).sdc
set corner    slow
set output    $::env(VIEW_DIR)

# The port delays are resolved against the built tree at the slow corner,
# where the port budgets are defined.
source $::env(PRS_ROOT)/scripts/sta_load.tcl

write_sdc -no_timestamp -digits 4 $output/prs_top_$::env(VIEW_MODE).sdc
