# ============================================================================
# eco_delta.tcl : gate netlist of the ECO's new logic
# ============================================================================

set sources [expr {[info exists ::env(ECO_DELTA_SOURCES)] ? $::env(ECO_DELTA_SOURCES) : "eco/mean_delta.sv"}]
foreach source $sources {
  yosys read_verilog -sv $::env(PRS_ROOT)/$source
}
foreach lib $::env(ECO_LIB_FILES) {
  yosys read_liberty -lib $lib
}
yosys hierarchy -check
yosys synth -run begin:fine
yosys synth -run fine:check
yosys opt -purge

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# Spare cells only: every cell of the libraries outside ECO_SPARE_CELLS is
# barred, so that the change maps onto the types that the pool holds.
if {[info exists ::env(ECO_SPARE_CELLS)] && $::env(ECO_SPARE_CELLS) ne ""} {
  set dont_use {}
  foreach lib $::env(ECO_LIB_FILES) {
    set text [exec zcat -f $lib]
    foreach {match cell} [regexp -all -inline {cell\s*\(\s*"?([A-Za-z0-9_]+)} $text] {
      regsub {_ASAP7_75t_\w+$} $cell {} type
      if {[lsearch -exact $::env(ECO_SPARE_CELLS) $type] < 0} {
        lappend dont_use -dont_use $cell
      }
    }
  }
}
set liberty {}
foreach lib $::env(ECO_LIB_FILES) {
  lappend liberty -liberty $lib
}
yosys abc {*}$liberty {*}$dont_use
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
yosys stat
yosys check -assert
yosys select -assert-none {t:$*}
yosys write_blif $::env(ECO_DELTA)
yosys write_verilog -noattr $::env(ECO_DELTA_V)
