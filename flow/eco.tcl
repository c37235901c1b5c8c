source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(FLOW_REPORTS)
set stage [file rootname [file tail [file rootname $::env(FLOW_OUTPUT)]]]
set block [ord::get_db_block]
set db [ord::get_db]

# CONSTRAINTS AND PARASITICS
# The routed wires come extracted with the platform's rules, and the derates come with the constraints. The wires are
# read first, because the constraints put the ports' delays at a register whose clock arrives at the mean, which is
# measured as they are read (at_mean_arrival): with the wires in, that is the register that sign-off takes. Read the
# other way round, before any wire delay, the top's shift constraints took one 3.5 ps later than sign-off's, and run
# record 13's hold ECO left a miss of 2.8 ps that it read as a pass.
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Every change in this stage is a threshold swap. The twins share footprint and pins, so the routed wires stay as they
# are. The resizer is not used, because it crashes on a routed database whose global routes are not loaded.
set vt_rank {R 0 L 1 SL 2}

# SETUP BY THRESHOLD SWAP
# Every cell on a path that misses setup by less than the margin goes to its SLVT twin, a round at a time, until no
# such path is left.
report_clock_slack $reports/${stage}_before.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 > $reports/${stage}_setup_before.txt

set eco_setup_margin 10
for {set round 1} {$round <= 10} {incr round} {
  set insts {}
  foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 5000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      lappend insts [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
    }
  }
  set swaps 0
  foreach inst [lsort -unique $insts] {
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin] && [$db findMaster $twin] ne "NULL"} {
      $inst swapMaster [$db findMaster $twin]
      incr swaps
    }
  }
  puts "eco: round $round swapped $swaps cells"
  if {$swaps == 0} {
    break
  }
}

# SLEW AND CAPACITANCE
# Judged after the setup swaps, which change the loads' pins. Misses that remain on the routed database are repaired
# only by swapping the driver to its fastest twin. Ports held by case analysis are freed for this check, because
# sign-off judges their nets as well.
#
# The stages after this one move slew at SS a little and cannot judge it: the hold stages run at FF, take cells to
# slower twins and add buffers and wires. So the cells' slew limit of 320 ps is judged here 20 ps lower (a design-wide
# limit, which the timer takes with the Liberty limit, the lower of the two; pins with a lower limit of their own
# keep it), and what the swaps leave over that goes to the functional hold stage for repeaters (FLOW_ELECTRICAL). The
# nets whose slew at SS comes within 40 ps of the limit are listed (${stage}_slew_near.txt), and the hold stages take
# no driver of theirs to a slower twin (FLOW_SLEW_NEAR).
set held_ports [concat $case_analysis_ports scan_en]
foreach port $held_ports {
  unset_case_analysis [get_ports $port]
}
set eco_slew_margin 20
set eco_slew_near 40
set_max_transition [expr {320 - $eco_slew_near}] [current_design]
report_check_types -max_slew -violators -max_count 100000 -digits 3 > $reports/${stage}_slew_near_pins.txt
set_max_transition [expr {320 - $eco_slew_margin}] [current_design]
report_check_types -max_slew -max_capacitance -violators -max_count 100000 -digits 3 > $reports/${stage}_electrical_before.txt

set reasons [dict create]
set driver_reasons [dict create]
set sized 0
set file [open $reports/${stage}_electrical_before.txt]
foreach line [split [read $file] \n] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] || [dict exists $reasons $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    dict set reasons $name "a port"
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    dict set reasons $name "driven by a port"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set driver_name [$inst getName]
  if {![dict exists $driver_reasons $driver_name]} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> base vt]} {
      dict set driver_reasons $driver_name "driven by [[$inst getMaster] getName]"
    } else {
      set best $vt
      foreach {twin rank} $vt_rank {
        if {$rank > [dict get $vt_rank $best] && [$db findMaster $base$twin] ne "NULL"} {
          set best $twin
        }
      }
      if {$best eq $vt} {
        dict set driver_reasons $driver_name "driver $driver_name has no faster twin"
      } else {
        $inst swapMaster [$db findMaster $base$best]
        dict set driver_reasons $driver_name "driver $driver_name swapped from $vt to $best"
        incr sized
      }
    }
  }
  dict set reasons $name [dict get $driver_reasons $driver_name]
}
close $file

report_check_types -max_slew -max_capacitance -violators -max_count 100000 -digits 3 > $reports/${stage}_electrical.txt
set remaining 0
set file [open $reports/${stage}_electrical.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] && [incr remaining] <= 20} {
    set reason [expr {[dict exists $reasons $name] ? [dict get $reasons $name] : "new after the swaps"}]
    puts "eco: not repaired: [string trim $line], $reason"
  }
}
close $file
puts "eco: $sized drivers swapped to a faster twin for slew or capacitance, $remaining pins still over a limit less\
  the margin ([file tail $reports/${stage}_electrical.txt])"

# The nets near the limit, by the report taken before the swaps, and each net's driver, which the hold stages keep.
set near_drivers {}
set file [open $reports/${stage}_slew_near_pins.txt]
foreach line [split [read $file] \n] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] == 1} {
    lappend near_drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
  }
}
close $file
set near_drivers [lsort -unique $near_drivers]
set file [open $reports/${stage}_slew_near.txt w]
puts $file "# Drivers of the nets within $eco_slew_near ps of the slew limit at SS after the setup swaps, by database name"
foreach name $near_drivers {
  puts $file $name
}
close $file
puts "eco: [llength $near_drivers] drivers of nets within $eco_slew_near ps of the slew limit\
  ([file tail $reports/${stage}_slew_near.txt])"
set_max_transition 320 [current_design]
foreach port $held_ports {
  set_case_analysis 0 [get_ports $port]
}

# REPORTS
report_clock_slack $reports/${stage}_clocks.txt
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/${stage}_hold.txt
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts "eco: $slvt cells on SLVT"
report_worst_slack -max -digits 1
report_tns -digits 1
foreach file [list ${stage}_before.txt ${stage}_clocks.txt] {
  puts [string trim [read [open $reports/$file]]]
}

write_db $::env(FLOW_OUTPUT)
