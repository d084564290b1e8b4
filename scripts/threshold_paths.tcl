# ============================================================================
# threshold_paths.tcl : SS setup paths of the mean threshold
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "threshold_slack: FAIL $message"
  exit 1
}

set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform  $flow_home/platforms/asap7
set run       [setting SLACK_RUN build/signoff/prs_top-eco]
set reports   [setting SLACK_REPORTS build/threshold_slack/prs_top-eco]

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

if {![file isdirectory $run]} {
  stop "no sign-off run folder $run"
}
set database $run/layout/final.odb
if {![file readable $database]} {
  stop "no layout/final.odb in $run"
}
set spef $run/parasitics/SS.spef
if {![file readable $spef]} {
  stop "no parasitics/SS.spef in $run"
}

# The sign-off's own SS extraction is read. Without the parasitics setting
# sta_load.tcl would extract the database again when the SPEF is missing.
set ::env(CHECK_SPEF)       $spef
set ::env(CHECK_PARASITICS) spef
set sdc    [setting SLACK_SDC constraints/func.sdc]
set corner slow
set output $reports
source [file dirname [info script]]/sta_load.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set targets    [get_pins -quiet -hierarchical {u_blend/target*/D}]
set shifts     [get_cells -quiet -hierarchical {u_blend/mean_shift*}]

# In the metal-only revision the new registers are spares, named in the
# register map that the change writes.
set map [setting SLACK_MAP ""]
set shift_bits [dict create]
if {$map ne ""} {
  if {![file readable $map]} {
    stop "no register map $map"
  }
  set shifts {}
  set channel [open $map]
  foreach line [split [read $channel] \n] {
    if {[regexp {^u_blend/mean_shift\[(\d+)\] (\S+)$} $line -> bit cell]} {
      lappend shifts [get_cells $cell]
      dict set shift_bits $cell $bit
    }
  }
  close $channel
}
set read_words [get_pins -quiet -hierarchical {u_regs/rd_value*/D}]
if {[llength $targets] == 0 || [llength $read_words] == 0} {
  stop "no u_blend/target or u_regs/rd_value flip-flops in $database"
}
if {[llength $shifts] == 0} {
  stop "no u_blend/mean_shift flip-flops in $database, which is not the changed revision"
}

file mkdir $reports

report_checks -path_delay max -to $targets -group_path_count [llength $targets] \
  -endpoint_path_count 1 -format full_clock_expanded -digits 3 > $reports/target.rpt

foreach flop $shifts {
  if {[dict exists $shift_bits [get_full_name $flop]]} {
    set bit [dict get $shift_bits [get_full_name $flop]]
  } elseif {![regexp {mean_shift\[(\d+)\]} [get_full_name $flop] -> bit]} {
    stop "unexpected flip-flop name [get_full_name $flop]"
  }
  report_checks -path_delay max -from $flop -format full_clock_expanded -digits 3 > $reports/mean_shift_$bit.rpt
}

report_checks -path_delay max -to $read_words -format full_clock_expanded -digits 3 > $reports/rd_value.rpt
