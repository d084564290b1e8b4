# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk and s_axil_aclk come from one ISP source at 2:1 with rising edges
# aligned, so every transfer between them is timed as a synchronous path.
create_clock -name clk         -period 888.9  [get_ports clk]
create_clock -name s_axil_aclk -period 1777.8 [get_ports s_axil_aclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held low in functional operation. The scan paths and the
# clock gate test enables are timed in the shift mode instead.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
