# ============================================================================
# synth_macros.tcl : keep every SRAM macro through synthesis
# ============================================================================

# A trial netlist that leaves a read port unused would otherwise lose the
# macro and its wrapper, and the floorplan must always see all 21.
setattr -set keep 1 t:fakeram_* t:prs_sram_*
