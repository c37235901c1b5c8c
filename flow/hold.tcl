source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
source $::env(FLOW_DIR)/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# HOLD AT FF
# This session loads FF alone, because with two corners loaded the divided clocks take the slow corner's latency up
# to their gates at the fast corner too, and hold would be repaired against arrivals that never occur. The margin
# covers flat timing of the top, which reads hold inside the channel 4 to 6 ps worse than the channel alone.
set reports $::env(FLOW_REPORTS)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 > $reports/6_cts_hold_before.txt
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_arrivals $reports/6_cts_clocks_ff.txt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/6_cts_hold.txt
report_cell_utilization $reports/6_cts_area.txt
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach file {6_cts_clocks_ff.txt 6_cts_area.txt} {
  puts [string trim [read [open $reports/$file]]]
}

write_db $::env(FLOW_OUTPUT)
