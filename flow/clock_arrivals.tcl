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

# Count, earliest, latest, mean and spread of each clock's arrivals.
proc report_clock_arrivals {file} {
  set arrivals [clock_arrivals]
  set out [open $file w]
  puts $out [format "%-14s %8s %10s %10s %10s %10s" clock sinks min_ps max_ps mean_ps spread_ps]
  foreach clock [lsort [dict keys $arrivals]] {
    set values {}
    foreach {pin arrival} [dict get $arrivals $clock] {
      lappend values $arrival
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $out [format "%-14s %8d %10.1f %10.1f %10.1f %10.1f" $clock [llength $values] $low $high \
      [mean_arrival $arrivals $clock] [expr {$high - $low}]]
  }
  close $out
}
