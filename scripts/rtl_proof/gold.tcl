# ==============================================================================
# gold.tcl
# RTL side of the proof, registers and boxes cut
# ==============================================================================

yosys -import

set here   [file dirname [info script]]
set work   $::env(PROOF_WORK)
set top    $::env(PROOF_TOP)
set macros $::env(PROOF_MACROS)

# ------------------------------------------------------------------------------
# Frozen RTL
# ------------------------------------------------------------------------------
foreach lib $::env(PROOF_BOX_LIBS) {
  read_liberty -lib $lib
}

set arguments [list --threads 1 --top $top]
foreach dir $::env(PROOF_INCLUDES) {
  lappend arguments -I $dir
}
foreach macro $macros {
  lappend arguments --blackboxed-module $macro
}
read_slang {*}$arguments {*}$::env(PROOF_FILES)
hierarchy -check -top $top

chformal -remove
delete t:\$print
yosys proc
memory_collect
memory_map
dffunmap
opt_clean
write_json $work/gold_rtl.json

# ------------------------------------------------------------------------------
# Registers named after the RTL
# ------------------------------------------------------------------------------
# slang names a register's cell $driver$NAME and memory_map names a word's
# cell $memory\NAME[WORD]$ID. The cut points take the cell's name, because
# the wire on a register's output may carry the name of a port that it
# feeds. The suffix .reg keeps the cell apart from the wire of that name.
set others [tee -q -s result.string select -list t:\$dlatch t:\$adff t:\$aldff t:\$dffsr t:\$sr]
if {[string trim $others] ne ""} {
  error "registers other than plain flip-flops: [lindex [split [string trim $others] \n] 0]"
}

yosys cd $top
foreach path [split [string trim [tee -q -s result.string select -list t:\$dff]] "\n"] {
  set cell [string range $path [string length "$top/"] end]
  if {[regexp {^\$driver\$(.+)$} $cell -> name]} {
  } elseif {[regexp {^\$memory\\(.+)\$[0-9]+$} $cell -> name]} {
  } else {
    error "register $cell has no RTL name"
  }
  yosys rename $cell $name.reg
}
yosys cd ..

read_verilog $here/register.v
techmap -map $here/cut_rtl.v t:\$dff

# ------------------------------------------------------------------------------
# Boxes
# ------------------------------------------------------------------------------
set boxes [list proof_register {*}$macros ICG*_ASAP7_75t_*]
set handle [open $work/gold_boxes.txt w]
foreach type [lrange $boxes 1 end] {
  foreach path [split [string trim [tee -q -s result.string select -list $top/t:$type]] "\n"] {
    if {$path ne ""} {
      puts $handle "$type [string range $path [string length "$top/"] end]"
    }
  }
}
close $handle

tee -q -o $work/gold_ports.txt select -list $top/x:*
select {*}[lmap macro $macros {string cat = $macro}]
write_rtlil -selected $work/gold_macros.il
select -clear
expose -evert {*}[lmap type $boxes {string cat $top/t:$type}]
splitnets -ports
opt_clean -purge

yosys rename $top gold
tee -q -o $work/gold_inputs.txt select -list gold/i:*
tee -q -o $work/gold_outputs.txt select -list gold/o:*
select gold
write_rtlil -selected $work/gold.il
