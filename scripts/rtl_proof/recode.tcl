# ==============================================================================
# recode.tcl
# State machine codes chosen by synthesis
# ==============================================================================

yosys -import

set work $::env(PROOF_WORK)
set top  $::env(PROOF_TOP)

# ------------------------------------------------------------------------------
# RTL as the flow reads it
# ------------------------------------------------------------------------------
foreach lib $::env(PROOF_BOX_LIBS) {
  read_liberty -lib $lib
}

set arguments [list --threads 1 -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach dir $::env(PROOF_INCLUDES) {
  lappend arguments -I $dir
}
foreach macro $::env(PROOF_MACROS) {
  lappend arguments --blackboxed-module $macro
}
read_slang {*}$arguments {*}$::env(PROOF_FILES)
setattr -unset init

# ------------------------------------------------------------------------------
# Coarse synthesis through the state machine pass
# ------------------------------------------------------------------------------
# These are the first steps of synth, so each state machine is found and
# recoded exactly as in the flow's synthesis.
hierarchy -check -top $top
yosys proc
check
opt_expr
opt_clean
check
opt -nodffe -nosdff
tee -q -o $work/recode.txt fsm
