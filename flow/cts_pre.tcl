# ============================================================================
# cts_pre.tcl : clock tree wire RC
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, the M5 value is 19.
set_wire_rc -clock -layer M5
