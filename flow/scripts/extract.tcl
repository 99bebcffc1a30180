# ==============================================================================
# extract.tcl
# Extracted parasitics of a routed database, in a session of their own
# ==============================================================================
# Extraction drops the router's patch shapes from the wires, so the database
# read here is not written back. The SPEF takes the database's name.

source $::env(FLOW_SCRIPTS)/open.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $results/$::env(STAGE_INPUT)].spef
