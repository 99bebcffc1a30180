# ==============================================================================
# gate.tcl
# Netlist side of the proof, flops and boxes cut
# ==============================================================================

yosys -import

set here [file dirname [info script]]
set work $::env(PROOF_WORK)
set top  $::env(PROOF_TOP)

# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------
# The clock gates have no function in the kit's Liberty. Each sequential
# library is read as boxes first, so that the cells left without a function
# stay boxes when it is read again.
foreach lib $::env(PROOF_FLOP_LIBS) {
  read_liberty -lib $lib
}
foreach lib $::env(PROOF_FLOP_LIBS) {
  read_liberty -ignore_miss_func $lib
}
foreach lib $::env(PROOF_CELL_LIBS) {
  read_liberty $lib
}
read_rtlil $work/gold_macros.il

# The Liberty model of a flop keeps its state twice (IQN and IQNN), and only
# IQN reaches the output. Its single flop is named state and cut.
read_verilog $here/register.v
foreach path [split [string trim [tee -q -s result.string select -list t:\$_DFF_P_]] "\n"] {
  set module [lindex [split $path /] 0]
  if {[info exists flops($module)]} {
    continue
  }
  set flops($module) 1
  opt_clean $module
  set cells [split [string trim [tee -q -s result.string select -list $module/t:\$_DFF_P_]] "\n"]
  if {[llength $cells] != 1} {
    error "$module keeps [llength $cells] flip-flops"
  }
  yosys cd $module
  yosys rename [lindex [split [lindex $cells 0] /] 1] state
  yosys cd ..
  set inverted [tee -q -s result.string select -list $module/c:state %co:+\[Q\] $module/w:IQN %i]
  if {[string trim $inverted] ne ""} {
    techmap -D INVERTED_STATE -map $here/cut_cell.v $module/t:\$_DFF_P_
  } else {
    techmap -map $here/cut_cell.v $module/t:\$_DFF_P_
  }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
read_verilog $::env(PROOF_NETLIST)

# Taps, fillers and decaps have no Liberty view
delete $top/t:TAPCELL_* $top/t:FILLER* $top/t:DECAP*
hierarchy -check -top $top
tee -q -o $work/gate_ports.txt select -list $top/x:*

# The cut flops have no clock pin, so a clean-up before the boxes are cut
# would remove every clock gate with the logic of its enable
flatten -noscopeinfo

set others [tee -q -s result.string select -list $top/t:\$_DFF* $top/t:\$_SDFF* $top/t:\$_DLATCH* $top/t:\$_SR*]
if {[string trim $others] ne ""} {
  error "flops without a cut: [lindex [split [string trim $others] \n] 0]"
}

# ------------------------------------------------------------------------------
# Boxes
# ------------------------------------------------------------------------------
set boxes [list proof_register {*}$::env(PROOF_MACROS) ICG*_ASAP7_75t_*]
set handle [open $work/gate_boxes.txt w]
foreach type [lrange $boxes 1 end] {
  foreach path [split [string trim [tee -q -s result.string select -list $top/t:$type]] "\n"] {
    if {$path ne ""} {
      puts $handle "$type [string range $path [string length "$top/"] end]"
    }
  }
}
close $handle

expose -evert {*}[lmap type $boxes {string cat $top/t:$type}]
splitnets -ports
opt_clean -purge

yosys rename $top gate
tee -q -o $work/gate_inputs.txt select -list gate/i:*
tee -q -o $work/gate_outputs.txt select -list gate/o:*
select gate
write_rtlil -selected $work/gate.il
