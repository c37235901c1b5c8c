source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set reports $::env(FLOW_REPORTS)

source $::env(FLOW_DIR)/layers.tcl
set_global_routing_layer_adjustment $signal_layers 0.25

# GLOBAL ROUTE
# A level may have the router give its timing-critical nets the layers of least resistance (grt_resistance_aware),
# in the first route and in the incremental one after the repair.
set route_args [expr {[info exists grt_resistance_aware] && $grt_resistance_aware ? {-resistance_aware} : {}}]
pin_access
global_route {*}$route_args -congestion_iterations 30 -congestion_report_file $reports/7_1_grt_congestion.rpt -verbose

# REPAIR WITH ROUTED PARASITICS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 > $reports/7_1_grt_setup_before.txt
# A level may set larger margins (grt_electrical_margin, in percent) where routed wires come out longer than these.
if {![info exists grt_electrical_margin]} {
  set grt_electrical_margin 10
}
if {[info exists repair_max_fanout]} {
  set_max_fanout $repair_max_fanout [current_design]
}
repair_design -slew_margin $grt_electrical_margin -cap_margin $grt_electrical_margin
repair_timing -setup -setup_margin 5 -repair_tns 100

# Setup repair also removes buffers (six on the 1.1 top), and the 1.1 top left this stage with one net of 184 um
# behind a BUFx3 at 364 ps of slew at SS (418 ps extracted) against 320, so the electrical repair runs again after it.
# That repair splits nets over the fanout limit with a BUFx2 whatever their slack: on cad0d67's top it hung 32 loads
# of a bank pair's word select on one, at 210 ps of slew, and took the top from -14.7 to -126.5 ps, so the top's
# setup is repaired once more after it.
repair_design -slew_margin $grt_electrical_margin -cap_margin $grt_electrical_margin
if {$::env(LEVEL) eq "vmb_top"} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$route_args -congestion_report_file $reports/7_1_grt_congestion_repair.rpt
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
report_clock_arrivals $reports/7_1_grt_clocks.txt
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end -digits 1 > $reports/7_1_grt_slack.txt
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/7_1_grt_setup.txt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/7_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_1_grt_electrical.txt
report_design_area
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
foreach file {7_1_grt_clocks.txt 7_1_grt_slack.txt} {
  puts [string trim [read [open $reports/$file]]]
}

write_db $::env(FLOW_OUTPUT)
