# ============================================================================
# scan_replace.tcl : flip-flops swapped for scan flip-flops
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# SDFH keeps the drive and the QN output of the DFFHQN that it replaces, so
# every flip-flop keeps its sense and its name. odb cannot swap to a master
# with more pins, so each one is rebuilt in place.
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  # Until the chains are stitched after placement, each scan input reads
  # its own output. The pin stays timed and placement sees no new nets.
  set output [[$scan findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_out]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $scan rename $name
  incr replaced
}

set left [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]
if {[llength $left] > 0} {
  error "scan: [llength $left] flip-flops have no scan twin ([lsort -unique $left])"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis tied each test enable low. It moves to scan_en, and a tie cell
# left without loads is removed.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set tie [$pin getNet]
  $pin disconnect
  $pin connect $scan_enable
  incr gates
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}

puts "scan: $replaced flip-flops replaced, $gates clock gates on scan_en"
