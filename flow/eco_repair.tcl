source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(FLOW_REPORTS)
set stage [file rootname [file tail [file rootname $::env(FLOW_OUTPUT)]]]
set block [ord::get_db_block]

# ELECTRICAL AND HOLD REPAIR ON THE ROUTED DATABASE
# Run at FF, where sign-off reads the most slew misses and every hold miss. The routed wires come extracted, so each
# repair starts from sign-off's own figures: the first whole sign-off of the routed top read hold at FF -15.8 ps at
# 20 SRAM inputs and slew over the limit at 78 pins, and this session reads the same. New and moved cells are
# legalized with every other cell locked, the wires of each net that changed are taken out, and global and detailed
# routing run again incrementally.

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_spef [file rootname $::env(FLOW_INPUT)].spef
source $::env(FLOW_DIR)/layers.tcl

report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical_before.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 > $reports/${stage}_hold_before.txt
report_worst_slack -min -digits 1
report_tns -min -digits 1

# What each net connects and where each cell stands, so that the nets that change can be found afterwards.
proc eco_net_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms "port:[$bterm getName]"
  }
  return [join [lsort $terms] " "]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  dict set signatures [$net getName] [eco_net_signature $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# TIE CELLS
# A tie cell that serves loads far apart drives one long constant net, which sign-off judges for slew like any other
# (a TIELO drove 20 loads across 256 um in the first routed top). Each load beyond the first gets a tie cell of its
# own, beside it.
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach load [lrange $loads 1 end] {
    set name [$inst getName]_split$ties
    set tie [odb::dbInst_create $block $master $name]
    lassign [[$load getInst] getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${name}_net]
    $load disconnect
    $load connect $tie_net
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    incr ties
  }
}
puts "eco_repair: $ties loads moved to tie cells of their own"

# HOLD
# Every endpoint is repaired to 5 ps, for the few picoseconds that the new wires may move. The new buffers' nets have
# no extracted wires yet and count as short.
repair_timing -hold -hold_margin 5

# SLEW AND CAPACITANCE
# Each net that comes within 20% of a slew or capacitance limit on its extracted wires gets a tree of buffers by
# location: its loads are split into groups of at most 16 and at most 50 um across, each group gets a buffer at its
# centre, and the new buffers are grouped again with twice the span, until the driver's own loads form one group.
# A net whose loads already form one group gets a single buffer beside them. The
# margin covers the corners that this session does not load: scan_mode's net read 0.40 ns at SS and less than the
# limit at FF. scan_mode is freed first, so that its net is judged, which case analysis would hold constant.
source $::env(FLOW_DIR)/fanout_tree.tcl
set eco_group_size 16
set eco_group_span 50.0
set eco_buffer_cell BUFx4_ASAP7_75t_$vt_first
set eco_electrical_margin 0.8

# Splits a list of {pin x y} until each group has at most size entries and spans at most span database units.
proc eco_split {loads size span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $size && $width + $height <= $span)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis [lsort -dictionary -index 0 $loads]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_split [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
            [eco_split [lrange $sorted $half end] $size $span]]
}

proc eco_tree {net_name prefix} {
  global eco_group_size eco_group_span eco_buffer_cell
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {$eco_group_span * $dbu}]
  set level 1
  set built 0
  while {1} {
    set loads [fanout_tree_loads [get_nets $net_name]]
    set groups [eco_split $loads $eco_group_size $span]
    if {[llength $groups] == 1 && $level > 1} {
      break
    }
    set index 0
    foreach group $groups {
      set x 0.0
      set y 0.0
      foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [expr {$x / [llength $group] / $dbu}]
      set y [expr {$y / [llength $group] / $dbu}]
      set name ${prefix}_eco_${level}_${index}
      insert_buffer -buffer_cell $eco_buffer_cell -load_pins [lmap load $group {lindex $load 0}] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      incr index
      incr built
    }
    set span [expr {2 * $span}]
    incr level
  }
  puts "eco_repair: $net_name drives [llength $loads] loads through $built new buffers"
}

unset_case_analysis [get_ports scan_mode]
set slew_limit [sta::time_sta_ui [rsz::default_max_slew]]
set_max_transition [expr {$eco_electrical_margin * $slew_limit}] [current_design]
set electrical_file $reports/${stage}_electrical_repair.txt
report_check_types -max_slew -max_capacitance -violators > $electrical_file
set repair_nets {}
set file [open $electrical_file]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    # Ports and the nets that the placement left bare at the PHY edge are not buffered here.
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1 || $net eq "NULL"} {
      puts "eco_repair: no single net at $pin_name, not buffered"
      continue
    }
    set net_name [get_full_name $net]
    if {[lsearch -exact $repair_nets $net_name] >= 0} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [llength [$db_net getBTerms]] > 0} {
      continue
    }
    lappend repair_nets $net_name
  }
}
close $file
set index 0
foreach name $repair_nets {
  eco_tree $name eco_electrical_$index
  incr index
}
puts "eco_repair: [llength $repair_nets] nets buffered for slew or capacitance"
set_max_transition $slew_limit [current_design]
set_case_analysis 0 [get_ports scan_mode]

# LEGALIZATION
# Cells that neither moved nor changed master are locked, so that only new and resized cells find sites. The new
# cells keep a site free on each side. Without it, the router stopped after 18 minutes on a scan input with no access
# point (DRT-1231) at a flop among the new cells; a new cell against a routed one is the cause suspected, not shown.
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose
global_connect

set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr new_cells
  }
}
puts "eco_repair: $new_cells new cells, [expr {[dict size $cells_before] + $new_cells - [llength [$block getInsts]]}] removed"

# ROUTING
# Each net whose pins, cells or places changed loses its wires and is routed again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $signatures $name] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[eco_net_signature $net] ne [dict get $signatures $name]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_repair: $rerouted routed nets changed and lose their wires"
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
# The router can stop on a pin of a net that this stage did not touch, saying that the pin has no access point
# (DRT-1231): g_port[1].u_response_queue/_5593_/SI did so twice, 18 minutes in, with no new cell near it. That net
# then loses its wires too, and the router runs again, at most three times. The pins are read from this stage's log,
# where the router names them.
set log_file [file dirname $reports]/logs/${stage}.log
set done_pins {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) \
                 -drc_report_iter_step 5 -verbose 1} message]} {
    break
  }
  set pins {}
  if {[file exists $log_file]} {
    set file [open $log_file]
    foreach line [split [read $file] \n] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && [lsearch -exact $done_pins $pin] < 0} {
        lappend pins $pin
      }
    }
    close $file
  }
  if {$attempt >= 3 || [llength $pins] == 0} {
    error "eco_repair: detailed routing failed: $message"
  }
  foreach pin $pins {
    lappend done_pins $pin
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_repair: no cell for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_repair: $pin had no access point; [$net getName] loses its wires, routing again"
  }
}
check_antennas -report_file $reports/${stage}_antennas.txt

# REPORTS
# Parasitics of the nets that changed are estimated here; sign-off extracts the whole layout again.
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.txt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/${stage}_hold.txt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

write_db $::env(FLOW_OUTPUT)
