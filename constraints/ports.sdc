# ============================================================================
# ports.sdc : margins, drivers and port budgets for both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fakeram views are typical only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

set_max_transition 200 [current_design]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set pixel_inputs  [get_ports {rst_n s_axis_*}]
set pixel_outputs [get_ports m_axis_*]

set register_inputs  [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]

# Chains 0 to 6 shift on clk and chain 7 on s_axil_aclk.
set scan_core_inputs      [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_register_inputs  [get_ports {scan_in[7]}]
set scan_register_outputs [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -min 0   $pixel_inputs
set_input_delay  {*}$outside -max 400 $pixel_inputs
set_output_delay {*}$outside -min 0   $pixel_outputs
set_output_delay {*}$outside -max 355 $pixel_outputs

set_input_delay  {*}$outside -min 0   $scan_core_inputs
set_input_delay  {*}$outside -max 400 $scan_core_inputs
set_output_delay {*}$outside -min 0   $scan_core_outputs
set_output_delay {*}$outside -max 355 $scan_core_outputs

# ----------------------------------------------------------------------------
# Register clock interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival s_axil_aclk]

set_input_delay  {*}$outside -min 0   $register_inputs
set_input_delay  {*}$outside -max 890 $register_inputs
set_output_delay {*}$outside -min 0   $register_outputs
set_output_delay {*}$outside -max 890 $register_outputs

set_input_delay  {*}$outside -min 0   $scan_register_inputs
set_input_delay  {*}$outside -max 400 $scan_register_inputs
set_output_delay {*}$outside -min 0   $scan_register_outputs
set_output_delay {*}$outside -max 355 $scan_register_outputs
