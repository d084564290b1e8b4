# ============================================================================
# cts_pre.tcl : tree wire RC, macro clock pins off the builder
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, the M5 value is 19.
set_wire_rc -clock -layer M5

# Clock gates split into local groups
source $::env(PRS_ROOT)/flow/clock_gates.tcl
global_connect

# Macro clock pins
# The builder would put the SRAMs on a macro tree of their own, which
# arrives far from the flip-flops. They are taken off here and hung on
# the register tree once it is built.
set ::prs_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName]/clk is not connected"
  }
  lappend ::prs_macro_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
puts "cts: [llength $::prs_macro_clock_pins] macro clock pins taken off the tree"
