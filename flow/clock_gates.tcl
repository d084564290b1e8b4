# ============================================================================
# clock_gates.tcl : clock gates split into local groups
# ============================================================================

# Synthesis gives one ICG to each enable, however many flip-flops it has
# and however far apart they lie. Each gate is cloned here so that every
# copy drives at most PRS_GATE_FANOUT nearby flip-flops directly. The
# gates then stand at the leaves of the register tree, and no tree is
# built below them, so gated and free flip-flops see the same depth.
set block       [ord::get_db_block]
set fanout      $::env(PRS_GATE_FANOUT)
set gate_master [[ord::get_db] findMaster $::env(PRS_GATE_CELL)]
if {$gate_master eq "NULL"} {
  error "clock_gates: no master $::env(PRS_GATE_CELL)"
}

set span [expr {$::env(PRS_GATE_SPAN) * [$block getDbUnitsPerMicron]}]
set macro_gate_master [[ord::get_db] findMaster $::env(PRS_MACRO_GATE_CELL)]
if {$macro_gate_master eq "NULL"} {
  error "clock_gates: no master $::env(PRS_MACRO_GATE_CELL)"
}

# Splits a list of {iterm x y} across its wider side until each group has
# at most fanout sinks within a box of the given width plus height.
proc split_group {sinks fanout span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $fanout && $width + $height <= $span || [llength $sinks] == 1} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set groups [expr {max(2, int(ceil([llength $sinks] / double($fanout))))}]
  set half [expr {int(ceil($groups / 2.0)) * [llength $sinks] / $groups}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
                 [split_group [lrange $sorted $half end] $fanout $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
set macro_gates 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  $gate swapMaster $gate_master
  set groups [split_group $sinks $fanout $span]

  # A gate in front of an SRAM stands just outside the macro, level with
  # its clock pin, in place of the macro's own clock buffer.
  if {[llength $sinks] == 1} {
    lassign [lindex $sinks 0] iterm x y
    set macro [$iterm getInst]
    if {[[$macro getMaster] isBlock]} {
      $gate swapMaster $macro_gate_master
      set box [$macro getBBox]
      set gap [expr {int(($::env(PRS_MACRO_HALO) + 0.5) * [$block getDbUnitsPerMicron])}]
      set gate_width [[$gate getMaster] getWidth]
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $gap - $gate_width}]
      } else {
        set x [expr {[$box xMax] + $gap}]
      }
      $gate setLocation [expr {int($x)}] [expr {int($y)}]
      incr macro_gates
      continue
    }
  }

  # The first group stays on the original gate and net.
  set index 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set name "[$gate getName]_split$index"
    set clone [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_split$index"]
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
    incr clones
  }
}
puts "clock_gates: [llength $gates] gates, $clones clones, at most $fanout flip-flops within $::env(PRS_GATE_SPAN) um each, $macro_gates beside SRAM clock pins"
