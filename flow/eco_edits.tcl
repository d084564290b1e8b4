# ============================================================================
# eco_edits.tcl : MEAN_SHIFT edits on the routed base database
# ============================================================================

# Every cell and net is found by query from register names, so the edits
# follow the base database that the flow rebuilds. New logic comes from the
# gate netlist of eco/mean_delta.sv (ECO_DELTA, BLIF).

set db    [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set eco_cells {}
set eco_count 0

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------

# Flip-flops by their RTL name (u_blend/spread[8]), from names such as
# u_blend/spread\[8\]$_DFFE_PP_
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no flip-flop $name in the base database"
  }
  return [dict get $::registers $name]
}

proc qn {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $name has no QN net"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {inst} {
  return [$inst getLocation]
}

proc new_net {} {
  incr ::eco_count
  return [odb::dbNet_create $::block eco_net_$::eco_count]
}

proc new_cell {master_name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  incr ::eco_count
  set inst [odb::dbInst_create $::block $master eco_cell_$::eco_count]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The true value of a flip-flop output: an inverter already on its QN net,
# or a new one beside the flip-flop.
proc true_net {qn_net} {
  foreach iterm [$qn_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        return $out
      }
    }
  }
  lassign [location [[driver $qn_net] getInst]] x y
  set inverter [new_cell INVx1_ASAP7_75t_SL $x $y]
  connect $inverter A $qn_net
  set out [new_net]
  connect $inverter Y $out
  return $out
}

# ----------------------------------------------------------------------------
# New flip-flops
# ----------------------------------------------------------------------------

