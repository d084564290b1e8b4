# ============================================================================
# synth.tcl : stock synthesis with inferred clock gates
# ============================================================================

# Enable groups of four flip-flops or more get an ICG just before the
# flip-flops are mapped. The test enable is tied low here and moved to
# scan_en when the chains are built.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
