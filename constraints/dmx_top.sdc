# ============================================================================
# dmx_top.sdc
# Top-level constraints for the func and shift modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Time inside the block, ps. Shift uses the shares of the 10 ns period that
# the limits give.
switch -- $mode {
  func {
    set period        889
    set scan_enable   0
    set link_budget   310
    set ce_budget     400
    set mc_budget     445
    set other_budget  444.5
  }
  shift {
    set period        10000
    set scan_enable   1
    set link_budget   3480
    set ce_budget     4500
    set mc_budget     5000
    set other_budget  5000
  }
  default {
    error "dmx_top.sdc: unknown mode $mode"
  }
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Times in ps, loads in fF
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# The flow reads this file again after clock tree synthesis, with
# ::clock_tree_built set, so every command here may be repeated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The pool SRAMs have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Scan enable is tied by mode. In func the port stays low, so the scan data
# inputs of the flops and the test enables of the clock gates are not timed.
# In shift the SE pins of the scan flops are held high instead of the port,
# so only the chains are timed at the shift period. OpenSTA passes no clock
# through a clock gate whose SE is held at 1, so a case on the port would
# leave every chain hop into or out of a gated register untimed. Before the
# chains are stitched there are no scan flops, and the port is held.
set scan_flops {}
if {$scan_enable} {
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
}
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
} else {
  set_case_analysis $scan_enable [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# PORT_DRIVER=none leaves the driving cell out, for timing views
set port_driver BUFx2_ASAP7_75t_R
if {[info exists ::env(PORT_DRIVER)]} {
  set port_driver $::env(PORT_DRIVER)
}
if {$port_driver ne "none"} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}

set_load 5  [get_ports -filter "direction == output" link_*]
set_load 10 [get_ports -filter "direction == output" {mc* ce_* scan_out}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# External delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc set_port_budget {patterns budget period outside} {
  set external [expr {$period - $budget}]
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $external $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $external $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Link layer, west
set_port_budget link_* $link_budget $period $outside

# Memory controllers and write-data bus, east
set_port_budget mc* $mc_budget $period $outside

# Coherence engine, east middle
set_port_budget ce_* $ce_budget $period $outside

# Reset and scan, west
set_port_budget {rst_n scan_en scan_in scan_out} $other_budget $period $outside
