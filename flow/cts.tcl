source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
source $::env(FLOW_DIR)/gated_tree.tcl
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Clock wires are estimated on M5, which has a third of the platform's average clock-wire resistance, and are routed
# on M4 to M6 to match.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# DIVIDER GATES
# The divided clocks leave an ICG each, which drives the root of a tree of 500 to 2,200 sinks. The strongest plain
# ICG drives that root without a buffer of its own.
set divider_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [is_divider_gate [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt_first]
    lappend divider_gates $inst
  }
}
if {[llength $divider_gates] != 2} {
  error "cts: [llength $divider_gates] divider gates found, expected u_half_gate and u_quarter_gate"
}
set divided_roots [lmap inst $divider_gates {[$inst findITerm GCLK] getNet}]

# STORAGE GATES
# Every storage gate stands on a divided clock, and none on clk_core, which gets no tree.
set storage_gates [storage_gates]
foreach gate $storage_gates {
  if {[[$gate findITerm CLK] getNet] ni $divided_roots} {
    error "cts: storage gate [$gate getName] is clocked from [[[$gate findITerm CLK] getNet] getName]"
  }
}
place_storage_gates $storage_gates

# FORWARDED CLOCK REGISTER
# phy_clk is a core register's output, and the PHY takes phy_tx_ data on its edge with no hold margin. The register,
# its inverter and the port buffer are moved to the pin and sized up, so that the clock leaves the channel as
# directly as the data does from its registers at the pins.
set forward_cells {}
set net [[$block findBTerm phy_clk] getNet]
while {1} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lappend forward_cells $driver
  if {[[$driver getMaster] isSequential]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
set forward_register [lindex $forward_cells end]
set pin_box [lindex [[lindex [[$block findBTerm phy_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_box [$block getCoreArea]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set offset 0
foreach inst $forward_cells {
  set master [$inst getMaster]
  if {[string match INV* [$master getName]]} {
    $inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_$vt_first]
  } elseif {[string match BUF* [$master getName]]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt_first]
  }
  $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [expr {[$core_box yMin] + $offset}]
  incr offset $row
}
detailed_placement

# TREES
# Only the divided clocks get a tree. clk_core itself feeds just the two divider gates and a few registers, so the
# port drives them directly and the divided trees start one gate from the pin. The storage gates on clk_half stand
# at its leaf level (gated_tree.tcl), so that clk_half reaches a gated register through two gates in series.
set clock_buffers [list BUFx8_ASAP7_75t_$vt_first BUFx12_ASAP7_75t_$vt_first BUFx16f_ASAP7_75t_$vt_first]
set leaf_drivers [build_gated_trees $divided_roots {} [list -sink_clustering_size 16 -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end]]]
detailed_placement

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF DRIVERS
# Sign-off allows 60 ps of clock-pin slew at TT. The limit here is read at SS on the placement's estimate, before hold
# repair and routing. In the channel of run record 19, built with 80 ps here, the routed slew at TT of its 105 storage
# gates' registers came to 0.68 to 0.84 times the slew read at this point (0.71 on average), and one gate of 19 flops
# read 74.1 ps here and 61.0 ps at sign-off. At 68 ps, 0.84 times gives 57 ps.
set clock_slew_limit 68.0
set gate_masters [lmap size {2 3 4 5} {format ICGx%s_ASAP7_75t_%s $size $vt_first}]
set leaf_masters [lmap size {2 3 4 5 6f 8 10 12 16f} {format BUFx%s_ASAP7_75t_%s $size $vt_first}]
size_leaf_drivers $leaf_drivers $gate_masters $leaf_masters $clock_slew_limit
detailed_placement
estimate_parasitics -placement

# The quarter-rate tree is smaller than the half-rate one, so its root is delayed to match.
set arrivals [clock_arrivals]
set half_pins [dict keys [dict get $arrivals clk_half]]
set quarter_pins [dict keys [dict get $arrivals clk_quarter]]
set quarter_roots {}
foreach iterm [[$block findNet clk_quarter] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend quarter_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
delay_clock_pins $quarter_roots $quarter_pins $half_pins 0.0 BUFx4_ASAP7_75t_$vt_first \
  [centre_of_pins $quarter_roots] clk_quarter

# The core registers hang straight on clk_core, while every divided register sits behind a gate and a tree. A chain
# of buffers brings them to the divided registers' mean, so that core and divided registers meet within the skew
# limit at every crossing.
#
# The forwarded clock register is a clock source rather than a sink, and taps the chain forward_lead ahead of the
# divided registers. phy_clk then leaves the pin ahead of the phy_tx_ data, which the PHY takes with no hold margin,
# and behind the phy_rx_ data's capture by less than the input path, so that both directions hold at the pins.
set forward_lead 75.0
set core_pins [dict keys [dict get $arrivals clk_core]]
set forward_pin [$forward_register getName]/CLK
delay_clock_pins [concat $core_pins [list $forward_pin]] [list $forward_pin] [concat $half_pins $quarter_pins] \
  $forward_lead BUFx4_ASAP7_75t_$vt_first [centre_of_pins [concat $core_pins [list $forward_pin]]] clk_core_forward
delay_clock_pins $core_pins $core_pins [concat $half_pins $quarter_pins] 0.0 BUFx4_ASAP7_75t_$vt_first \
  [centre_of_pins $core_pins] clk_core
detailed_placement
estimate_parasitics -placement

set reports $::env(FLOW_REPORTS)
report_clock_arrivals $reports/6_1_tree_balance.txt
puts [string trim [read [open $reports/6_1_tree_balance.txt]]]

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 > $reports/6_1_tree_hold_before.txt
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_arrivals $reports/6_1_tree_clocks.txt
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end -digits 1 > $reports/6_1_tree_slack.txt
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/6_1_tree_setup.txt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/6_1_tree_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_tree_electrical.txt
report_design_area
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
foreach file {6_1_tree_clocks.txt 6_1_tree_slack.txt} {
  puts [string trim [read [open $reports/$file]]]
}

write_db $::env(FLOW_OUTPUT)
