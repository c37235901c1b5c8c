source $::env(FLOW_DIR)/load.tcl
set reports $::env(FLOW_REPORTS)
set stage [file rootname [file tail [file rootname $::env(FLOW_OUTPUT)]]]
set block [ord::get_db_block]

source $::env(FLOW_DIR)/eco_timing.tcl

# FUNCTIONAL SETUP
# In shift mode the session's setup slack is taken at the scan clock's 5 ns and says nothing of the functional paths,
# so setup slack comes from the functional one at SS that setup_slacks.tcl wrote for each pin of the functional hold
# stage's layout, after that stage's swaps and buffers (FLOW_SETUP_SLACKS). A pin that is not listed is on no
# functional path that is timed, and a cell's slack is the worst of its pins'. In functional mode the session's own
# slack at FF is read.
set pin_setup_slacks [dict create]
set cell_setup_slacks [dict create]
if {$mode eq "shift"} {
  set file [open $::env(FLOW_SETUP_SLACKS)]
  foreach line [split [read -nonewline $file] \n] {
    if {[string match #* $line]} {
      continue
    }
    if {![regexp {^(\S+)/([^/\s]+)\t(-?[0-9.]+)$} $line -> cell port slack]} {
      error "eco_repair: unread line in $::env(FLOW_SETUP_SLACKS): '$line'"
    }
    dict set pin_setup_slacks $cell/$port $slack
    if {![dict exists $cell_setup_slacks $cell] || $slack < [dict get $cell_setup_slacks $cell]} {
      dict set cell_setup_slacks $cell $slack
    }
  }
  close $file
  if {[dict size $pin_setup_slacks] == 0} {
    error "eco_repair: $::env(FLOW_SETUP_SLACKS) lists no pin"
  }
  puts "eco_repair: functional setup slack of [dict size $pin_setup_slacks] pins of\
    [dict size $cell_setup_slacks] cells read"
}
proc setup_slack {pin} {
  global mode cell_setup_slacks
  if {$mode eq "func"} {
    return [get_property $pin slack_max]
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  return [expr {[dict exists $cell_setup_slacks $cell] ? [dict get $cell_setup_slacks $cell] : "INF"}]
}

report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 > $reports/${stage}_hold_before.txt
report_worst_slack -min -digits 1
report_tns -min -digits 1

# HOLD BY THRESHOLD SWAP
# A few small misses are first mended by taking one cell of each failing path to its slower twin, which has the same
# footprint and keeps every wire. Paths are taken to 2 ps, for what a new extraction may move. The cell is the one past
# the startpoint with the most setup slack, which must stay at 50 ps or more. A cell can go from SLVT to LVT in one
# round and to RVT in a later one. In run record 14 five rounds took the functional miss from -5.6 to -1.9 ps and
# the stage then needed 62 buffers and a detailed route (81 minutes), so it takes up to ten rounds.
#
# The swap stage lists the drivers of nets within 40 ps of the slew limit at SS (FLOW_SLEW_NEAR), and none of them is
# taken to a slower twin, which would slow its edges at SS too, where this session cannot judge them.
set slower_twin {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set slew_near_drivers [dict create]
if {[info exists ::env(FLOW_SLEW_NEAR)]} {
  set file [open $::env(FLOW_SLEW_NEAR)]
  foreach line [split [read -nonewline $file] \n] {
    if {[string match #* $line]} {
      continue
    }
    if {![regexp {^\S+$} $line] || [$block findInst $line] eq "NULL"} {
      error "eco_repair: unread line in $::env(FLOW_SLEW_NEAR): '$line'"
    }
    dict set slew_near_drivers $line 1
  }
  close $file
  puts "eco_repair: [dict size $slew_near_drivers] drivers near the slew limit at SS kept from slower twins"
}
set hold_swap_margin 2.0
set db [ord::get_db]
set hold_swaps 0
for {set round 1} {$round <= 10 && [sta::worst_slack -min] < $hold_swap_margin} {incr round} {
  # Every path's pins are read before any slack, since a query of setup slack frees the paths found for hold.
  set path_pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_swap_margin -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set launched 0
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {!$launched} {
        set launched [expr {[get_full_name $pin] eq $start}]
      } elseif {[get_property $pin direction] eq "output"} {
        lappend pins [get_full_name $pin]
      }
    }
    lappend path_pins $pins
  }
  set chosen {}
  foreach pins $path_pins {
    set best ""
    set best_slack 50.0
    foreach name $pins {
      set pin [get_pins $name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] ||
          [dict exists $slew_near_drivers [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set master [[$inst getMaster] getName]
      set twin ""
      foreach {from to} $slower_twin {
        if {[string match *$from $master]} {
          set twin [string range $master 0 end-[string length $from]]$to
          break
        }
      }
      set setup [setup_slack $pin]
      if {$twin ne "" && [$db findMaster $twin] ne "NULL" && $setup ne "INF" && $setup > $best_slack} {
        set best [list $inst $twin]
        set best_slack $setup
      }
    }
    if {$best ne ""} {
      dict set chosen [[lindex $best 0] getName] $best
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {name entry} $chosen {
    lassign $entry inst twin
    $inst swapMaster [$db findMaster $twin]
    incr hold_swaps
  }
  puts [format "eco_repair: round %d took %d cells to a slower twin, worst hold %.1f ps" $round [dict size $chosen] \
    [sta::worst_slack -min]]
}

# SLEW AT SS
# The swap stage before this one (eco.tcl) judges slew and capacitance at SS on the extracted wires, and can only take
# a driver to a faster twin; its report (FLOW_ELECTRICAL) lists the pins that it left over a limit, the slew limit
# taken 20 ps low. There the wire is
# too long for its driver: in the third whole 1.1 run an SLVT BUFx6f drove eight AO221 inputs 131 um away over 40.7 fF
# of wire, and read 25.9 ps at its output but 380 ps at the far pins against 320. Each such net gets a repeater of its
# driver's threshold halfway between its driver and the centre of its loads, and the repeater drives every load, so
# that each half has about a quarter of the wire's delay. This session is at FF and cannot judge SS: the next stage
# that reads SS (setup_slacks.tcl) reports the pins over a limit again, and sign-off judges them.
proc slew_nets_at_ss {} {
  if {![info exists ::env(FLOW_ELECTRICAL)]} {
    return {}
  }
  set nets {}
  set file [open $::env(FLOW_ELECTRICAL)]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    # The report gives the timer's names, in which the database's escaped brackets are plain, so the pin is found by
    # the timer.
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      if {[llength [get_ports -quiet $name]] == 1} {
        puts "eco_repair: port $name, over the swap stage's limit at SS, takes no repeater; sign-off judges it"
        continue
      }
      error "eco_repair: $::env(FLOW_ELECTRICAL) names $name, which is not a cell pin of the database"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
  close $file
  return $nets
}

# CLOCK SLEW AT TT
# The clock drivers that clock_slew.tcl sized up for their registers' slew at TT on the routed wires
# (FLOW_CLOCK_SIZES), as {instance master} pairs. They take their new masters with the repeaters below, so that the
# hold repair after them sees their clock arrivals, and are legalized and routed with the other changed cells.
proc clock_driver_sizes {} {
  if {![info exists ::env(FLOW_CLOCK_SIZES)]} {
    return {}
  }
  set block [ord::get_db_block]
  set sizes {}
  set file [open $::env(FLOW_CLOCK_SIZES)]
  foreach line [split [read -nonewline $file] \n] {
    if {[string match #* $line]} {
      continue
    }
    if {![regexp {^(\S+)\t(\S+)$} $line -> name master] || [$block findInst $name] eq "NULL" ||
        [[ord::get_db] findMaster $master] eq "NULL"} {
      error "eco_repair: unread line in $::env(FLOW_CLOCK_SIZES): '$line'"
    }
    lappend sizes $name $master
  }
  close $file
  return $sizes
}

# NOTHING MORE TO REPAIR
# With no hold miss left at FF on the extracted wires, the routed database goes on with its wires as they are.
set worst_hold [sta::worst_slack -min]
set slew_nets [slew_nets_at_ss]
set clock_sizes [clock_driver_sizes]
if {$worst_hold >= 0.0 && [llength $slew_nets] == 0 && [llength $clock_sizes] == 0} {
  puts [format "eco_repair: no hold miss at FF (worst %.1f ps) after %d threshold swaps, the wires are kept" \
    $worst_hold $hold_swaps]
  report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/${stage}_hold.txt
  report_worst_slack -max -digits 1
  write_db $::env(FLOW_OUTPUT)
  exit
}

# STATE BEFORE THE REPAIR
# What each net connects and where, so that the nets that change can be found afterwards. A net's signature names each pin with its cell, place and the cell's abstract: size, pin shapes and obstructions on
# routing and cut layers (the Vt implants differ between twins and do not touch the wires).
# A resized cell whose new master has the same abstract (the Vt twins, and the kit's ICGx5p33DC, ICGx6p67DC and ICGx8DC,
# whose abstracts are one) leaves its nets' wires valid, so they are kept. In run record 21 the footprint name stood
# here, and the GCLK net of a storage gate sized from ICGx5p33DC to ICGx8DC lost its wires; routed again, it read
# 63.5 ps at TT where its old wires gave 57.2.
set abstracts [dict create]
set abstract_keys [dict create]
proc box_shape {box} {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
    return {}
  }
  return [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc master_abstract {master} {
  global abstracts abstract_keys
  set name [$master getName]
  if {![dict exists $abstracts $name]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      lappend shapes [$mterm getName]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [box_shape $box]
        }
      }
    }
    foreach box [$master getObstructions] {
      lappend shapes [box_shape $box]
    }
    # Masters of one abstract share a short key, so that the signatures of 80,000 nets stay small.
    set shapes [join $shapes]
    if {![dict exists $abstract_keys $shapes]} {
      dict set abstract_keys $shapes [dict size $abstract_keys]
    }
    dict set abstracts $name [dict get $abstract_keys $shapes]
  }
  return [dict get $abstracts $name]
}
proc net_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]:[master_abstract [$inst getMaster]]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms "port:[$bterm getName]"
  }
  return [join [lsort $terms] " "]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Clock drivers sized up for their registers' slew at TT (CLOCK SLEW AT TT, above)
foreach {name master} $clock_sizes {
  set inst [$block findInst $name]
  puts "eco_repair: clock driver $name from [[$inst getMaster] getName] to $master, for its registers' slew at TT"
  $inst swapMaster [$db findMaster $master]
}

# Repeaters for the nets over a slew or capacitance limit at SS (SLEW AT SS, above)
set dbu [$block getDbUnitsPerMicron]
foreach name $slew_nets {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  # The swap stage lists pins 20 ps under the limit, so a net that cannot take a repeater here may still be within
  # it: such a net is named and left, and sign-off judges it.
  if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    puts "eco_repair: net $name, over the swap stage's limit at SS, has a port, no cell driver or no cell loads, and\
      takes no repeater; sign-off judges it"
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [[[$driver getInst] getMaster] getName] -> vt]} {
    puts "eco_repair: net $name, over the swap stage's limit at SS, is driven by\
      [[[$driver getInst] getMaster] getName] and takes no repeater; sign-off judges it"
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + $load_x / double([llength $loads])}]
    set y [expr {$y + $load_y / double([llength $loads])}]
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set x [expr {($x + $driver_x) / 2.0 / $dbu}]
  set y [expr {($y + $driver_y) / 2.0 / $dbu}]
  # Without -buffer_name the command crashes in this OpenROAD (signal 11 in makeNewInstName).
  insert_buffer -net [get_nets [$net getConstName]] -buffer_cell BUFx6f_ASAP7_75t_$vt -location [list $x $y] \
    -buffer_name eco_slew_buf -net_name eco_slew_net
  puts [format "eco_repair: net %s, over a limit at SS, gets a BUFx6f_ASAP7_75t_%s repeater at (%.1f, %.1f) for its %d\
    loads" $name $vt $x $y [llength $loads]]
}

