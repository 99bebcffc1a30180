# ==============================================================================
# ci_check.tcl
# Constraint, macro and supply checks on the placed partition
# ==============================================================================

source $::env(FLOW_SCRIPTS)/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------
# Every warning while the constraints are read counts, since OpenSTA only
# warns when get_ports or get_pins finds nothing.
foreach line [split $sdc_messages "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    lappend failures "constraint: $line"
  }
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------
# Paths also stop at gate inputs that a constant blocks and reach clock pins
# through the clock gates' enables. Only output ports and the data pins of
# registers, clock gates and macros are endpoints.
set ends [find_timing_paths -unconstrained -path_group unconstrained \
  -group_path_count 1000000 -endpoint_path_count 1 -path_delay max]
foreach end $ends {
  set name [get_full_name [$end pin]]
  if {[llength [get_ports -quiet $name]]} {
    lappend failures "unconstrained output: $name"
    continue
  }
  set pin [get_pins $name]
  if {[get_property $pin is_clock] || [get_property $pin direction] ne "input"} {
    continue
  }
  set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    lappend failures "unconstrained endpoint: $name"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Each macro must be fixed inside the core, with its origin on the M4 track
# pitch, its pins facing west and no other macro within its halo.
set core  [$block getCoreArea]
set halo  [expr {round(2.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$y % round(0.048 * $dbu)} {
    lappend failures "macro $name is off the M4 track grid at y [expr {$y / double($dbu)}]"
  }
  # The pins stand on one vertical edge, so only the mirror about the
  # vertical axis keeps the macro on its rows; which way the pins must face
  # is held by scripts/check_floorplan.tcl.
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$inst getOrient], which turns its pins off a vertical edge"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$near xMin] < [$box xMax] + $halo && [$box xMin] < [$near xMax] + $halo
        && [$near yMin] < [$box yMax] + $halo && [$box yMin] < [$near yMax] + $halo} {
      lappend failures "macro $name is within the halo of [$other getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net  [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
    }
  }
}

# Cells are not legalized yet and sit off their rails, so the grid is checked
# on its own and the cells by their pins above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set out [open $reports/ci_check.txt w]
puts $out "macros checked      [llength $macros]"
puts $out "supply pins checked $supply_pins"
puts $out "failures            [llength $failures]"
foreach failure $failures {
  puts $out $failure
}
close $out

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] CI check failures, listed in $reports/ci_check.txt"
}
puts "CI checks passed: [llength $macros] macros, $supply_pins supply pins"
