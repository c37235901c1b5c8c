# CLOCK SLEW AT TT ON THE ROUTED WIRES
# Sign-off allows 60 ps of slew at every register clock pin at TT. The tree stage sizes the leaf drivers at SS on the
# placement's estimate (cts_top.tcl), before hold repair and routing, and in the third whole 1.1 run one storage gate
# of the top, an ICGx4 on LVT driving 18 flops, then read 63.1 ps at TT on the routed wires, as sign-off did (run
# record 20). This stage reads the routed database with its wires extracted, at TT, finds each driver of a register
# clock pin over 57 ps, and tries the larger drives of its family in place, the wires kept, until its worst register
# pin is within 57 ps, 3 ps under sign-off's limit for what legalizing the larger cell and routing its nets again may
# add, or else to the size with the least slew where that is within 60 ps. It writes the master chosen for each driver
# (FLOW_OUTPUT), which the functional hold ECO (eco_repair.tcl) applies, legalizes and routes. A driver that no size
# brings within 60 ps stops the stage.
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set target 57.0
set limit 60.0
set families [list \
  ICG {ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} \
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}]
set db [ord::get_db]
set block [ord::get_db_block]

# Register clock pins over the target, by driver
set drivers [dict create]
set register_pins [all_registers -edge_triggered -clock_pins]
if {[llength $register_pins] == 0} {
  error "clock_slew: no register clock pin"
}
set worst 0.0
foreach pin $register_pins {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $target} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "clock_slew: [get_full_name $pin] reads $slew ps and has no single cell driver"
    }
    dict lappend drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
  }
}
puts [format "clock_slew: %d register clock pins, worst %.1f ps at TT; %d drivers with a pin over %.0f ps" \
  [llength $register_pins] $worst [dict size $drivers] $target]

proc worst_slew_as {inst master original pins} {
  set db [ord::get_db]
  $inst swapMaster [$db findMaster $master]
  set slew [worst_slew $pins]
  $inst swapMaster [$db findMaster $original]
  return $slew
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
  }
  return $worst
}

set file [open $::env(FLOW_OUTPUT) w]
puts $file "# instance\tmaster: clock drivers sized up for their registers' slew at TT (written by flow/clock_slew.tcl)"
dict for {name pins} $drivers {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set original [[$inst getMaster] getName]
  set before [worst_slew $pins]
  if {![regexp {^(ICG|BUF)(x[0-9a-zA-Z]+)_ASAP7_75t_(R|L|SL)$} $original -> kind size vt]} {
    error "clock_slew: driver $name of [llength $pins] register clock pins over $target ps is a $original"
  }
  set ladder [dict get $families $kind]
  # The first size within the target, or else the size with the least slew if that is within sign-off's limit
  set chosen ""
  set best ""
  set best_slew $before
  foreach candidate [lrange $ladder [expr {[lsearch $ladder $kind$size] + 1}] end] {
    $inst swapMaster [$db findMaster ${candidate}_ASAP7_75t_$vt]
    set slew [worst_slew $pins]
    if {$slew < $best_slew} {
      set best ${candidate}_ASAP7_75t_$vt
      set best_slew $slew
    }
    if {$slew <= $target} {
      set chosen ${candidate}_ASAP7_75t_$vt
      break
    }
  }
  $inst swapMaster [$db findMaster $original]
  if {$chosen eq "" && $best ne "" && $best_slew <= $limit} {
    set chosen $best
  }
  if {$chosen eq "" && $before > $limit} {
    error [format "clock_slew: driver %s (%s) reads %.1f ps at TT, over sign-off's %.0f ps, and no larger %s brings\
      it within %.0f ps" $name $original $before $limit $kind $limit]
  }
  if {$chosen eq ""} {
    puts [format "clock_slew: %s (%s) left as it is: %.1f ps over %d pins, within sign-off's %.0f ps, and no larger\
      %s brings it within %.0f ps" $name $original $before [llength $pins] $limit $kind $target]
    continue
  }
  set after [expr {$chosen eq $best ? $best_slew : [worst_slew_as $inst $chosen $original $pins]}]
  puts [format "clock_slew: %s from %s to %s: %.1f ps to %.1f ps over %d pins" $name $original $chosen $before $after \
    [llength $pins]]
  puts $file "[$inst getName]\t$chosen"
}
close $file