# HOLD
# The last misses are repaired to 5 ps, for what the new buffers' own wires add once routed: their nets have no
# extracted wires in this session and count as short. More than 1% of the cells in hold buffers would mean that the
# tree or the placement's hold repair is off, so the resizer's cap (RSZ-0060) stops the stage there.
#
# In shift mode the resizer judges setup at the scan clock's period, so a new buffer is refused where the pins that it
# drives, itself or through other new buffers, include one with under 50 ps of functional setup slack at SS. The
# refused buffers are removed, the net that they were put on is marked not to be touched, and the repair runs again,
# at most five times. The resizer honours the mark on a net's driver but may still buffer its other loads, and after
# many removals the incremental global route has stopped on GRT-0703, so a refused buffer that remains, or a hold
# miss left behind by the refusals, stops the stage.
set refusal_margin 50.0

# New buffers from the first one on an existing net down to the existing pins that they drive, as
# {driver buffers low_pins}, for each such group that drives a pin under the refusal margin
proc refused_buffers {} {
  global cells_before pin_setup_slacks refusal_margin
  set block [ord::get_db_block]
  set refused {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
      continue
    }
    set input_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    set driver ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [list inst [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$input_net getBTerms] {
      set driver [list port [$bterm getName]]
    }
    if {$driver eq "" || ([lindex $driver 0] eq "inst" && ![dict exists $cells_before [lindex $driver 1]])} {
      continue
    }
    set buffers {}
    set low {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
      set queue [lassign $queue buffer]
      lappend buffers [$buffer getName]
      foreach output [$buffer getITerms] {
        if {![$output isOutputSignal]} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          set load [$iterm getInst]
          if {![$iterm isInputSignal]} {
            continue
          }
          if {![dict exists $cells_before [$load getName]]} {
            lappend queue $load
            continue
          }
          set pin [get_full_name [get_pins [$load getName]/[[$iterm getMTerm] getName]]]
          if {[dict exists $pin_setup_slacks $pin] && [dict get $pin_setup_slacks $pin] < $refusal_margin} {
            lappend low "$pin ([dict get $pin_setup_slacks $pin] ps)"
          }
        }
      }
    }
    if {[llength $low] > 0} {
      lappend refused [list $driver $buffers $low]
    }
  }
  return $refused
}

