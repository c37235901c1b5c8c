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

# BANK PAIR REGIONS
# A level that sets sram_pair_region_density holds the cells of the named units of each SRAM pair's parent
# (sram_pair_region_units) in a region below the pair during global placement, sram_pair_region_offset under the
# macro halo and filled to that density. The global placer counts every soft blockage's whole area into each region as
# fixed area (641.9 um2 of the PHY band in a region of 778 um2, GPL-0301), so during global placement the band's
# blockage becomes a region of its own that holds only the band's fixed buffers. The placer diverges on a region
# without a movable cell (GPL-0304), so one of those buffers is movable in it and goes back to its place afterwards.
# Both go back to the floorplan's blockage after global placement, so that repair and legalization may move any cell.
set block [ord::get_db_block]
set soft_blockages {}
set held_cells {}
if {[info exists sram_pair_region_density]} {
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend soft_blockages $corners
    odb::dbBlockage_destroy $blockage
    set region [odb::dbRegion_create $block soft_blockage_[llength $soft_blockages]]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$corners
    set group [odb::dbGroup_create $region soft_blockage_[llength $soft_blockages]]
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if {[$inst isFixed] && [$inst_box xMin] >= [lindex $corners 0] && [$inst_box yMin] >= [lindex $corners 1]
          && [$inst_box xMax] <= [lindex $corners 2] && [$inst_box yMax] <= [lindex $corners 3]} {
        $group addInst $inst
      }
    }
    set held [lindex [$group getInsts] 0]
    lappend held_cells [list $held {*}[$held getLocation] [$held getPlacementStatus]]
    $held setPlacementStatus PLACED
  }

  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      dict lappend pairs [lindex [split [$inst getName] /] 0] $inst
    }
  }
  set members [dict create]
  foreach inst [$block getInsts] {
    set parent [lindex [split [$inst getName] /] 0]
    set unit [lindex [split [$inst getName] /] 1]
    if {![[$inst getMaster] isBlock] && [dict exists $pairs $parent]
        && [llength [lmap pattern $sram_pair_region_units {expr {[string match $pattern $unit] ? 1 : [continue]}}]] > 0} {
      dict lappend members $parent $inst
    }
  }
  set gap [expr {int(round($sram_pair_gap * $dbu))}]
  dict for {parent srams} $pairs {
    set west [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] xMin}]]
    set east [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] xMax}]]
    set bottom [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] yMin}]]
    set area 0.0
    foreach inst [dict get $members $parent] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set width [expr {$east - $west + $gap}]
    set rows [expr {int(ceil($area / $sram_pair_region_density / $width / $row_height))}]
    set top [expr {$bottom - int(round(($channel_halo + $sram_pair_region_offset) * $dbu))}]
    set region [odb::dbRegion_create $block ${parent}_region]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {$west - $gap / 2}] [expr {$top - $rows * $row_height}] [expr {$east + $gap / 2}] $top
    set group [odb::dbGroup_create $region ${parent}_group]
    foreach inst [dict get $members $parent] {
      $group addInst $inst
    }
    puts [format "place: %s, %d cells of %.1f um2 in %.2f x %.2f um below its SRAMs" $parent \
      [llength [dict get $members $parent]] [expr {$area / $dbu / $dbu}] [expr {double($width) / $dbu}] \
      [expr {double($rows * $row_height) / $dbu}]]
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach corners $soft_blockages {
  [odb::dbBlockage_create $block {*}$corners] setSoft
}
foreach held $held_cells {
  lassign $held inst x y status
  $inst setLocation $x $y
  $inst setPlacementStatus $status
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
