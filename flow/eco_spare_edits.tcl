# ============================================================================
# eco_spare_edits.tcl : MEAN_SHIFT made from spare cells, metal edits only
# ============================================================================

# Every cell of the change is a spare of the base layout: no cell is added,
# removed, moved or resized. A spare is taken by type and distance, its
# inputs leave their tie nets, and its output gets a new net. The new logic
# comes from the gate netlist of eco/mean_delta.sv mapped onto the types of
# the targeted reserve (ECO_DELTA, BLIF).

set db    [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set eco_count 0
set used_spares {}
set new_nets {}

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------

# Flip-flops by their RTL name (u_blend/spread[8])
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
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
  set net [odb::dbNet_create $::block eco_net_$::eco_count]
  lappend ::new_nets $net
  return $net
}

# Spares and their tie nets are marked do not touch in the base, which
# also bars odb from rewiring them, so a spare loses the mark when it is
# taken.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is free while every input but the clock and scan pins is on a
# tie net and its outputs, QN aside, drive nothing.
proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set source [driver $net]
  return [expr {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]}]
}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $pin in {CLK SE SI QN}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ![tied $net]} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || [string match TIE* $master]} {
    continue
  }
  if {[spare_free $inst]} {
    regsub {_ASAP7_75t_\w+$} $master {} type
    dict lappend spares $type $inst
  }
}
puts "eco: [tcl::mathop::+ 0 {*}[lmap {type list} $spares {llength $list}]] free spares of [dict size $spares] types"

# The nearest free spare of a type. Another threshold flavour counts as
# 20 um further, since the targeted reserve is SLVT.
proc take_spare {master_name x y {clock ""}} {
  regsub {_ASAP7_75t_\w+$} $master_name {} type
  if {![dict exists $::spares $type] || [llength [dict get $::spares $type]] == 0} {
    error "eco: no free spare $type left"
  }
  set best -1
  set best_distance 1e18
  set index 0
  foreach inst [dict get $::spares $type] {
    if {$clock ne "" && [clock_port [$inst findITerm CLK]] ne $clock} {
      incr index
      continue
    }
    lassign [location $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {![string match *_SL [[$inst getMaster] getName]]} {
      set distance [expr {$distance + 20 * $::units}]
    }
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "eco: no free spare $type on $clock left"
  }
  set inst [lindex [dict get $::spares $type] $best]
  dict set ::spares $type [lreplace [dict get $::spares $type] $best $best]
  lappend ::used_spares $inst
  return $inst
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_port {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm CLK]
    } else {
      set pin [$inst findITerm A]
    }
    if {$pin eq "NULL"} {
      return ""
    }
  }
  return ""
}

# A free spare of a type within reach (um) of a point, of any flavour, or
# none. A buffer far from its driver would only lengthen the net.
proc near_spare {type x y reach} {
  if {![dict exists $::spares $type]} {
    return ""
  }
  set best -1
  set best_distance [expr {$reach * $::units}]
  set index 0
  foreach inst [dict get $::spares $type] {
    lassign [location $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance <= $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    return ""
  }
  set inst [lindex [dict get $::spares $type] $best]
  dict set ::spares $type [lreplace [dict get $::spares $type] $best $best]
  lappend ::used_spares $inst
  return $inst
}

# A hold round on the routed change needs the pool alone: the edits are in
# its database already (flow/eco_spare.tcl with ECO_HOLD_PINS).
if {[info exists ::eco_pool_only] && $::eco_pool_only} {
  return
}

# ----------------------------------------------------------------------------
# New flip-flops
# ----------------------------------------------------------------------------

# Each new register takes the spare flip-flop on its reference register's
# clock nearest that register. Spares already sit on the ungated clock and
# in the chains.
set new_registers [dict create]

proc add_register {name reference} {
  set ref [register $reference]
  lassign [location $ref] x y
  set inst [take_spare SDFHx1_ASAP7_75t_SL $x $y [clock_port [$ref findITerm CLK]]]
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    error "eco: spare [$inst getName] is not in a scan chain"
  }
  dict set ::new_registers $name $inst
  dict set ::registers $name $inst
  puts "eco: $name on [$inst getName]"
  return $inst
}