# Each one copies the master, scan enable and place of a reference register,
# and takes the clock leaf of the nearest register of its enable group.
proc leaf_near {group x y} {
  set best ""
  set best_distance 1e18
  dict for {name inst} $::registers {
    if {![string match $group $name]} {
      continue
    }
    lassign [location $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best [[$inst findITerm CLK] getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no register in group $group"
  }
  return $best
}

set new_registers [dict create]

proc add_register {name suffix reference group} {
  set ref [register $reference]
  lassign [location $ref] x y
  set inst [odb::dbInst_create $::block [$ref getMaster] "[string map {[ \\[ ] \\]} $name]$suffix"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  connect $inst CLK [leaf_near $group $x $y]
  connect $inst SE [[$ref findITerm SE] getNet]
  connect $inst QN [new_net]
  dict set ::new_registers $name $inst
  dict set ::registers $name $inst
  return $inst
}

for {set bit 0} {$bit < 3} {incr bit} {
  add_register u_regs/prog_mean_shift\[$bit\] {$_SDFFE_PP0P_} u_regs/prog_gain_shift\[$bit\] {u_regs/prog_gain_shift*}
  add_register u_seq/act_mean_shift\[$bit\]  {$_SDFFE_PP0P_} u_seq/act_gain_shift\[$bit\]  {u_seq/act_gain_shift*}
  add_register u_seq/out_mean_shift\[$bit\]  {$_SDFFE_PP0P_} u_seq/out_gain_shift\[$bit\]  {u_seq/out_gain_shift*}
  add_register u_blend/mean_shift\[$bit\]    {$_DFFE_PP_}    u_blend/var_thresh\[$bit\]   {u_blend/var_thresh*}
}
for {set bit 0} {$bit < 10} {incr bit} {
  add_register u_blend/mean_s9\[$bit\]  {$_DFFE_PP_} u_blend/sum1_s8\[[expr {$bit + 3}]\] {u_blend/square_sum1*}
  add_register u_blend/mean_s10\[$bit\] {$_DFFE_PP_} u_blend/spread\[[expr {$bit + 8}]\] {u_blend/spread*}
}

# ----------------------------------------------------------------------------
# Copies of a sibling's next-state logic
# ----------------------------------------------------------------------------

# act_mean_shift and out_mean_shift load exactly when bit 0 of act_gain_shift
# and out_gain_shift do, with the same reset value. Their next-state gates
# are copied with the sibling's registers swapped for the new ones; gates
# that do not depend on those registers (enable, reset) are shared.
proc depends {net keys depth} {
  if {[dict exists $keys [$net getName]]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  set source [driver $net]
  if {$source eq "" || [string match SDF* [[[$source getInst] getMaster] getName]]} {
    return 0
  }
  foreach iterm [[$source getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      if {[depends [$iterm getNet] $keys [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc copy_cone {net keys} {
  upvar #0 copies copies
  set name [$net getName]
  if {[dict exists $keys $name]} {
    return [dict get $keys $name]
  }
  if {[dict exists $copies $name]} {
    return [dict get $copies $name]
  }
  if {![depends $net $keys 6]} {
    return $net
  }
  set source [driver $net]
  set inst [$source getInst]
  lassign [location $inst] x y
  set copy [new_cell [[$inst getMaster] getName] $x $y]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      connect $copy [[$iterm getMTerm] getName] [copy_cone [$iterm getNet] $keys]
    }
  }
  set out [new_net]
  connect $copy [[$source getMTerm] getName] $out
  dict set copies $name $out
  return $out
}

for {set bit 0} {$bit < 3} {incr bit} {
  set copies [dict create]
  set keys [dict create]
  dict set keys [[qn u_regs/prog_gain_shift\[0\]] getName] [qn u_regs/prog_mean_shift\[$bit\]]
  dict set keys [[qn u_seq/act_gain_shift\[0\]] getName]  [qn u_seq/act_mean_shift\[$bit\]]
  dict set keys [[qn u_seq/out_gain_shift\[0\]] getName]  [qn u_seq/out_mean_shift\[$bit\]]
  foreach {target sibling} [list u_seq/act_mean_shift\[$bit\] u_seq/act_gain_shift\[0\] \
                                 u_seq/out_mean_shift\[$bit\] u_seq/out_gain_shift\[0\]] {
    set d [[[register $sibling] findITerm D] getNet]
    connect [register $target] D [copy_cone $d $keys]
  }
}

# ----------------------------------------------------------------------------
# Register copies
# ----------------------------------------------------------------------------

for {set bit 0} {$bit < 3} {incr bit} {
  connect [register u_blend/mean_shift\[$bit\]] D [true_net [qn u_seq/out_mean_shift\[$bit\]]]
}
for {set bit 0} {$bit < 10} {incr bit} {
  connect [register u_blend/mean_s9\[$bit\]] D [true_net [qn u_blend/sum1_s8\[[expr {$bit + 3}]\]]]
}

# ----------------------------------------------------------------------------
# New logic from the gate netlist
# ----------------------------------------------------------------------------

# The nearest copy of a net along its buffer tree, for a heavily loaded
# source such as the core reset. Only nets that already drive logic count,
# so that the new load joins a leaf of the tree, not its root.
proc drives_logic {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![string match BUFx* $master] && ![string match HB* $master]} {
      return 1
    }
  }
  return 0
}

proc nearest_copy {net x y} {
  set best $net
  set source [driver $net]
  set best_distance 1e18
  if {$source ne "" && [drives_logic $net]} {
    lassign [location [$source getInst]] sx sy
    set best_distance [expr {abs($sx - $x) + abs($sy - $y)}]
  }
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      lappend queue $out
      lassign [location $inst] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance && [drives_logic $out]} {
        set best $out
        set best_distance $distance
      }
    }
  }
  return $best
}

# The cells of one model, placed at the centre of its bound nets' drivers;
# the placement step spreads them.
proc add_model {model bindings} {
  set lines {}
  set inside 0
  set file [open $::env(ECO_DELTA)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\.model (\S+)} $line -> name]} {
      set inside [expr {$name eq $model}]
    } elseif {$inside && [string match .subckt* $line]} {
      lappend lines $line
    } elseif {$inside && [regexp {^\.names (\S+) (\S+)} $line]} {
      error "eco: $model has a buffer or constant ($line), which the script does not place"
    }
  }
  close $file
  if {[llength $lines] == 0} {
    error "eco: no cells for $model in $::env(ECO_DELTA)"
  }

  set xs {}
  set ys {}
  dict for {port net} $bindings {
    set source [driver $net]
    if {$source ne ""} {
      lassign [location [$source getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]

  set nets $bindings
  foreach line $lines {
    set fields [lassign [regexp -all -inline {\S+} $line] keyword master]
    set inst [new_cell $master $x $y]
    foreach field $fields {
      lassign [split $field =] pin name
      if {![dict exists $nets $name]} {
        dict set nets $name [new_net]
      }
      connect $inst $pin [dict get $nets $name]
    }
  }
  return $nets
}

# The mean term, shifted by the next MEAN_SHIFT as mean_s10 stores it. The
# shift loads under the enable of the gate that clocks var_thresh.
set gate [driver [[[register u_blend/var_thresh\[0\]] findITerm CLK] getNet]]
if {$gate eq "" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
  error "eco: u_blend/var_thresh is not behind a clock gate"
}
set bindings [dict create]
dict set bindings load [[[$gate getInst] findITerm ENA] getNet]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set bindings mean_s9_qn\[$bit\] [qn u_blend/mean_s9\[$bit\]]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set bindings out_mean_shift_qn\[$bit\] [qn u_seq/out_mean_shift\[$bit\]]
  dict set bindings mean_shift_qn\[$bit\]     [qn u_blend/mean_shift\[$bit\]]
}
set nets [add_model prs_eco_shift $bindings]
for {set bit 0} {$bit < 10} {incr bit} {
  connect [register u_blend/mean_s10\[$bit\]] D [dict get $nets mean_s10_d\[$bit\]]
}

# Detail test in the blend unit
set bindings [dict create]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set bindings mean_s10_qn\[$bit\] [qn u_blend/mean_s10\[$bit\]]
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set bindings var_thresh_qn\[$bit\] [qn u_blend/var_thresh\[$bit\]]
}
for {set bit 0} {$bit < 18} {incr bit} {
  dict set bindings spread_qn\[$bit\] [qn u_blend/spread\[[expr {$bit + 8}]\]]
}
for {set bit 0} {$bit < 9} {incr bit} {
  dict set bindings scaled_mask_s10_qn\[$bit\] [qn u_blend/scaled_mask_s10\[$bit\]]
}
set nets [add_model prs_eco_blend $bindings]

# The target flip-flops take the new test. The old test's gates are left
# in place without loads, so that no start cell is removed.
for {set bit 0} {$bit < 9} {incr bit} {
  connect [register u_blend/target\[$bit\]] D [dict get $nets target_d\[$bit\]]
}

# MEAN_SHIFT write and read in the register block
set reset_register ""
dict for {name inst} $registers {
  if {[string match reset_* $name]} {
    set reset_register $name
  }
}
if {$reset_register eq ""} {
  error "eco: no core reset register"
}
lassign [location [register u_regs/prog_gain_shift\[0\]]] x y
set bindings [dict create]
set reset_net [nearest_copy [true_net [qn $reset_register]] $x $y]
puts "eco: core reset for the register block from [$reset_net getName]"
dict set bindings reset           $reset_net
dict set bindings wr_apply_qn     [qn u_regs/wr_apply]
dict set bindings wr_ok_q_qn      [qn u_regs/wr_ok_q]
dict set bindings wr_strb_core_qn [qn u_regs/wr_strb_core\[1\]]
dict set bindings rd_req_qn       [qn u_regs/rd_req]
dict set bindings rd_ack_qn       [qn u_regs/rd_ack]
dict set bindings rd_armed_qn     [qn u_regs/rd_armed]
for {set bit 2} {$bit < 12} {incr bit} {
  dict set bindings wr_addr_core_qn\[$bit\] [qn u_regs/wr_addr_core\[$bit\]]
  dict set bindings rd_addr_core_qn\[$bit\] [qn u_regs/rd_addr_core\[$bit\]]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set bindings wr_data_core_qn\[$bit\]    [qn u_regs/wr_data_core\[[expr {$bit + 8}]\]]
  dict set bindings prog_mean_shift_qn\[$bit\] [qn u_regs/prog_mean_shift\[$bit\]]
  dict set bindings rd_value_d\[$bit\]         [[[register u_regs/rd_value\[[expr {$bit + 8}]\]] findITerm D] getNet]
}
set nets [add_model prs_eco_regs $bindings]
for {set bit 0} {$bit < 3} {incr bit} {
  connect [register u_regs/prog_mean_shift\[$bit\]] D [dict get $nets prog_mean_shift_d\[$bit\]]
  connect [register u_regs/rd_value\[[expr {$bit + 8}]\]] D [dict get $nets rd_value_new\[$bit\]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each group of new flip-flops goes into the chain just ahead of its
# reference register, in one run: the reference's scan input feeds the
# first new one, and the last new one feeds the reference.
proc stitch {names reference} {
  set ref [register $reference]
  set input [[$ref findITerm SI] getNet]
  foreach name $names {
    set inst [register $name]
    connect $inst SI $input
    set input [[$inst findITerm QN] getNet]
  }
  connect $ref SI $input
}

set groups {
  u_regs/prog_mean_shift u_regs/prog_gain_shift\[0\]
  u_seq/act_mean_shift   u_seq/act_gain_shift\[0\]
  u_seq/out_mean_shift   u_seq/out_gain_shift\[0\]
  u_blend/mean_shift     u_blend/var_thresh\[0\]
  u_blend/mean_s9        u_blend/square_sum1\[0\]
  u_blend/mean_s10       u_blend/spread\[8\]
}
foreach {group reference} $groups {
  set names {}
  dict for {name inst} $new_registers {
    if {[string match $group\\\[* $name]} {
      lappend names $name
    }
  }
  stitch [lsort -dictionary $names] $reference
}

# ----------------------------------------------------------------------------
# Placement start
# ----------------------------------------------------------------------------

# New gates start where their connections pull them, so that the placer
# only has to legalise them.
proc spread_cells {cells rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lassign [location [$other getInst]] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] > 0} {
        $inst setLocation [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
          [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      }
    }
  }
}
spread_cells $eco_cells 20

puts "eco: [dict size $new_registers] flip-flops and [expr {[llength $eco_cells] - [dict size $new_registers]}] gates added"