set kept_nets {}
for {set round 1} {1} {incr round} {
  if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1} message]} {
    if {$message eq "RSZ-0060"} {
      set message "hold repair needs more than [expr {[dict size $cells_before] / 100}] buffers, 1% of the cells"
    }
    if {$round > 1} {
      set message "the repair after refused buffers stopped ($message)"
    }
    error "eco_repair: $message"
  }
  if {$mode ne "shift"} {
    break
  }
  set refused [refused_buffers]
  if {[llength $refused] == 0} {
    break
  }
  if {$round > 5} {
    error "eco_repair: hold buffers still feed pins under $refusal_margin ps of functional setup after five\
      repairs: [join [lmap group $refused {lindex $group 2}] {, }]"
  }
  set names {}
  foreach group $refused {
    lassign $group driver buffers low
    puts "eco_repair: refused [llength $buffers] new buffers after [join [lrange $driver 1 end] /], which feed\
      [join $low {, }]"
    set names [concat $names $buffers]
  }
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    error "eco_repair: [llength $names] refused buffers, of which timing finds [llength $cells]"
  }
  remove_buffers {*}$cells
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      error "eco_repair: refused buffer $name was not removed"
    }
  }
  foreach group $refused {
    lassign [lindex $group 0] kind name pin
    if {$kind eq "port"} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set net [[[$block findInst $name] findITerm $pin] getNet]
    }
    lappend kept_nets [$net getName]
    set_dont_touch [get_nets [$net getName]]
  }
}
if {[llength $kept_nets] > 0} {
  unset_dont_touch [get_nets $kept_nets]
  if {[sta::worst_slack -min] < 0.0} {
    error [format "eco_repair: a hold miss of %.1f ps remains in shift mode, which only buffers before pins under\
      %.0f ps of functional setup would mend (nets %s)" [sta::worst_slack -min] $refusal_margin [join $kept_nets {, }]]
  }
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "eco_repair: [llength $new_cells] new cells, [expr {[dict size $cells_before] + [llength $new_cells] - [llength [$block getInsts]]}] removed"

# LEGALIZATION
# In the first pass only new and moved cells move. Every other cell is locked for the detailed placer and given back its
# status after; a resized cell that is no wider than before stays where it stands, which is legal. A resized cell that
# grew stands in its old master for this pass and is placed in the second.
set db [ord::get_db]
set grown [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  lassign [dict get $cells_before $name] master_before location_before
  if {$location_before ne [$inst getLocation]} {
    continue
  }
  set master_before [$db findMaster $master_before]
  if {[[$inst getMaster] getWidth] > [$master_before getWidth]} {
    dict set grown $name [$inst getMaster]
    $inst swapMaster $master_before
  }
  dict set statuses $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# New cells keep a site free on each side. Placement blockages, removed after the first pass, keep them two sites clear
# of the lowest straps, which run upright and whose via stacks down to the M2 rails fill the M2 to M4 tracks that pin
# access needs. They also keep new cells 5 um from every macro edge, a little beyond where the rows are cut, since the
# macros' pins bring their wires down to the rows there.
foreach inst $new_cells {
  dpl::set_padding_inst $inst 1 1
}
set stripes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && [[$box getTechLayer] getRoutingLevel] > 2} {
        dict lappend stripes [[$box getTechLayer] getRoutingLevel] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set strap_level [tcl::mathfunc::min {*}[dict keys $stripes]]
set strap_clearance [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set keepouts {}
foreach box [dict get $stripes $strap_level] {
  lassign $box x0 y0 x1 y1
  lappend keepouts [odb::dbBlockage_create $block [expr {$x0 - $strap_clearance}] $y0 [expr {$x1 + $strap_clearance}] $y1]
}
set macro_clearance [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [odb::dbBlockage_create $block [expr {[$box xMin] - $macro_clearance}] \
                        [expr {[$box yMin] - $macro_clearance}] [expr {[$box xMax] + $macro_clearance}] \
                        [expr {[$box yMax] + $macro_clearance}]]
  }
}
set strap_layer [[$db getTech] findRoutingLayer $strap_level]
puts "eco_repair: [llength $keepouts] keep-outs for new cells, straps on [$strap_layer getName]"
detailed_placement
foreach blockage $keepouts {
  odb::dbBlockage_destroy $blockage
}

# The second pass places the cells that grew, among the placed cells within 5 um of them, in their row and the rows
# beside it, which may move too; their nets are routed again, as a moved cell's are. Resized cells and cells with a pin
# on a clock net stay where they are, so that no other clock net is routed again. The strap keep-outs stay away
# here: they leave 2.17 um between straps 2.7 um apart, and a DC clock gate is 2.59 um wide, so a freed DC gate had no
# legal site anywhere (run record 21, DPL-0036), although it had stood across a strap since the tree stage.
if {[dict size $grown] > 0} {
  set grown_boxes {}
  dict for {name master} $grown {
    set inst [$block findInst $name]
    $inst swapMaster $master
    $inst setPlacementStatus [dict get $statuses $name]
    lappend grown_boxes [$inst getBBox]
  }
  set reach_x [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
  set reach_y [[[lindex [$block getRows] 0] getSite] getHeight]
  set freed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $grown $name] || [$inst getPlacementStatus] ni {PLACED LOCKED} || [[$inst getMaster] isBlock]} {
      continue
    }
    if {![dict exists $statuses $name]} {
      dict set statuses $name [$inst getPlacementStatus]
    }
    set box [$inst getBBox]
    set beside 0
    foreach other $grown_boxes {
      if {[$box xMax] >= [$other xMin] - $reach_x && [$box xMin] <= [$other xMax] + $reach_x &&
          [$box yMax] >= [$other yMin] - $reach_y && [$box yMin] <= [$other yMax] + $reach_y} {
        set beside 1
        break
      }
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
        break
      }
    }
    if {$beside && !$clocked && [dict exists $cells_before $name] && [dict get $statuses $name] eq "PLACED" &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      incr freed
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco_repair: [dict size $grown] cells grew; they and $freed placed cells beside them are placed again"
  detailed_placement
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose
global_connect

# PIN ACCESS
# The router's own pin access runs before any wire is taken out. A new cell with a pin that it cannot reach stops the
# stage. An unchanged cell's pin without an access point gets its net routed again, since the router otherwise stops
# on it (DRT-1231) well into detailed routing. Macros are left out: the database keeps no preferred access point for
# their pins, and the router reaches them without one, so at the top every net to an SRAM or a channel had been
# routed again (5,136 of 5,401 in the first 1.1 sign-off run).
pin_access
set new_names [lmap inst $new_cells {$inst getName}]
set blocked_new {}
set blocked_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" || [llength [$iterm getPrefAccessPoints]] > 0} {
      continue
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[$inst getName] in $new_names} {
      lappend blocked_new $pin
    } else {
      puts "eco_repair: $pin has no access point, its net [[$iterm getNet] getName] is routed again"
      lappend blocked_nets [[$iterm getNet] getName]
    }
  }
}
if {[llength $blocked_new] > 0} {
  error "eco_repair: [llength $blocked_new] pins of new cells have no access point: [join $blocked_new {, }]"
}