for {set bit 0} {$bit < 3} {incr bit} {
  add_register u_regs/prog_mean_shift\[$bit\] u_regs/prog_gain_shift\[$bit\]
  add_register u_seq/act_mean_shift\[$bit\]  u_seq/act_gain_shift\[$bit\]
  add_register u_seq/out_mean_shift\[$bit\]  u_seq/out_gain_shift\[$bit\]
  add_register u_blend/mean_shift\[$bit\]    u_blend/var_thresh\[$bit\]
}
for {set bit 0} {$bit < 10} {incr bit} {
  add_register u_blend/mean_s10\[$bit\] u_blend/spread\[[expr {$bit + 8}]\]
  add_register u_blend/mean_s9\[$bit\]  u_blend/sum1_s8\[[expr {$bit + 3}]\]
}

# The map of RTL registers to spares, for reports on the changed revision
set map_file [open $::env(RESULTS_DIR)/eco_registers.txt w]
dict for {name inst} $new_registers {
  puts $map_file "$name [$inst getName]"
}
close $map_file

# ----------------------------------------------------------------------------
# Copies of a sibling's next-state logic
# ----------------------------------------------------------------------------

# act_mean_shift and out_mean_shift load exactly when bit 0 of act_gain_shift
# and out_gain_shift do, with the same reset value, and those registers are
# not gated. Their next-state gates are copied onto spares of the same type
# with the sibling's registers swapped for the new ones; gates that do not
# depend on those registers (load, reset) are shared.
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

  # A buffer of the base needs no copy: the copy takes its input's copy.
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set out [copy_cone [[$inst findITerm A] getNet] $keys]
    dict set copies $name $out
    return $out
  }
  lassign [location $inst] x y
  set copy [take_spare [[$inst getMaster] getName] $x $y]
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

proc gated {name} {
  set net [[[register $name] findITerm CLK] getNet]
  set source [driver $net]
  return [expr {$source ne "" && [string match ICG* [[[$source getInst] getMaster] getName]]}]
}

