# ============================================================================
# eco_spare_map.tcl : change mapped onto the types the pool can supply
# ============================================================================

# The mapper's result depends on the whole set of types it is given, so a
# type that the pool cannot supply in the mapped number is barred and the
# change is mapped again, until every type fits.
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Free spares by type
# ----------------------------------------------------------------------------

proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIE* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]+[0-9]+_(\w+)_[0-9]+$} [$inst getName] -> type] || [string match TIE* $type]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"
        && [[$iterm getMTerm] getName] ni {CLK SE SI} && ![tied [$iterm getNet]]} {
      set used 1
    }
  }
  if {!$used} {
    dict incr free $type
  }
}
if {[dict size $free] == 0} {
  puts "eco_spare_map: FAIL no free spares in $::env(ECO_BASE_DB)"
  exit 1
}

# Cells that the edits take beside the mapped logic: the load muxes and
# their enable inverters, the target clears, the copies of the context and
# programmed registers' next state, and the read-back
set extra [dict create AOI22x1 23 INVx1 21 NOR2x1 12 OA21x2 12 AO21x1 9]

# ----------------------------------------------------------------------------
# Mapping rounds
# ----------------------------------------------------------------------------

set types $::env(ECO_SPARE_CELLS)
for {set round 1} {$round <= 20} {incr round} {
  set ::env(ECO_SPARE_CELLS) $types
  if {[catch {exec yosys -q -l $::env(ECO_MAP_LOG) -c $::env(PRS_ROOT)/flow/eco_delta.tcl} message]} {
    puts "eco_spare_map: FAIL mapping round $round: $message"
    exit 1
  }
  set need $extra
  set inside 0
  set channel [open $::env(ECO_DELTA)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\.model (\S+)} $line -> model]} {
      set inside [expr {$model in $::env(ECO_SPARE_MODELS)}]
    } elseif {$inside && [regexp {^\.subckt (\S+)_ASAP7_75t_\w+ } $line -> type]} {
      dict incr need $type
    }
  }
  close $channel

  set short {}
  dict for {type count} $need {
    set have [expr {[dict exists $free $type] ? [dict get $free $type] : 0}]
    if {$count > $have} {
      lappend short $type
      puts "eco_spare_map: round $round needs $count $type, the pool has $have"
    }
  }
  if {[llength $short] == 0} {
    puts "eco_spare_map: round $round fits the pool with [llength $types] types"
    exit 0
  }
  # One type a round, the one furthest short, since each barred type moves
  # the mapper onto others
  set worst ""
  set worst_ratio 0
  foreach type $short {
    set have [expr {[dict exists $free $type] ? [dict get $free $type] : 0}]
    set ratio [expr {double([dict get $need $type]) / max($have, 0.5)}]
    if {$ratio > $worst_ratio} {
      set worst $type
      set worst_ratio $ratio
    }
  }
  if {$worst in {INVx1 NAND2x1 NOR2x1 AOI22x1 BUFx2}} {
    puts "eco_spare_map: FAIL the pool is short of $worst"
    exit 1
  }
  puts "eco_spare_map: round $round bars $worst"
  set types [lsearch -all -inline -not -exact $types $worst]
}
puts "eco_spare_map: FAIL no fit after 20 rounds"
exit 1
