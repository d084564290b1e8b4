# ============================================================================
# tapcell.tcl : rows cut at the macro halos, taps and end caps
# ============================================================================

# The halos on the pin faces are set per macro in the floorplan, so the
# global halo is zero and the backs of the macros abut rows directly.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0