foreach sibling {u_seq/act_gain_shift\[0\] u_seq/out_gain_shift\[0\]} {
  if {[gated $sibling]} {
    error "eco: $sibling is gated, so a copy of its next state misses the enable"
  }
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
# Register copies behind load enables
# ----------------------------------------------------------------------------

# The spares are not gated, so a copy that loads with a gated group holds
# its value through a mux: D = AOI22(enable, source QN, enable inverted,
# own QN), which is the source when enabled and the own value otherwise.
# The enable is the ENA net of the clock gate of the group's nearest
# register.
proc enable_near {group x y} {
  set best ""
  set best_distance 1e18
  dict for {name inst} $::registers {
    if {![string match $group $name] || [dict exists $::new_registers $name]} {
      continue
    }
    lassign [location $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no register in group $group"
  }
  set source [driver [[$best findITerm CLK] getNet]]
  if {$source eq "" || ![string match ICG* [[[$source getInst] getMaster] getName]]} {
    error "eco: [$best getName] of group $group has no clock gate"
  }
  return [[[$source getInst] findITerm ENA] getNet]
}

set inverted [dict create]
proc inverted_enable {enable x y} {
  if {[dict exists $::inverted [$enable getName]]} {
    return [dict get $::inverted [$enable getName]]
  }
  set inverter [take_spare INVx1_ASAP7_75t_SL $x $y]
  connect $inverter A $enable
  set out [new_net]
  connect $inverter Y $out
  dict set ::inverted [$enable getName] $out
  return $out
}

proc load_copy {name source_qn group} {
  set inst [register $name]
  lassign [location $inst] x y
  set enable [enable_near $group $x $y]
  set mux [take_spare AOI22x1_ASAP7_75t_SL $x $y]
  connect $mux A1 $enable
  connect $mux A2 $source_qn
  connect $mux B1 [inverted_enable $enable $x $y]
  connect $mux B2 [qn $name]
  set out [new_net]
  connect $mux Y $out
  connect $inst D $out
}

for {set bit 0} {$bit < 3} {incr bit} {
  load_copy u_blend/mean_shift\[$bit\] [qn u_seq/out_mean_shift\[$bit\]] {u_blend/var_thresh*}
}
for {set bit 0} {$bit < 10} {incr bit} {
  load_copy u_blend/mean_s9\[$bit\] [qn u_blend/sum1_s8\[[expr {$bit + 3}]\]] {u_blend/square_sum1*}
}

# ----------------------------------------------------------------------------
# New logic from the gate netlist
# ----------------------------------------------------------------------------

# Point of a bound net: its driver, or for an output its load.
proc net_point {net} {
  set source [driver $net]
  if {$source ne ""} {
    return [location [$source getInst]]
  }
  foreach iterm [$net getITerms] {
    return [location [$iterm getInst]]
  }
  error "eco: net [$net getName] has no pins"
}

# The cells of one model. Each cell first finds its place among its
# connections: bound nets stay where their drivers or loads are, and the
# cells between them settle at the mean of their neighbours. Cells then
# take the nearest free spare of their type, in netlist order.
proc add_model {model bindings outputs} {
  set lines {}
  set inside 0
  set file [open $::env(ECO_DELTA)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\.model (\S+)} $line -> name]} {
      set inside [expr {$name eq $model}]
    } elseif {$inside && [string match .subckt* $line]} {
      lappend lines $line
    } elseif {$inside && [regexp {^\.names (\S+) (\S+)} $line]} {
      error "eco: $model has a buffer or constant ($line), which spares do not provide"
    }
  }
  close $file
  if {[llength $lines] == 0} {
    error "eco: no cells for $model in $::env(ECO_DELTA)"
  }

  # Fixed points of the bound nets and of the outputs' loads
  set points [dict create]
  dict for {port net} $bindings {
    dict set points $port [net_point $net]
  }
  dict for {port point} $outputs {
    dict set points $port $point
  }
  lassign [lindex [dict values $points] 0] x0 y0

  set cells {}
  set members [dict create]
  set index 0
  foreach line $lines {
    set fields [lassign [regexp -all -inline {\S+} $line] keyword master]
    set pins {}
    foreach field $fields {
      lassign [split $field =] pin name
      lappend pins $pin $name
      dict lappend members $name $index
    }
    lappend cells [list $master $pins]
    lappend places [list $x0 $y0]
    incr index
  }
  for {set round 0} {$round < 40} {incr round} {
    set index 0
    foreach cell $cells {
      set xs {}
      set ys {}
      foreach {pin name} [lindex $cell 1] {
        if {[dict exists $points $name]} {
          lassign [dict get $points $name] x y
          lappend xs $x
          lappend ys $y
        }
        foreach other [dict get $members $name] {
          if {$other != $index} {
            lassign [lindex $places $other] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] > 0} {
        lset places $index [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
      incr index
    }
  }

  set nets $bindings
  set index 0
  foreach cell $cells {
    lassign $cell master pins
    lassign [lindex $places $index] x y
    set inst [take_spare $master $x $y]
    foreach {pin name} $pins {
      if {![dict exists $nets $name]} {
        dict set nets $name [new_net]
      }
      connect $inst $pin [dict get $nets $name]
    }
    incr index
  }
  return $nets
}

# A new net that runs far, or far and to many loads, gets a spare buffer
# beside its driver, because a spare cannot be sized up. A scan input stays
# on the driver.
proc buffer_long_nets {nets} {
  set added 0
  foreach net $nets {
    set source [driver $net]
    if {$source eq ""} {
      continue
    }
    set xs {}
    set ys {}
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [location [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend loads $iterm
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::units}]
    if {$span < $::env(PRS_SPARE_BUFFER_SPAN) && ($span < 8 || [llength $loads] < 8)} {
      continue
    }
    lassign [location [$source getInst]] x y
    set buffer [near_spare BUFx4f $x $y $::env(PRS_SPARE_BUFFER_REACH)]
    if {$buffer eq ""} {
      puts "eco: no spare buffer within reach of [$net getName], $span um"
      continue
    }
    set out [new_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    connect $buffer A $net
    connect $buffer Y $out
    incr added
    puts [format "eco: [$buffer getName] drives [llength $loads] loads of [$net getName] over %.1f um" $span]
  }
  return $added
}

# The mean term, shifted by the next MEAN_SHIFT as it is stored. That value
# is the D input of the mean_shift copies.
set bindings [dict create]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set bindings mean_s9_qn\[$bit\] [qn u_blend/mean_s9\[$bit\]]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set bindings shift_next\[$bit\] [[[register u_blend/mean_shift\[$bit\]] findITerm D] getNet]
}
set outputs [dict create]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set outputs shifted_qn\[$bit\] [location [register u_blend/mean_s10\[$bit\]]]
}
set nets [add_model prs_spare_shift $bindings $outputs]
for {set bit 0} {$bit < 10} {incr bit} {
  load_copy u_blend/mean_s10\[$bit\] [dict get $nets shifted_qn\[$bit\]] {u_blend/spread*}
}

# Detail test in the blend unit. The comparison is made beside its sources
# in the waist, and only its result crosses to the target flip-flops in the
# south tier, where one NOR2 a bit clears the target.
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
set nets [add_model prs_spare_test $bindings [dict create]]
set drop [dict get $nets drop]

# The target flip-flops take the new test. The old test's gates stay in
# place without loads.
for {set bit 0} {$bit < 9} {incr bit} {
  set target [register u_blend/target\[$bit\]]
  lassign [location $target] x y
  set clear [take_spare NOR2x1_ASAP7_75t_SL $x $y]
  connect $clear A $drop
  connect $clear B [qn u_blend/scaled_mask_s10\[$bit\]]
  set out [new_net]
  connect $clear Y $out
  connect $target D $out
}

# MEAN_SHIFT write in the register block. prog_mean_shift loads when
# prog_gain_shift does but under byte strobe 1 where the gain field takes
# strobe 0, from bits 10:8 of the write data where the gain field takes 6:4,
# with the same reset value as bit 0 of that field. Its next-state gates are
# copied like the context copies, with strobe 1 for strobe 0, so the address
# decode of the base is shared.
if {[gated u_regs/prog_gain_shift\[0\]]} {
  error "eco: u_regs/prog_gain_shift\[0\] is gated, so a copy of its next state misses the enable"
}
for {set bit 0} {$bit < 3} {incr bit} {
  set copies [dict create]
  set keys [dict create]
  dict set keys [[qn u_regs/prog_gain_shift\[0\]] getName] [qn u_regs/prog_mean_shift\[$bit\]]
  dict set keys [[qn u_regs/wr_data_core\[4\]] getName]     [qn u_regs/wr_data_core\[[expr {$bit + 8}]\]]
  dict set keys [[qn u_regs/wr_strb_core\[0\]] getName]     [qn u_regs/wr_strb_core\[1\]]
  set d [[[register u_regs/prog_gain_shift\[0\]] findITerm D] getNet]
  connect [register u_regs/prog_mean_shift\[$bit\]] D [copy_cone $d $keys]
}

# MEAN_SHIFT read-back. The base reads bit 0 of the gain field through a
# NOR2 of its QN and the inverted select of the SHIFTS address. The same
# select gates each new bit. rd_value takes the read word only when rd_do
# is set and clears in reset, so the new term also needs both conditions:
# rd_value[10:8] take D | (bit & select & rd_do & !reset) by an AO21.
#
# The base names neither net. Both are inputs, buffers passed, of the
# next-state gates of rd_ack and of rd_value[4] and [8] within three
# levels. Reset is the one that the final AOI21 of rd_value[8] takes on B
# (its output is 0 while B is 1); rd_do is the one that is left besides the
# reset's own sources, and it must be exactly one.
proc source_net {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

proc cone_nets {net depth} {
  set net [source_net $net]
  set nets [list [$net getName]]
  if {$depth == 0} {
    return $nets
  }
  set source [driver $net]
  if {$source eq "" || [string match SDF* [[[$source getInst] getMaster] getName]]} {
    return $nets
  }
  foreach iterm [[$source getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets {*}[cone_nets [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $nets]
}

proc d_net {name} {
  return [[[register $name] findITerm D] getNet]
}

set last [[driver [d_net u_regs/rd_value\[8\]]] getInst]
if {![string match AOI21* [[$last getMaster] getName]]} {
  error "eco: the next state of u_regs/rd_value\[8\] ends in [[$last getMaster] getName], not an AOI21"
}
set reset_net [source_net [[$last findITerm B] getNet]]
set shared {}
foreach name [cone_nets [d_net u_regs/rd_ack] 3] {
  if {[lsearch -exact [cone_nets [d_net u_regs/rd_value\[4\]] 3] $name] >= 0
      && [lsearch -exact [cone_nets [d_net u_regs/rd_value\[8\]] 3] $name] >= 0} {
    lappend shared $name
  }
}
if {[lsearch -exact $shared [$reset_net getName]] < 0} {
  error "eco: the reset of rd_value\[8\] ([$reset_net getName]) is not shared with rd_ack: $shared"
}
# The reset's own sources (the reset flip-flop's QN ahead of its inverter)
# are shared too, and are not rd_do.
set reset_sources [cone_nets $reset_net 2]
set others {}
foreach name $shared {
  if {[lsearch -exact $reset_sources $name] < 0} {
    lappend others $name
  }
}
if {[llength $others] != 1} {
  error "eco: [llength $others] candidates for rd_do beside reset: $others"
}
set rd_do_net [$::block findNet [lindex $others 0]]
puts "eco: read-back reset [$reset_net getName], rd_do [$rd_do_net getName]"

set select ""
foreach iterm [[qn u_regs/prog_gain_shift\[0\]] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match NOR2x* [[$inst getMaster] getName]]} {
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    set select [[$inst findITerm $other] getNet]
    set select_cell $inst
  }
}
if {$select eq ""} {
  error "eco: no read select of the SHIFTS address found at u_regs/prog_gain_shift\[0\]"
}
puts "eco: SHIFTS read select from [$select_cell getName], net [$select getName]"
lassign [location $select_cell] sx sy

# load = rd_do & !reset, once for the three bits
set invert [take_spare INVx1_ASAP7_75t_SL $sx $sy]
connect $invert A $rd_do_net
set rd_do_n [new_net]
connect $invert Y $rd_do_n
set both [take_spare NOR2x1_ASAP7_75t_SL $sx $sy]
connect $both A $rd_do_n
connect $both B $reset_net
set load [new_net]
connect $both Y $load

for {set bit 0} {$bit < 3} {incr bit} {
  set gate [take_spare NOR2x1_ASAP7_75t_SL $sx $sy]
  connect $gate A [qn u_regs/prog_mean_shift\[$bit\]]
  connect $gate B $select
  set field [new_net]
  connect $gate Y $field
  set target [register u_regs/rd_value\[[expr {$bit + 8}]\]]
  set base_next [[$target findITerm D] getNet]
  lassign [location $target] x y
  set merge [take_spare AO21x1_ASAP7_75t_SL $x $y]
  connect $merge A1 $field
  connect $merge A2 $load
  connect $merge B $base_next
  set out [new_net]
  connect $merge Y $out
  connect $target D $out
}

# ----------------------------------------------------------------------------
# Long nets
# ----------------------------------------------------------------------------

# The new registers' outputs count too. Their scan path stays on QN.
set outputs [lmap inst [dict values $new_registers] {[$inst findITerm QN] getNet}]
puts "eco: [buffer_long_nets [concat $outputs [lrange $new_nets 0 end]]] spare buffers on long nets"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set kinds [dict create]
foreach inst $used_spares {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} kind
  dict incr kinds $kind
}
puts "eco: [llength $used_spares] spares taken, [llength $new_nets] new nets"
foreach kind [lsort [dict keys $kinds]] {
  puts [format "eco:   spare %-12s %4d" $kind [dict get $kinds $kind]]
}
