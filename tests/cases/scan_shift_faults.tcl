# ============================================================================
# scan_shift_faults.tcl : netlist with two broken scan chains
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram_256x128.lef
read_verilog $::env(FAULT_NETLIST)
link_design prs_top

set db    [ord::get_db]
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chain 2: a clock gate without scan_en
# ----------------------------------------------------------------------------

# The chain is followed from scan_in[2] through buffers to the first
# flip-flop whose clock comes from a clock gate. That gate's SE is tied low
# again, as synthesis left it.
set net [[$block findBTerm "scan_in\[2\]"] getNet]
set gate ""
for {set length 0} {$length < 4000 && $gate eq ""} {incr length} {
  set next ""
  set pending [list $net]
  while {[llength $pending] > 0 && $next eq ""} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        set next $inst
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$next eq ""} {
    error "scan_shift_faults: chain 2 ends after $length flip-flops"
  }
  set clock [[$next findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set source [driver $clock]
    if {$source eq ""} {
      break
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $source
      break
    }
    if {![regexp {^(BUF|HB|CKINV|INV)} $master]} {
      break
    }
    set clock [[$source findITerm A] getNet]
  }
  set net [[$next findITerm QN] getNet]
}
if {$gate eq ""} {
  error "scan_shift_faults: no flip-flop of chain 2 sits behind a clock gate"
}

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] fault_gate_tie]
set low [odb::dbNet_create $block fault_gate_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low
puts "scan_shift_faults: chain 2, flip-flop $length is behind [$gate getName], whose SE is now tied low"

# ----------------------------------------------------------------------------
# Chain 5: scan input open
# ----------------------------------------------------------------------------

set port [$block findBTerm "scan_in\[5\]"]
set net [$port getNet]
$port disconnect
$net rename fault_scan_in_open
puts "scan_shift_faults: scan_in\[5\] is disconnected from [llength [$net getITerms]] pins"

write_verilog $::env(FAULT_OUTPUT)
