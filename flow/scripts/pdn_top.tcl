# ==============================================================================
# pdn_top.tcl
# Top power grid from M1 to M9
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
# Strap places
# ------------------------------------------------------------------------------
# The chip grid's pads stand on a lattice fixed to the die's lower left
# corner, so the M8 and M9 straps are placed from that corner and not from
# the core's. VSS straps stand at 2.75 um + 5k and VDD straps 2.5 um beyond,
# which puts three straps of the pad's rail under every 16 um pad.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc strap_offset {first origin pitch} {
  set offset [expr {fmod($first - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

set upper_pitch 5.0
set m8_offset [strap_offset [expr {double([$die yMin]) / $dbu + 2.75}] [expr {double([$core yMin]) / $dbu}] $upper_pitch]
set m9_offset [strap_offset [expr {double([$die xMin]) / $dbu + 2.75}] [expr {double([$core xMin]) / $dbu}] $upper_pitch]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M5 to M7 keep the pitches of the logic column, where the top routes its
# signals. M8 and M9 carry power only and are 60% metal, in straps of
# 1.5 um (the deck allows 2 um) with the 1 um space that long edges need.
define_pdn_grid -name core -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.5   -spacing 1.0   -pitch $upper_pitch -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.5   -spacing 1.0   -pitch $upper_pitch -offset $m9_offset -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's own V6 arrays break the deck's 45 nm cut spacing, and its
# default V8 arrays differ from the cuts that reach the GDS, so both get a
# cut pitch of their own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# Each partition draws about 69 mA a rail through its M6 pins. The top's
# M7 straps over it repeat every 2.7 um for each rail, so no point of a pin
# lies more than 1.35 um from a via. The top routes few wires across a
# partition, so this M7 costs it little.
define_pdn_grid -name slice -macro -cells dmx_slice -halo {0 0 0 0}

add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 1.0

add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

# ------------------------------------------------------------------------------
# Pool banks
# ------------------------------------------------------------------------------
# Each register file draws about 12 mA through its M4 rails, and the banks
# stand in two stacks of four. The bank's own straps on M5, M6 and M7 take
# that current up to M8 from every rail. Its M5 straps stay 0.12 um wide,
# because at 0.216 um pdngen takes the kit's wide-strap V4 rule, whose
# 96 nm M4 piece breaks M4.W.3 on every rail.
define_pdn_grid -name sram -macro -cells $::env(MACRO_NAMES) -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08  -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16  -offset 0.3
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 0.5

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
