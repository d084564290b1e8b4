# ============================================================================
# rename_nets.tcl : net names that clash with instance names
# ============================================================================

# Simulators reject a net and an instance of one name in a module, which
# the first SRAM clock buffers of run 006 had. Such nets get a suffix, and
# the netlist and the parasitics are written again. Only names change.
read_db $::env(RENAME_DATABASE)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "rename_nets: $renamed nets renamed"

# Physical-only cells (fill, taps) stay out of the netlist, as in the flow.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

set stem [file rootname $::env(RENAME_DATABASE)]
write_db $::env(RENAME_DATABASE)
write_def $stem.def
write_verilog -remove_cells $physical $stem.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $stem.spef
