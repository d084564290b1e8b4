# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks shift at 100 MHz from the tester with aligned edges.
create_clock -name clk         -period 10000 [get_ports clk]
create_clock -name s_axil_aclk -period 10000 [get_ports s_axil_aclk]

source constraints/ports.sdc
