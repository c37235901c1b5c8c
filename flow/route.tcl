source $::env(FLOW_DIR)/load.tcl
set reports $::env(FLOW_REPORTS)

# DETAILED ROUTE
# Global routes come with the database, and the layers are those that global routing used.
source $::env(FLOW_DIR)/layers.tcl
detailed_route -output_drc $reports/7_route_drc.rpt \
  -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# ASAP7 has no antenna rules, so this check must come back empty.
check_antennas -report_file $reports/7_route_antennas.txt

write_db $::env(FLOW_OUTPUT)
