source $::env(FLOW_DIR)/load.tcl
set reports $::env(FLOW_REPORTS)

# FILL
# Plain fillers only: decap cells carry first-metal shapes that the routed wires were not kept clear of.
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
# Cells that repair swapped to SLVT need fillers of their own implant beside them.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match FILLER*_ASAP7_75t_SL $name] && $name ni $fillers} {
      lappend fillers $name
    }
  }
}
filler_placement $fillers
global_connect

# CHECKS
# Every row is filled and every cell is legal, each supply is one connected grid, and the antenna check is empty.
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $reports/8_final_antennas.txt
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "finish: $unrouted signal nets have no wires"
}

# The DEF goes beside the database, for the GDS.
write_def [file rootname [file rootname $::env(FLOW_OUTPUT)]].def
write_db $::env(FLOW_OUTPUT)
