source $::env(FLOW_DIR)/load.tcl

# The hand-off netlist leaves out fill and tap cells, which have no function and no Liberty timing.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(FLOW_OUTPUT)
