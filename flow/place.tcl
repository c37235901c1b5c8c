source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/fanout_tree.tcl

# CONSTRAINTS
read_sdc $::env(FLOW_SDC)
# The scan enable is left free, so that its tree is built and shift paths are repaired with the rest.
unset_case_analysis [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PARASITICS
# The kit's per-layer values, with clock wires estimated on M5 rather than the kit's average of all layers.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# PORT BUFFERS
# buffer_ports skips inputs held by case analysis, so those get their buffer by name. Ports whose buffer the floorplan
# has placed (the top's PHY lanes) have a net that is not to be touched, and buffer_ports leaves them.
foreach port $case_analysis_ports {
  set net [[[[ord::get_db_block] findBTerm $port] getNet] getName]
  insert_buffer -buffer_cell $buffer_cell -net $net -buffer_name ${port}_buffer -net_name ${port}_buffered
}
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
if {[info exists bank_pull_distance]} {
  source $::env(FLOW_DIR)/bank_pull.tcl
}

# REPAIR AND LEGALIZATION
# The detailed placer counts a partial blockage's sites as blocked and then rejects the taps under it, so the
# density limits are lifted once global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
# Static controls that reach many flops get a tree of their own before repair_design buffers them as a chain.
if {[info exists fanout_tree_ports]} {
  foreach port $fanout_tree_ports {
    fanout_tree $port $fanout_tree_cell $fanout_tree_group
  }
}
# Nets held constant by case analysis are skipped by repair_design, so it runs with their case lifted. Such a net
# then gets repeaters by location like any other (scan_mode runs from the north edge to the four channels).
# A level may leave room (place_electrical_margin, in percent) for routed wires that come out longer than these.
if {![info exists place_electrical_margin]} {
  set place_electrical_margin 0
}
# A level may also cap the fanout (repair_max_fanout) that repair_design leaves on a net, which the kit does not, here
# and at global routing.
if {[info exists repair_max_fanout]} {
  set_max_fanout $repair_max_fanout [current_design]
}
estimate_parasitics -placement
foreach port $case_analysis_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $place_electrical_margin -cap_margin $place_electrical_margin
foreach port $case_analysis_ports {
  set_case_analysis 0 [get_ports $port]
}
detailed_placement -max_displacement $max_displacement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
# At the top the first call stops with endpoints that it has not touched. On the placed top of ee424a3 it ended at
# -165.8 ps with 2,355 failing, and a second call on the same database reached -65.6 ps (run record 22).
if {$::env(LEVEL) eq "vmb_top"} {
  repair_timing -setup -skip_last_gasp
}
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
report_clock_slack $reports/5_place_clocks.txt
report_unit_paths $reports/5_place_units.txt $reports/5_place_unit_paths.txt
report_cell_utilization $reports/5_place_area.txt
report_unit_locations $reports/5_place_locations.txt
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/5_place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.txt
foreach file {5_place_clocks.txt 5_place_area.txt 5_place_units.txt} {
  set report [open $reports/$file]
  puts [string trim [read $report]]
  close $report
}

write_db $::env(FLOW_OUTPUT)
