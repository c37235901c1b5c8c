# ROUTED-DATABASE ECO: ROUTING
# Run by eco_repair.tcl in a session of its own, on the state that it wrote (FLOW_INPUT): the new and changed nets
# without wires, every other net with its wires, the global route's guides and the pin access. Routes, checks the
# result and writes the stage's database (FLOW_OUTPUT). A database with routing violations or unrouted nets is not
# written. The reports at the end use the parasitics extracted before the repair, with the new nets counted as short.
source $::env(FLOW_DIR)/load.tcl
set reports $::env(FLOW_REPORTS)
set stage [file rootname [file tail [file rootname $::env(FLOW_OUTPUT)]]]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco_timing.tcl

# The router is run one step at a time, with the pin access that eco_repair.tcl found. The first step routes only the nets without
# wires (rip-up mode 3) and keeps every other wire, though it still visits every tile. Its tiles are twice the usual
# size, which halved its time on the channel. The later steps rip up only the nets at a violation (mode 0), as the
# router's own last iterations do, with the marker cost doubled every seven steps, and may leave their guides. Step
# arguments: tile size in global-route cells, offset, maze iterations, DRC, marker and fixed-shape costs, marker decay,
# rip-up mode and whether guides are followed.
#
# The first step leaves violations where a new net meets a kept wire, most of them on its own tile edges (in run record
# 17, 105 of the 166 places left at the top lay within 0.15 um of one). Held to their guides, the later steps left
# 223 of them through 36 steps at the top, and again after every net that they named had lost its wires. Free of the
# guides, the same state from that run went from 264 violations after the first step to 5 after the second and none
# after the third (run record 19).
#
# A repair step that leaves the count where it was is followed by one that rips up every net near a violation (mode 2).
# In the third whole 1.1 run's top, the functional hold ECO's state went to 6 violations after the second step and to
# none after one such step (run record 20).
set drc_file $reports/${stage}_drc.rpt
file delete $drc_file
set offsets {-2 -5 0 -3 -6 -1 -4}
set start [clock seconds]
detailed_route -no_pin_access -single_step_dr -output_drc $drc_file -verbose 1
drt::step_dr 14 0 3 8 0 8 0.95 3 true
set violations [drt::detailed_route_num_drvs]
puts "eco_route: routing step 1 routed the nets without wires, $violations violations"
set ripup 0
# Ten steps in a row without a change end the loop. In run record 23's functional hold ECO the count stood at 10 from
# the second step to the fortieth (40 minutes), all within 1.5 um of one spot.
set unchanged 0
for {set step 2} {$violations > 0 && $step <= $::env(FLOW_ROUTE_ITERATIONS) && $unchanged < 10} {incr step} {
  set marker_cost [expr {32 << (($step - 2) / 7)}]
  drt::step_dr 7 [lindex $offsets [expr {($step - 2) % 7}]] 8 8 $marker_cost 8 0.95 $ripup false
  set before $violations
  set violations [drt::detailed_route_num_drvs]
  puts "eco_route: routing step $step repaired around violations (rip-up mode $ripup), $violations violations"
  set ripup [expr {$violations == $before && $ripup == 0 ? 2 : 0}]
  set unchanged [expr {$violations == $before ? $unchanged + 1 : 0}]
}
drt::step_end
puts "eco_route: detailed routing took [expr {[clock seconds] - $start}] s"

# The obstructions that eco_repair.tcl laid where a violation had stood through a return (FLOW_ROUTE_OBSTRUCTIONS,
# each a layer and a box in database units) go before the checks. Each must be found.
if {[info exists ::env(FLOW_ROUTE_OBSTRUCTIONS)]} {
  foreach entry $::env(FLOW_ROUTE_OBSTRUCTIONS) {
    lassign $entry name x1 y1 x2 y2
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $name && [$box xMin] == $x1 && [$box yMin] == $y1 &&
          [$box xMax] == $x2 && [$box yMax] == $y2} {
        odb::dbObstruction_destroy $obstruction
        set found 1
        break
      }
    }
    if {!$found} {
      error "eco_route: no obstruction on $name at ($x1, $y1) - ($x2, $y2) to remove"
    }
    puts "eco_route: the obstruction on $name at ($x1, $y1) - ($x2, $y2) is removed"
  }
}

# ROUTE CHECKS
if {![file exists $drc_file]} {
  error "eco_route: the router wrote no DRC report ($drc_file)"
}
set violations [dict create]
set file [open $drc_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} {
    dict incr violations $type
  }
}
close $file
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set antennas [check_antennas -report_file $reports/${stage}_antennas.txt]
set count [tcl::mathop::+ 0 {*}[dict values $violations]]
puts "eco_route: $count routing violations, [llength $unrouted] signal nets without wires, $antennas antenna violations"
set faults {}
if {$count > 0} {
  lappend faults "$count routing violations ([join [lmap {type number} $violations {format "%s %d" $type $number}] {, }]) in $drc_file"
}
if {[llength $unrouted] > 0} {
  lappend faults "[llength $unrouted] signal nets without wires ([join [lrange $unrouted 0 9] {, }])"
}
if {$antennas ne "0"} {
  lappend faults "$antennas antenna violations, where ASAP7 has no antenna rules"
}
if {[llength $faults] > 0} {
  error "eco_route: [join $faults {; }]"
}

# REPORTS
# The next stage extracts the routed layout again.
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.txt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/${stage}_hold.txt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

write_db $::env(FLOW_OUTPUT)
