# ============================================================================
# four_state_no_reset.tcl : netlist with the bvalid register left unreset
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

# ----------------------------------------------------------------------------
# Register behind s_axil_bvalid
# ----------------------------------------------------------------------------

set net [[$block findBTerm s_axil_bvalid] getNet]
set flop ""
for {set depth 0} {$depth < 16 && $flop eq ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "four_state_no_reset: s_axil_bvalid has no driver"
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    set flop $driver
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    error "four_state_no_reset: s_axil_bvalid is driven by $master"
  }
}
if {$flop eq ""} {
  error "four_state_no_reset: no register found behind s_axil_bvalid"
}

# ----------------------------------------------------------------------------
# Reset removed
# ----------------------------------------------------------------------------

# An inverter from QN back to D makes the register hold its power-up value,
# so no reset or load reaches it.
set hold [odb::dbNet_create $block fault_bvalid_hold]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] fault_bvalid_inverter]
[$inverter findITerm A] connect [[$flop findITerm QN] getNet]
[$inverter findITerm Y] connect $hold
[$flop findITerm D] disconnect
[$flop findITerm D] connect $hold
puts "four_state_no_reset: [$flop getName] ([[$flop getMaster] getName]) now holds its QN"

write_verilog $::env(FAULT_OUTPUT)