# ROUTING
# Each net whose pins, cells or places changed loses its wires and is routed again. The nets that the resizer
# reconnected have lost theirs already.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $signatures $name]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr rerouted
  } elseif {$name in $blocked_nets || [net_signature $net] ne [dict get $signatures $name]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_repair: $rerouted nets that were routed are routed again"

# The incremental global route destroys the wires of every net when it ends, and the router then routes the whole
# block again. The wires that stay are detached from their nets across it and attached again after.
set kept_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    $wire detach
    lappend kept_wires $net $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
foreach {net wire} $kept_wires {
  if {[$net getWire] ne "NULL"} {
    error "eco_repair: the incremental global route gave [$net getName] new wires"
  }
  $wire attach $net
}
puts "eco_repair: [expr {[llength $kept_wires] / 2}] nets keep their wires"

# The router runs in a session of its own (eco_route.tcl), which reads the state written here, routes, checks the
# result and writes the stage's database. A pin of a net that this stage did not touch can still lack an access point
# (DRT-1231). That net then loses its wires too and a new session routes again, at most six times and never twice for
# one pin. The retry had run in the same session before, and there the router kept something of the failed attempt:
# in the third whole 1.1 run the top's functional hold ECO, retried once so, stalled at 59 violations through 38 repair
# steps of no time, at a peak of 32 GB, where the same state routed in a fresh session went to 73, 6 and 0 violations
# in three steps at a peak of 18 GB (run record 20).
set route_input $::env(FLOW_OUTPUT).route.odb
set retried_pins {}
set stuck_retries 0
set route_obstructions {}
set route_output $::env(FLOW_OUTPUT)
set input $::env(FLOW_INPUT)
for {set attempt 1} {1} {incr attempt} {
  file delete $route_output
  write_db $route_input
  set route_log $reports/${stage}_route_$attempt.log
  set ::env(FLOW_INPUT) $route_input
  set ::env(FLOW_ROUTE_OBSTRUCTIONS) $route_obstructions
  set failed [catch {exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit \
    $::env(FLOW_DIR)/eco_route.tcl >& $route_log} message]
  set ::env(FLOW_INPUT) $input
  set file [open $route_log]
  set log [read $file]
  close $file
  puts -nonewline $log
  if {!$failed && [file exists $route_output]} {
    break
  }
  if {[regexp -line {^Error: .*(eco_route: .*)$} $log -> fault]} {
    set message $fault
  }
  # A few violations that the router's repair steps leave where they stand send every signal net named at them back
  # to the router with the changed nets, up to three times. In run record 23 the functional hold ECO left 10 in one
  # spot beside a ground via stack, among a new hold buffer's net and routed nets of the response crossbar, and 1
  # after their first return.
  # The signal nets of the cells within 2 um of each violation, clock nets aside, lose their wires too, since the
  # router, given the same nets, lays the same wires again: the top's functional hold ECO left one cut-spacing
  # violation on V3 of a repeater's net, two cuts of one M3 track 24 nm apart (the layer's spacing is 34), through two
  # returns of its net alone. Each violation on a cut layer also gets an obstruction of its marker's size on that
  # layer, the gap between the two cuts, so that the router cannot lay the same pair of cuts again. eco_route.tcl
  # removes these obstructions (FLOW_ROUTE_OBSTRUCTIONS) once the router is done, before it checks and writes the
  # database; a violation against one of them is a violation like any other.
  set stuck_nets {}
  set boxes {}
  if {[regexp {eco_route: ([0-9]+) routing violations \(} $log -> count] && $count <= 50 && $stuck_retries < 3 &&
      [file exists $reports/${stage}_drc.rpt]} {
    set file [open $reports/${stage}_drc.rpt]
    foreach line [split [read $file] \n] {
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)(?: on Layer (\S+))?} $line -> \
          x1 y1 x2 y2 layer]} {
        lappend boxes [list $x1 $y1 $x2 $y2 $layer]
      }
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        # The names keep the router's escaped brackets, so they are split by pattern rather than read as a list.
        foreach source [regexp -all -inline {\S+} $sources] {
          if {[regexp {^net:(.+)$} $source -> name]} {
            set net [$block findNet [string map {\\ {}} $name]]
            if {$net eq "NULL"} {
              set net [$block findNet $name]
            }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $stuck_nets} {
              lappend stuck_nets $net
            }
          }
        }
      }
    }
    close $file
    set dbu [$block getDbUnitsPerMicron]
    set near 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set inside 0
      foreach marker $boxes {
        lassign $marker x1 y1 x2 y2 layer
        if {[$box xMax] >= ($x1 - 2.0) * $dbu && [$box xMin] <= ($x2 + 2.0) * $dbu &&
            [$box yMax] >= ($y1 - 2.0) * $dbu && [$box yMin] <= ($y2 + 2.0) * $dbu} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && $net ni $stuck_nets} {
          lappend stuck_nets $net
          incr near
        }
      }
    }
    puts "eco_repair: $near nets of the cells within 2 um of the violations return with them"
    set tech [[ord::get_db] getTech]
    foreach marker $boxes {
      lassign $marker x1 y1 x2 y2 name
      set layer [expr {$name eq "" ? "NULL" : [$tech findLayer $name]}]
      if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
        continue
      }
      set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] \
        [expr {round($y2 * $dbu)}]]
      # A marker of no width or height (two corners that meet) grows by one database unit each way.
      lassign $box bx1 by1 bx2 by2
      if {$bx2 <= $bx1} {
        set box [list [expr {$bx1 - 1}] $by1 [expr {$bx2 + 1}] $by2]
      }
      lassign $box bx1 by1 bx2 by2
      if {$by2 <= $by1} {
        set box [list $bx1 [expr {$by1 - 1}] $bx2 [expr {$by2 + 1}]]
      }
      if {[list $name {*}$box] in $route_obstructions} {
        continue
      }
      odb::dbObstruction_create $block $layer {*}$box
      lappend route_obstructions [list $name {*}$box]
      puts "eco_repair: obstruction on $name at ($x1, $y1) - ($x2, $y2), where a violation stood"
    }
  }
  if {[llength $stuck_nets] > 0} {
    incr stuck_retries
    foreach net $stuck_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco_repair: $count violations left on attempt $attempt; [llength $stuck_nets] nets named at them lose their\
      wires and the router runs again ([join [lmap net $stuck_nets {$net getName}] {, }])"
    continue
  }
  if {$attempt >= 6 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin] || $pin in $retried_pins} {
    file delete $route_input
    error "eco_repair: detailed routing failed on attempt $attempt: $message"
  }
  lappend retried_pins $pin
  # The router prints the name with its brackets escaped.
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
  }
  if {$inst eq "NULL"} {
    file delete $route_input
    error "eco_repair: the router names $pin, which is not in the database"
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco_repair: $pin has no access point, [$net getName] loses its wires and the router runs again"
}
file delete $route_input
