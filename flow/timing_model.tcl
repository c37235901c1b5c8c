source $::env(FLOW_DIR)/load.tcl

# The views' own constraints leave out the divided clocks and the input drivers, which the model cannot carry.
# Unlike the routed channel's views, which the top reads, these keep the model's values as written, without the
# capture clocks' uncertainty, the derates or a max_transition on the inputs.
read_sdc $::env(FLOW_VIEWS_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name $::env(LEVEL)_[string tolower $corner] -cell_name $::env(LEVEL) $::env(FLOW_OUTPUT)
