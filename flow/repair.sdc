# ============================================================================
# repair.sdc : flow constraints with the neighbours' clock window
# ============================================================================

source flow/prs_top.sdc

# The neighbours' trees arrive anywhere from 270 to 350 ps, 40 ps either
# side of the mean that the port budgets count from. Hold is repaired for
# a neighbour that launches 40 ps early and one that captures 40 ps late.
set register_ports [concat [get_ports s_axil_*] [get_ports irq] [get_ports {scan_in[7] scan_out[7]}]]
set register_names [lmap port $register_ports {get_full_name $port}]
foreach clock {clk s_axil_aclk} {
  set outside [at_mean_arrival $clock]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk s_axil_aclk} || ($name in $register_names) != ($clock eq "s_axil_aclk")} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}$outside -min -40 $port
    } else {
      set_output_delay {*}$outside -min -40 $port
    }
  }
}
