# ============================================================================
# spare_faults.tcl : four faults in the spare pool, for the check's test
# ============================================================================

set block [ord::get_db_block]
set gate_output ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $gate_output eq ""} {
    set gate_output [[$inst findITerm GCLK] getNet]
  }
}

# A spare gate unfixed, one with an input untied, a spare flip-flop moved
# behind a clock gate, and one spare removed
set done [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_general0_* $name]} {
    continue
  }
  if {[string match *_NAND2x1_* $name] && ![dict exists $done unfixed]} {
    $inst setPlacementStatus PLACED
    dict set done unfixed $name
  } elseif {[string match *_NOR2x1_* $name] && ![dict exists $done untied]} {
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    [$inst findITerm A] disconnect
    dict set done untied $name
  } elseif {[string match *_SDFHx1_* $name] && ![dict exists $done gated]} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $gate_output
    dict set done gated $name
  } elseif {[string match *_XOR2x1_* $name] && ![dict exists $done removed]} {
    dict set done removed $name
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
  }
}
puts "spare_faults: $done"
