# ==============================================================================
# pdn_slice.tcl
# Partition power grid with its pins on M6
# ==============================================================================

source $::env(FLOW_SCRIPTS)/open.tcl

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------
# The M6 straps are the partition's supply pins, which the top reaches from
# its M7 straps.
define_pdn_grid -name core -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3   -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary

# Second M5 set, half a pitch over. A row that ends beside an SRAM holds its
# clock buffer at the far end of the rail, so the rail needs a strap within
# 2.7 um. These straps stop at the core edge and add no pins.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The register files bring their supplies out as M4 rails across the macro,
# and each draws about 11 mA in the sign-off power estimate. Their own M5
# straps join every rail at three or four points and carry the current up to
# the core M6 straps, and the core M5 straps stop at the macro edge. A halo
# would stop those short of the last row below the macro, whose rail vias
# pdngen then removes.
define_pdn_grid -name sram -macro -cells $::env(MACRO_NAMES) -halo {0 0 0 0}

add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.3

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
