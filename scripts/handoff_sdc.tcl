source $::env(FLOW_DIR)/load.tcl

# The constraints as the timer holds them on the routed layout, with every query and the mean-arrival reference pins
# resolved, for tools that have neither our file layout nor the sign-off's Tcl.
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(FLOW_OUTPUT)
