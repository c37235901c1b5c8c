source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
source $::env(FLOW_DIR)/reports.tcl
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# CLOCK SOURCE
# The clock mux drives the whole core tree, in both modes. Its output cell is sized up to drive the tree's root
# buffer over the long wire from the clock pin.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $channel_master} {
    set source_net [[$inst findITerm clk_core] getNet]
  }
}
foreach iterm [$source_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set source_inst [$iterm getInst]
  }
}
set source_master [[$source_inst getMaster] getName]
if {[regsub {x1_} $source_master {x2_} stronger]} {
  $source_inst swapMaster [$db findMaster $stronger]
}

# MACRO CLOCK PINS
# Channels and SRAMs come off the register tree before it is built, and get feeds of their own below, so that each
# channel's registers arrive with the top's and each SRAM is clocked ahead of its bank's registers.
set channel_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $channel_master} {
    lappend channel_pins [$inst findITerm clk_core]
  } elseif {$master eq $sram_master} {
    lappend sram_pins [$inst findITerm clk]
  }
}
foreach iterm [concat $channel_pins $sram_pins] {
  $iterm disconnect
}

# REGISTER TREE
set clock_buffers [list BUFx8_ASAP7_75t_$vt_first BUFx12_ASAP7_75t_$vt_first BUFx16f_ASAP7_75t_$vt_first]
clock_tree_synthesis -clk_nets [$source_net getName] -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 16 -buf_list $clock_buffers -root_buf [lindex $clock_buffers end]
detailed_placement

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO FEEDS
# Each channel's clk_core pin leads the top's registers by the channel's own insertion from that pin (137 ps at SS,
# the mean of its core and divided registers in its clock report), so that its registers arrive with the top's. Each
# SRAM pair leads its bank's registers by 50 ps, the middle of the 40 to 60 ps that the read cycle and the SRAMs'
# input hold at FF call for.
set channel_clock_latency 137.0
set sram_clock_lead 50.0

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return $names
}

set register_pins {}
set bank_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
    set pin [$inst getName]/CLK
    lappend register_pins $pin
    if {[regexp {^g_bank\\\[(\d+)\\\]\.u_bank_pair/} [$inst getName] -> bank]} {
      dict lappend bank_pins $bank $pin
    }
  }
}
set register_arrival [mean_of_pins $register_pins]
set groups {}
foreach iterm $channel_pins {
  lappend groups [list [list $iterm] [expr {$register_arrival - $channel_clock_latency}] [[$iterm getInst] getName]_clock]
}
set pairs [dict create]
foreach iterm $sram_pins {
  dict lappend pairs [lindex [split [[$iterm getInst] getName] /] 0] $iterm
}
dict for {pair iterms} $pairs {
  regexp {(\d+)} $pair -> bank
  lappend groups [list $iterms [expr {[mean_of_pins [dict get $bank_pins $bank]] - $sram_clock_lead}] \
    bank${bank}_sram_clock]
}

# Two buffers beside the mux start the feeds, one for the channels and one for the SRAMs, so that the register
# tree's root carries none of their load. Each feed is a line of buffers from there to just outside its macros, on
# the side that faces the mux, spaced for the clock slew limit. An SRAM's clock pin lies at its far edge, so each
# SRAM of a pair gets a last buffer of its own.
set feed_cell BUFx16f_ASAP7_75t_$vt_first
set feed_spacing 60.0

proc place_buffer {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc feed_buffer {cell name x y net} {
  set inst [place_buffer $cell $name $x $y]
  [$inst findITerm A] connect $net
  set output [clock_net ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

proc feed_clock_pins {source pins cell spacing name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centre $source] x0 y0
  set ends {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set x [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
    if {[$box yMin] > $y0 * $dbu} {
      lappend ends [list $x [expr {[$box yMin] / double($dbu) - 1.0}]]
    } else {
      lappend ends [list $x [expr {[$box yMax] / double($dbu) + 1.0}]]
    }
  }
  set x1 [expr {([lindex $ends 0 0] + [lindex $ends end 0]) / 2.0}]
  set y1 [expr {([lindex $ends 0 1] + [lindex $ends end 1]) / 2.0}]

  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $spacing)))}]
  set net [[$source findITerm Y] getNet]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set net [feed_buffer $cell ${name}_feed$index [expr {$x0 + $fraction * ($x1 - $x0)}] \
      [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
  }
  if {[llength $pins] == 1} {
    [lindex $pins 0] connect $net
    return [list [pin_names $pins] [list $x1 $y1]]
  }
  set load_pins {}
  set index 0
  foreach iterm $pins end $ends {
    set output [feed_buffer $cell ${name}_pin[incr index] {*}$end $net]
    $iterm connect $output
    lappend load_pins ${name}_pin$index/A
  }
  return [list $load_pins [list $x1 $y1]]
}

set feed_roots {}
foreach root {clk_channel_root clk_sram_root} {
  set inst [place_buffer $feed_cell $root {*}[centre $source_inst]]
  [$inst findITerm A] connect $source_net
  [$inst findITerm Y] connect [clock_net ${root}_out]
  lappend feed_roots $inst
}
set feeds {}
foreach group $groups {
  lassign $group pins target name
  set root [lindex $feed_roots [string match bank* $name]]
  lappend feeds [list {*}[feed_clock_pins $root $pins $feed_cell $feed_spacing $name] [pin_names $pins] $target $name]
}
detailed_placement
estimate_parasitics -placement

# Each feed is then delayed to its target by buffers in front of its last stage, one at a time while a stage brings
# it nearer. A stage of BUFx4 took 32 ps at SS in the first tree, which is the guess until one has been measured.
proc delay_to_target {load_pins location pins target cell name} {
  set stage 0
  set step 32.0
  while {1} {
    set mean [mean_of_pins $pins]
    if {$mean + $step / 2.0 >= $target} {
      break
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pins] -location $location \
      -buffer_name ${name}_delay$stage -net_name ${name}_delayed$stage
    estimate_parasitics -placement
    set step [expr {[mean_of_pins $pins] - $mean}]
    incr stage
  }
  return $stage
}

set reports $::env(FLOW_REPORTS)
set out [open $reports/6_1_tree_macros.txt w]
puts $out [format "%-24s %8s %10s %10s %10s" feed delays fed_ps pins_ps target_ps]
foreach feed $feeds {
  lassign $feed load_pins location pins target name
  set fed [mean_of_pins $pins]
  set stages [delay_to_target $load_pins $location $pins $target BUFx4_ASAP7_75t_$vt_first $name]
  puts $out [format "%-24s %8d %10.1f %10.1f %10.1f" $name $stages $fed [mean_of_pins $pins] $target]
}
close $out
detailed_placement
estimate_parasitics -placement
report_clock_arrivals $reports/6_1_tree_balance.txt
foreach file {6_1_tree_macros.txt 6_1_tree_balance.txt} {
  puts [string trim [read [open $reports/$file]]]
}

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_arrivals $reports/6_1_tree_clocks.txt
report_clock_slack $reports/6_1_tree_slack_by_clock.txt
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end -digits 1 > $reports/6_1_tree_slack.txt
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/6_1_tree_setup.txt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/6_1_tree_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_tree_electrical.txt
report_design_area
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
foreach file {6_1_tree_clocks.txt 6_1_tree_slack_by_clock.txt} {
  puts [string trim [read [open $reports/$file]]]
}

write_db $::env(FLOW_OUTPUT)
