# Mode, constraints and parasitics of the routed-database ECO, read by eco_repair.tcl and by eco_route.tcl, which
# routes in a session of its own. Sourced after load.tcl.

# MODE
# Functional mode unless FLOW_MODE names shift. The functional stage frees scan_en, as the hold stages do, so that
# the capture paths into the scan inputs are repaired too. The shift stage reads the shift constraints as they stand.
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "eco_repair: FLOW_MODE is $mode, not func or shift"
}

# CONSTRAINTS AND PARASITICS
# FF, where sign-off reads every hold miss, on the routed wires extracted. The wires are read before the constraints,
# which put the ports' delays at a register whose clock arrives at the mean, measured as they are read
# (at_mean_arrival): with the wires in, that is the register that sign-off takes. Read the other way round, the shift
# constraints took one 3.5 ps later than sign-off's, and run record 13 read +0.7 ps where sign-off read -2.8 ps.
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $::env(FLOW_SPEF)
if {$mode eq "shift"} {
  read_sdc $::env(FLOW_SHIFT_SDC)
} else {
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $::env(FLOW_DIR)/layers.tcl
