source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(FLOW_REPORTS)
set stage [file rootname [file tail [file rootname $::env(FLOW_OUTPUT)]]]

# THRESHOLD SWAPS
# The last setup misses are closed by swapping cells on the failing paths to their SLVT twins. A twin has the same
# footprint and pins, so the routed wires stay as they are.

# CONSTRAINTS AND PARASITICS
# The routed wires are extracted with the platform's rules, and the derates are sign-off's.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete -force $::env(LEVEL).totCap
set_dont_use $dont_use

# SETUP BY THRESHOLD SWAP
report_clock_slack $reports/${stage}_before.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 > $reports/${stage}_setup_before.txt
set eco_setup_margin 10
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin -repair_tns 100

# REPORTS
report_clock_slack $reports/${stage}_clocks.txt
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/${stage}_hold.txt
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr swapped
  }
}
puts "eco: $swapped cells on SLVT"
report_worst_slack -max -digits 1
report_tns -digits 1
foreach file [list ${stage}_before.txt ${stage}_clocks.txt] {
  puts [string trim [read [open $reports/$file]]]
}

write_db $::env(FLOW_OUTPUT)
