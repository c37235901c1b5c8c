# CLOCK GATES
# The channel's divider gates, which make clk_half and clk_quarter from the core tree, are known by instance name, as
# the constraints find them. Every other ICG gates held storage and is a leaf driver of its domain's tree.
proc is_divider_gate {name} {
  return [expr {[string match *u_half_gate* $name] || [string match *u_quarter_gate* $name]}]
}

# The storage gate that a register's clock pin hangs below, through buffers and inverters, or an empty string. Each
# net is traced once.
proc storage_gate_of {pin} {
  global storage_gate_of_net
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {![info exists storage_gate_of_net($name)]} {
    set storage_gate_of_net($name) ""
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && ![get_property $driver is_hierarchical]} {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master] && ![is_divider_gate [get_full_name $cell]]} {
        set storage_gate_of_net($name) [get_full_name $cell]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set storage_gate_of_net($name) [storage_gate_of [get_pins -of_objects $cell -filter "lib_pin_name == A"]]
      }
    }
  }
  return $storage_gate_of_net($name)
}

# Registers that drive a clock defined on an output port (phy_clk), through buffers and inverters.
proc clock_source_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL" || [$port getIoType] ne "OUTPUT"} {
        continue
      }
      set net [$port getNet]
      while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL"} {
          break
        }
        if {[[$driver getMaster] isSequential]} {
          lappend registers [$driver getName]
          break
        }
        set net NULL
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Arrival of each register's clock at its pin, midway between the early and the late arrival, as
# {clock {pin arrival ...} ...}. Clock gates and the registers that drive phy_clk are clock sources, not sinks of
# the tree, and are left out.
proc clock_arrivals {} {
  set arrivals [dict create]
  set sources [clock_source_registers]
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $inst] name]]
        || [get_full_name $inst] in $sources} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_name $clock] [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

# Mean arrival of a clock's registers.
proc mean_arrival {arrivals clock} {
  set total 0.0
  set count 0
  foreach {pin arrival} [dict get $arrivals $clock] {
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# Count, earliest, latest, mean and spread of each clock's arrivals, with the registers behind storage gates counted
# in their clock and also on a line of their own.
proc report_clock_arrivals {file} {
  set arrivals [clock_arrivals]
  set out [open $file w]
  puts $out [format "%-14s %-8s %8s %10s %10s %10s %10s" clock group sinks min_ps max_ps mean_ps spread_ps]
  foreach clock [lsort [dict keys $arrivals]] {
    set groups [dict create all {} gated {} ungated {}]
    foreach {pin arrival} [dict get $arrivals $clock] {
      dict lappend groups all $arrival
      dict lappend groups [expr {[storage_gate_of [get_pins $pin]] eq "" ? "ungated" : "gated"}] $arrival
    }
    dict for {group values} $groups {
      if {[llength $values] == 0} {
        puts $out [format "%-14s %-8s %8d %10s %10s %10s %10s" $clock $group 0 - - - -]
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%-14s %-8s %8d %10.1f %10.1f %10.1f %10.1f" $clock $group [llength $values] $low $high \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
    }
  }
  close $out
}

# BALANCE
# Buffers are put in front of a group of clock pins, one at a time, until the mean arrival of the registers behind
# them comes within half a buffer of the target registers' mean less a lead. The target is measured again after each
# buffer, because the first one takes load off the net that also feeds the gates. The last buffer then takes the size
# that comes nearest, since a whole buffer is 20 to 30 ps. Plain buffers scale with the corner as the trees do, so a
# balance made at SS holds at FF.
proc delay_clock_pins {load_pins registers target_registers lead cell location name} {
  set stage 0
  set step 0.0
  while {1} {
    set mean [mean_of_pins $registers]
    set target [expr {[mean_of_pins $target_registers] - $lead}]
    if {$mean + $step / 2.0 >= $target} {
      break
    }
    set last [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pins] \
      -location $location -buffer_name ${name}_delay$stage -net_name ${name}_delayed$stage]]
    estimate_parasitics -placement
    set step [expr {[mean_of_pins $registers] - $mean}]
    incr stage
  }
  if {$stage > 0} {
    regexp {_ASAP7_75t_\w+$} [[$last getMaster] getName] suffix
    set best ""
    foreach size {2 3 4 5 6f 8 12} {
      set master [[ord::get_db] findMaster BUFx$size$suffix]
      swap_master $last $master
      set error [expr {abs([mean_of_pins $registers] - [mean_of_pins $target_registers] + $lead)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $master $error]
      }
    }
    swap_master $last [lindex $best 0]
  }
  puts [format "cts: %d buffers put %s at %.1f ps against %.1f ps" $stage $name [mean_of_pins $registers] \
    [expr {[mean_of_pins $target_registers] - $lead}]]
}

# A master swapped on the database drops the estimated wires of the cell's nets, and arrivals read then leave them
# out (35 ps early behind a channel trunk's end buffer), so the wires are estimated again before timing is read. An
# estimate of single nets (est::estimate_parasitic_net) left the next whole one stopping on EST-0104.
proc swap_master {inst master} {
  $inst swapMaster $master
  estimate_parasitics -placement
}

proc mean_of_pins {pins} {
  set total 0.0
  foreach pin $pins {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

proc centre_of_pins {pins} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [[$block findInst [file dirname $pin]] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {$sum_x / [llength $pins] / double($dbu)}] [expr {$sum_y / [llength $pins] / double($dbu)}]]
}
