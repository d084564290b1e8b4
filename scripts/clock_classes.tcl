# ============================================================================
# clock_classes.tcl : clock network instances by tree level
# ============================================================================

# Each instance is put in one class by its master and by where it stands in
# the tree: root (port buffer and delay chain), htree, branch, leaf (drives
# clock pins), split_gate, sram_gate, flop, sram, or other.
proc drives_macro {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc drives_sinks {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
          return 1
        }
      }
    }
  }
  return 0
}

proc classify {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return [expr {[drives_macro $inst] ? "sram_gate" : "split_gate"}]
  }
  if {[[$inst getMaster] isSequential]} {
    return flop
  }
  if {[regexp {^(clk|s_axil_aclk)_(port|delay_|window_)\d*$} $name]} {
    return root
  }
  if {![string match BUF* $master]} {
    return other
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return other
  }
  set net [$input getNet]
  if {![string match clk* [$net getName]] && ![string match s_axil_aclk* [$net getName]]} {
    return other
  }
  if {[string match *_branch* $name]} {
    return branch
  }
  if {[drives_sinks $inst]} {
    return leaf
  }
  return htree
}

