# ============================================================================
# sta_load.tcl : one corner's libraries, database, parasitics and SDC
# ============================================================================

# The caller sets flow_home, platform, database, sdc, corner and output and
# defines setting and stop.

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

switch $corner {
  slow    { set list_name WC_NLDM_LIB_FILES_T }
  fast    { set list_name BC_NLDM_LIB_FILES_T }
  default { stop "corner '$corner' is neither slow nor fast" }
}

# The kit lists its files once per corner with PLACEHOLDER for the
# threshold, so the list is taken from the platform and expanded for the
# three flavours that the flow uses.
if {[catch {open $platform/config.mk} channel]} {
  stop "can't read $platform/config.mk"
}
set platform_settings [string map [list "\\\n" " "] [read $channel]]
close $channel
if {![regexp -line "^export\\s+$list_name\\s*=\\s*(.+)$" $platform_settings -> templates]} {
  stop "$list_name is not set in $platform/config.mk"
}

set libraries {}
foreach flavour {L R SL} {
  foreach template $templates {
    lappend libraries [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $flavour] $template]
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
source $platform/liberty_suppressions.tcl
foreach library $libraries {
  if {![file readable $library]} {
    stop "can't read $library"
  }
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------

if {![file readable $database]} {
  stop "can't read $database"
}
read_db $database
set block [ord::get_db_block]

# The flow writes the SPEF beside the final database when it extracts.
# Without it the routed wires are extracted here with the kit's rules.
# The placement estimate is only for trees that are not routed yet.
set spef [setting CHECK_SPEF [file rootname $database].spef]
set parasitics [setting CHECK_PARASITICS [expr {[file exists $spef] ? "spef" : "extract"}]]
if {$parasitics in {spef extract}} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  if {$unrouted} {
    stop "$unrouted nets of [file tail $database] are not routed, so it has no parasitics to read or extract"
  }
}
switch $parasitics {
  spef {
    if {![file readable $spef]} {
      stop "can't read $spef"
    }
    read_spef $spef
    set source $spef
  }
  extract {
    file mkdir $output
    set spef $output/[file rootname [file tail $database]]_extracted.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    if {![file readable $spef]} {
      stop "extraction wrote no $spef"
    }
    read_spef $spef
    set source "extraction into $spef"
  }
  placement {
    # The flow estimates its tree on M5, not with the platform clock RC.
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimate, not routed"
  }
  default {
    stop "parasitics '$parasitics' are none of spef, extract and placement"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port delays of func.sdc are taken from the mean arrival of the
# built tree, so the SDC is read after the parasitics.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
