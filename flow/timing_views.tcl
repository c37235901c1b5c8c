source $::env(FLOW_DIR)/load.tcl

# PARASITICS
# The routed wires are extracted with the platform's rules, so the arcs carry the channel's own wire delays.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file dirname $::env(FLOW_OUTPUT)]/$::env(LEVEL)_[string tolower $corner].spef
write_spef $spef
read_spef $spef
file delete -force $::env(LEVEL).totCap

# MODEL
# One corner a session, from the views' constraints, which carry no input driver and no divided clocks.
read_sdc $::env(FLOW_VIEWS_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(LEVEL)_[string tolower $corner] -cell_name $::env(LEVEL) $::env(FLOW_OUTPUT)
