source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the SDC is watched, and one that finds nothing without -quiet is a failure.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::ci_COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query $unmatched {
  lappend failures "sdc: $query matches nothing"
}

# The shift constraints hold the divider gates' test enables at 0, so that clk_scan passes the gates as the
# sign-off times it. Those pins, held constant, are left out of the endpoint check. A storage gate's test enable is
# scan_en, which the shift constraints time, so its pin stays in.
# The timer warns that each of those case values differs from the scan_mode value propagated to the pin, as expected.
set held_endpoints {}
if {$::env(FLOW_MODE) eq "shift"} {
  suppress_msg 1521
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [is_divider_gate [$inst getName]]} {
      lappend held_endpoints [$inst getName]/SE
    }
  }
}

# CLOCKING AND LOOPS
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  foreach line [split $report "\n"] {
    lappend failures "check_setup: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# check_setup also lists endpoints that only a set_max_delay times and the ports that carry a forwarded clock.
# Both are constrained as the sign-off reads them, so only an endpoint without a timed path or a clock fails.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [string trim [sta::redirect_string_end]]
foreach line [split $report "\n"] {
  if {$line eq "" || [string match "Warning: There are *unconstrained endpoints." $line]
      || [string match "Warning: There is 1 unconstrained endpoint." $line]} {
    continue
  }
  set name [string trim $line]
  if {$name in $clock_sources || $name in $held_endpoints} {
    continue
  }
  set endpoint [get_ports -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_pins -quiet $name]
  }
  if {$endpoint eq ""} {
    lappend failures "check_setup: unparsed line: $line"
  } elseif {[llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    lappend failures "unconstrained endpoint: $name"
  }
}

# MACROS
# Each macro is fixed inside the core, on the manufacturing grid, and overlaps no other macro.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# CELL PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# SUPPLY PINS
# Every supply pin of every instance is on a supply net, and each supply net forms one connected grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower [$iterm getSigType]] net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "ci: [llength $failures] failures with [file tail $::env(FLOW_SDC)]"
  exit 1
}
puts "ci: pass with [file tail $::env(FLOW_SDC)]"
