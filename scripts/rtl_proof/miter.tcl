# ==============================================================================
# miter.tcl
# Both sides joined and written as one AIG
# ==============================================================================

yosys -import

set work $::env(PROOF_WORK)
set name $::env(PROOF_MITER)

read_rtlil $work/gold.il
read_rtlil $work/gate.il
read_verilog $work/$name.v
hierarchy -check -top $name
flatten -noscopeinfo
opt_clean

# An X of the RTL becomes 0, which is one of the values that it may take
techmap
setundef -zero -undriven
aigmap
opt_clean
write_aiger -symbols $work/$name.aig
