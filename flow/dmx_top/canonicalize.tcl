# ==============================================================================
# canonicalize.tcl
# Partition instances without parameters
# ==============================================================================

# slang keeps the partition's body localparams on each black-box instance,
# and OpenSTA's netlist reader refuses parameters on a cell without a body.
# The partition has no parameters of its own, so they are dropped.
set dump [tee -q -s result.string dump t:dmx_slice]
set names {}
foreach line [split $dump "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name] && $name ni $names} {
    lappend names $name
  }
}
foreach name $names {
  setparam -unset $name t:dmx_slice
}
