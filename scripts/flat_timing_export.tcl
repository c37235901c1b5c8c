# Run as: openroad -exit scripts/flat_timing_export.tcl, with LEVEL, FLOW_INPUT (a placed database), FLOW_SDC,
# EXPORT_NETLIST and optionally EXPORT_SPEF. Stands in for signoff's final netlist and extraction until a level is
# routed.
source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(FLOW_SDC)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
write_verilog $::env(EXPORT_NETLIST)
if {[info exists ::env(EXPORT_SPEF)]} {
  estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
}
