# Run as: sta -no_init -exit scripts/flat_timing.tcl
# Environment: FLOW_DIR, FLOW_BUILD, FLOW_CORNER (SS or FF), FLAT_MODE (func or shift), FLAT_OUT, and each level's
# netlist and parasitics: FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_CHANNEL_NETLIST, FLAT_CHANNEL_SPEF. FLAT_SDC
# replaces the top's constraints of the mode.

set channels {u_channel0 u_channel1 u_channel2 u_channel3}

proc flat_fail {message} {
  puts "flat_timing: $message: FAIL"
  exit 1
}

# A flat netlist names the gate in one escaped instance name, a hierarchical one in several levels.
proc gate_output {channel gate} {
  set pins [get_pins -quiet $channel/*${gate}*/GCLK]
  if {[llength $pins] == 0} {
    foreach pin [get_pins -quiet -hierarchical *${gate}*/GCLK] {
      if {[string match $channel/* [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc load_flat_design {sdc} {
  global channels liberty_files sram_liberty
  foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_CHANNEL_NETLIST FLAT_CHANNEL_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      flat_fail "$name is not set"
    }
    if {![file exists $::env($name)]} {
      flat_fail "missing file $::env($name)"
    }
  }
  source $::env(FLOW_DIR)/platform.tcl

  # LIBERTY AND NETLISTS
  # The kit's SIMPLE libraries put timing groups on output pins, which the timer ignores. The top's timing repair
  # also uses SLVT cells.
  suppress_msg 1212
  set slvt_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_SLVT_${corner}_nldm_*.lib]]
  foreach lib [concat $liberty_files $slvt_liberty [list $sram_liberty]] {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_CHANNEL_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design vmb_top
  foreach channel $channels {
    if {[llength [get_cells -quiet $channel]] != 1} {
      flat_fail "no channel instance $channel in the top's netlist"
    }
  }

  # PARASITICS
  read_spef $::env(FLAT_TOP_SPEF)
  foreach channel $channels {
    read_spef -path $channel $::env(FLAT_CHANNEL_SPEF)
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The top's constraints see each channel through its timing view. Flat, the channel's divided clocks must be
  # defined on its gates again, as the channel's own constraints define them.
  if {[llength [get_clocks -quiet clk_core]] == 1} {
    foreach channel $channels {
      set index [string range $channel end end]
      set half_gate [gate_output $channel u_half_gate]
      set quarter_gate [gate_output $channel u_quarter_gate]
      if {[llength $half_gate] != 1 || [llength $quarter_gate] != 1} {
        flat_fail "no single half and quarter gate output in $channel"
      }
      create_generated_clock -name clk_half$index -source [get_ports clk_core] -edges {1 2 5} $half_gate
      set_clock_uncertainty -setup 53 [get_clocks clk_half$index]
      set_clock_uncertainty -hold 8 [get_clocks clk_half$index]
      create_generated_clock -name clk_quarter$index -source [get_ports clk_core] -edges {1 2 9} $quarter_gate
      set_clock_uncertainty -setup 107 [get_clocks clk_quarter$index]
      set_clock_uncertainty -hold 8 [get_clocks clk_quarter$index]
      set_propagated_clock [get_clocks [list clk_half$index clk_quarter$index]]
    }

    # The top's port budgets count from the clock pin of the register nearest the mean clk_core arrival, chosen as
    # the constraints are read. Before the divided clocks exist that can be a register behind a channel's gate, which
    # clk_core then no longer reaches, and every budget against it goes untimed (the local port, cyc_advance and the
    # scan ports). The constraints are therefore read again, now that each register has its own clock.
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # The top's PHY multicycle paths count core cycles, because the channel's timing view relates its PHY pins to
    # clk_core. Flat, those pins meet clk_quarter registers, which take a word one forwarded period after it is
    # launched, as in the channel's own constraints, so single-cycle paths are restored here.
    foreach lane {0 1 2 3} {
      set_multicycle_path -setup 1 -end -from [get_ports ch${lane}_phy_rx_*]
      set_multicycle_path -hold 0 -end -from [get_ports ch${lane}_phy_rx_*]
      set_multicycle_path -setup 1 -start -to [get_ports ch${lane}_phy_tx_*]
      set_multicycle_path -hold 0 -start -to [get_ports ch${lane}_phy_tx_*]
    }
  } else {
    # In shift mode the top's constraints take each divider gate's SE as 0 where the channels are netlists, because
    # the timer passes no rising edge through an ICG whose SE is held at 1. A gate that they miss would leave its
    # registers untimed, so each one is checked here.
    foreach channel $channels {
      foreach gate {u_half_gate u_quarter_gate} {
        set output [gate_output $channel $gate]
        if {[llength $output] != 1} {
          flat_fail "no single $gate output in $channel"
        }
        set enable [get_pins -of_objects [get_cells -of_objects $output] -filter "lib_pin_name == SE"]
        if {[sta::pin_sim_logic_value $enable] ne "0"} {
          flat_fail "$gate SE in $channel is [sta::pin_sim_logic_value $enable], not 0, in shift mode"
        }
      }
    }
  }
}

if {[info exists ::flat_timing_load_only] && $::flat_timing_load_only} {
  return
}

set mode $::env(FLAT_MODE)
set corner $::env(FLOW_CORNER)
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
} else {
  set sdc [file join [file dirname [info script]] .. constraints vmb_top.$mode.sdc]
}
load_flat_design $sdc
set failures {}

# CONSTRAINT CHECKS
# Every item that check_setup lists fails the run, with two exceptions. Output ports that carry a forwarded clock are
# clock sources and no data endpoints. The reset synchronizers' first stages are listed because their only
# constraint is the set_max_delay from the reset ports, which have no input delay and so launch no clocked path; each
# of these is kept when a constrained path reaches it, and its slack is judged below.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_check [sta::redirect_string_end]
set out [open $::env(FLAT_OUT) w]
puts $out "# Flat timing of vmb_top with four channels, mode $mode, corner $corner (ps)"
puts $out ""
puts $out "# CONSTRAINT CHECKS"
array set clock_source {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set clock_source([get_full_name $source]) 1
  }
}
set heading ""
set listed 0
set delay_only {}
foreach line [split $setup_check "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  puts $out $line
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    continue
  }
  if {$heading eq "" || ![regexp {^\s+(\S+)$} $line -> item]} {
    lappend failures "check_setup line not understood: $line"
    continue
  }
  if {[string match "*unconstrained endpoint*" $heading]} {
    if {[info exists clock_source($item)]} {
      continue
    }
    set endpoint [get_pins -quiet $item]
    if {[llength $endpoint] == 1 && [llength [find_timing_paths -to $endpoint -path_delay max]] == 1} {
      lappend delay_only $endpoint
      continue
    }
  }
  incr listed
}
if {$listed > 0} {
  lappend failures "check_setup lists $listed unclocked, unconstrained or looped items"
}

# ENDPOINTS TIMED ONLY BY A PATH DELAY
puts $out ""
puts $out "# ENDPOINTS TIMED ONLY BY A PATH DELAY"
puts $out [format "%9s  %s -> %s" slack startpoint endpoint]
foreach endpoint $delay_only {
  set path [find_timing_paths -to $endpoint -path_delay max]
  set slack [get_property $path slack]
  puts $out [format "%9.1f  %s -> %s" $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name $endpoint]]
  if {$slack < 0} {
    lappend failures [format "max delay to %s missed by %.1f ps" [get_full_name $endpoint] [expr {-$slack}]]
  }
}

# SLACK BY CLOCK
proc clock_slack {side} {
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
  }
  set result {}
  foreach clock [lsort $names] {
    set paths [find_timing_paths -path_delay $side -path_group $clock -group_path_count 1000000 \
      -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    lappend result [list $clock [llength $paths] $worst $total $failing]
  }
  return $result
}

puts $out ""
puts $out "# SLACK BY CAPTURE CLOCK"
puts $out [format "%-6s %-18s %9s %10s %12s %8s" check clock endpoints wns tns failing]
set timed 0
foreach side {max min} check {setup hold} {
  foreach row [clock_slack $side] {
    lassign $row clock endpoints worst total failing
    if {$endpoints == 0} {
      puts $out [format "%-6s %-18s %9d %10s %12s %8s" $check $clock 0 - - -]
      continue
    }
    incr timed $endpoints
    puts $out [format "%-6s %-18s %9d %10.1f %12.1f %8d" $check $clock $endpoints $worst $total $failing]
    if {$worst < 0} {
      lappend failures [format "%s WNS %.1f ps, TNS %.1f ps over %d endpoints of %s" $check $worst $total \
        $failing $clock]
    }
  }
}
if {$timed == 0} {
  lappend failures "no timed endpoint"
}

# PATHS ACROSS THE CHANNEL BOUNDARY
proc clock_name {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
}

set boundary_pins {}
foreach channel $channels {
  set boundary_pins [concat $boundary_pins [get_pins $channel/*]]
}
puts $out ""
puts $out "# WORST PATHS ACROSS THE CHANNEL BOUNDARY"
foreach side {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $side -through $boundary_pins -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend failures "no $check path crosses a channel boundary"
  }
  puts $out ""
  puts $out "## $check"
  puts $out [format "%9s  %-18s %-18s %s -> %s" slack launch capture startpoint endpoint]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $out [format "%9.1f  %-18s %-18s %s -> %s" [get_property $path slack] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
      [get_full_name $start] [get_full_name $end]]
  }
  if {[llength $paths] > 0} {
    puts $out ""
    close $out
    report_checks -path_delay $side -through $boundary_pins -group_path_count 1 -format full_clock_expanded \
      >> $::env(FLAT_OUT)
    set out [open $::env(FLAT_OUT) a]
  }
}

# RESULT
puts $out ""
foreach message $failures {
  puts $out "FAIL: $message"
}
close $out
foreach message $failures {
  puts "flat_timing $mode $corner: $message: FAIL"
}
if {[llength $failures] > 0} {
  puts "flat_timing $mode $corner: [llength $failures] failures, report in $::env(FLAT_OUT): FAIL"
  exit 1
}
puts "flat_timing $mode $corner: every path met, report in $::env(FLAT_OUT): PASS"
