# ============================================================================
# pdn.tcl : power grid from M1 rails to the M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 21.6 -offset 2.0

# M8 and M9 carry no signals, so they are filled close to the deck's limits
# (2 um widest wire, 1 um space beside a wide wire) to spread the bump current.
add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 1.2   -pitch 6.0  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8   -spacing 1.2   -pitch 6.0  -offset 1.0

# pdngen's default via arrays break the V6 spacing rule and the M8 to M9
# rules of the deck, so those two connections get wider cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The fakeram supply pins are horizontal M4 bars under the whole macro. The
# core M5 straps cross them and drop a via onto each bar.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
