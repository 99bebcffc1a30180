# ============================================================================
# dmx_slice.sdc
# Partition constraints and port budgets, both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

switch -- $mode {
  func {
    set period       889
    set scan_enable  0
  }
  shift {
    set period       10000
    set scan_enable  1
  }
  default {
    error "dmx_slice.sdc: unknown mode $mode"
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

# The queue SRAMs have a typical view only, so their own delays carry 10%.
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

# PORT_DRIVER=none leaves the driving cell out. The partition's timing views
# must be written that way, because the view would otherwise count the
# driver's delay into every arc and the top would count it again.
set port_driver BUFx2_ASAP7_75t_R
if {[info exists ::env(PORT_DRIVER)]} {
  set port_driver $::env(PORT_DRIVER)
}
if {$port_driver ne "none"} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}

set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets are time inside the partition at the 889 ps period. Shift keeps
# the same share of its period.
set scale [expr {$period / 889.0}]

# External delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORT_HOLD_MARGIN moves the minimum input delay earlier for the flow's hold
# repair alone. The wire estimates of global routing read the nets from the
# input buffers to their registers up to 31 ps slower than extraction.
set input_min 0
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  set input_min [expr {-$::env(PORT_HOLD_MARGIN)}]
}

# PORT_SETUP_MARGIN takes that many ps more off every port budget, for the
# flow's placement alone, whose clocks are still ideal. Sign-off counts the
# external delays from the mean clock arrival, and the built tree clocks a
# port register up to 50 ps away from that mean with the derate (the capture
# of wbus_taken at the write stage's head registers: 50 ps in
# slice_signoff_8, 42 ps in slice_signoff_9), which a placement that sees
# only its general margin does not leave: the path met +36.2 ps at placement
# and missed by 35.0 ps at sign-off in slice_route_10.
proc set_port_budget {patterns budget period scale outside input_min} {
  set margin 0
  if {[info exists ::env(PORT_SETUP_MARGIN)]} {
    set margin $::env(PORT_SETUP_MARGIN)
  }
  set external [expr {$period - $budget * $scale + $margin}]
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $external $inputs
    set_input_delay {*}$outside -min $input_min $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $external $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Crossbar, BIRsp, snoop, write-done, write-bus request, register bus and
# reset, west. A top register faces each of these ports, and the partition
# keeps 35% of the cycle between it and its own edge register.
set_port_budget {hdr_req_* hdr_rwd_* birsp_in_* birsp_out_*} 311 $period $scale $outside $input_min
set_port_budget {snoop_* wdone_* reg_*}                      311 $period $scale $outside $input_min
set_port_budget {wbus_req wbus_pool rst_n}                   311 $period $scale $outside $input_min

# Memory controller, east. These ports reach the top's mcN_ ports through
# a port buffer alone, so the partition keeps the top's 445 ps less 60 ps.
set_port_budget mc_*                                         385 $period $scale $outside $input_min

# Write-bus taken strobe, east. The top ANDs its port mcN_rwd_ready with
# the write-bus head, so the gate takes another 30 ps of the 445 ps.
set_port_budget wbus_taken                                   355 $period $scale $outside $input_min

# Scan, west. The top gives its scan ports half the cycle, and its buffer
# and wire to this edge take 60 ps of that.
set_port_budget {scan_en scan_in scan_out}                   385 $period $scale $outside $input_min
