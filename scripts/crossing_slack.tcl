set ::flat_timing_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set corner $::env(FLOW_CORNER)
set sdc [file join [file dirname [info script]] .. constraints vmb_top.func.sdc]
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
load_flat_design $sdc
set many 100000000

proc slack_fail {message} {
  puts "crossing_slack $::corner: $message: FAIL"
  exit 1
}

# {endpoints worst_slack worst_endpoint} of the paths that a query selects at one side
proc worst {side query} {
  set paths [find_timing_paths -path_delay $side {*}$query -group_path_count $::many -endpoint_path_count 1]
  set worst ""
  set where -
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name [get_property $path endpoint]]
    }
  }
  return [list [llength $paths] $worst $where]
}

# PATHS BETWEEN RATIOS
# Each path of the specification by its clocks, and by the registers at its core end where the clocks alone do not
# tell it apart. Registers stand in for the channel pins, which -through matches only on the first copy of a module.
set top_core {}
array set channel_core {}
# all_registers -clock also returns the registers of the clocks generated from clk_core, so each register is taken
# by the clocks that reach its own clock pin.
foreach pin [all_registers -clock_pins -edge_triggered] {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  if {$names ne "clk_core"} {
    continue
  }
  set register [get_cells -of_objects $pin]
  set owner [lindex [split [get_full_name $register] /] 0]
  if {$owner in $channels} {
    lappend channel_core($owner) $register
  } else {
    lappend top_core $register
  }
}

set rows {}
foreach channel $channels {
  set index [string range $channel end end]
  set half [get_clocks clk_half$index]
  set quarter [get_clocks clk_quarter$index]
  if {[llength $top_core] == 0 || ![info exists channel_core($channel)]} {
    slack_fail "no core registers found in vmb_top or $channel"
  }

  set queries [list \
    port_to_half [list -from $top_core -to $half] \
    port_to_core [list -from $half -to $top_core] \
    gearbox_to_quarter [list -from $half -to $quarter] \
    gearbox_to_half [list -from $quarter -to $half] \
    squash [list -from $top_core -to $quarter] \
    retime [list -from $channel_core($channel) -to [list $half $quarter]]]
  foreach {path query} $queries {
    foreach side {max min} check {setup hold} {
      lappend rows [concat [list $path $check $channel] [worst $side $query]]
    }
  }
}

# REPORT
set out [open $::env(SLACK_OUT) w]
puts $out "# Slack of the paths between ratios, flat, mode func, corner $corner (ps)"
puts $out "# source: $::env(FLAT_TOP_NETLIST), $::env(FLAT_CHANNEL_NETLIST), $::env(FLAT_TOP_SPEF),\
  $::env(FLAT_CHANNEL_SPEF)"
puts $out "# checkout: [exec git describe --always --dirty --abbrev=7]"
puts $out [format "%-18s %-6s %-12s %9s %10s  %s" path check instance endpoints slack endpoint]
set missing 0
foreach row $rows {
  lassign $row path check channel endpoints slack where
  if {$endpoints == 0} {
    incr missing
    puts $out [format "%-18s %-6s %-12s %9d %10s  %s" $path $check $channel 0 - -]
    continue
  }
  puts $out [format "%-18s %-6s %-12s %9d %10.1f  %s" $path $check $channel $endpoints $slack $where]
}
close $out
if {$missing > 0} {
  slack_fail "$missing path and check pairs matched no endpoint, report in $::env(SLACK_OUT)"
}
puts "crossing_slack $corner: [llength $rows] rows, report in $::env(SLACK_OUT)"
