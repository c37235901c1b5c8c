source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set ::clock_tree_built 1
set stage [file rootname [file tail [file rootname $::env(FLOW_OUTPUT)]]]

# MODE
# Shift mode times scan_en and the scan ports against clk_scan, and phy_clk as data, which the functional
# constraints leave out, so its hold is repaired in a session of its own after the functional one.
if {$::env(FLOW_MODE) eq "shift"} {
  read_sdc $::env(FLOW_SHIFT_SDC)
} else {
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# HOLD AT FF
# This session loads FF alone, because with two corners loaded the divided clocks take the slow corner's latency up
# to their gates at the fast corner too, and hold would be repaired against arrivals that never occur. The margin
# covers flat timing of the top, which reads hold inside the channel 4 to 6 ps worse than the channel alone.
set reports $::env(FLOW_REPORTS)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 > $reports/${stage}_hold_before.txt

# MACRO INPUTS
# A level's hold_margin is spent at the inputs of its SRAMs and channels, where the first routed top's extracted wires
# read hold up to 9.2 ps worse than these estimates. It becomes the hold uncertainty on their clock pins, found
# through their nets because the macros' own names are escaped. The same margin on every endpoint took 10,746 hold
# buffers in the top, where 8 ps took 976.
if {[info exists hold_margin]} {
  set macro_clock_pins [dict create fakeram_256x64 clk vmb_channel clk_core]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_clock_pins $master]} {
      continue
    }
    set iterm [$inst findITerm [dict get $macro_clock_pins $master]]
    foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
      if {[sta::sta_to_db_pin $pin] eq $iterm} {
        lappend macro_pins $pin
      }
    }
  }
  puts "hold: [llength $macro_pins] macro clock pins at $hold_margin ps of hold uncertainty"
  set_clock_uncertainty -hold $hold_margin $macro_pins
}

# FORWARDED CLOCK REGISTER
# The tree clocks the register behind phy_clk about 49 ps ahead of its neighbours, and the flop after it in a scan
# chain read hold at FF 11 ps worse on the routed wires than on placement's estimate (run record 16). A level may set
# forward_hold_margin, the hold uncertainty of that flop's clock pin in place of the constraints' 8 ps.
set phy_clk_port [[ord::get_db_block] findBTerm phy_clk]
if {[info exists forward_hold_margin] && $phy_clk_port ne "NULL"} {
  set net [$phy_clk_port getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isSequential]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "NULL"} {
    error "hold: no register drives phy_clk"
  }
  set successor_pins {}
  foreach output [$driver getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend successor_pins [get_pins [[$iterm getInst] getName]/CLK]
      }
    }
  }
  puts "hold: [llength $successor_pins] scan successors of [$driver getName] at $forward_hold_margin ps of hold uncertainty"
  if {[llength $successor_pins] > 0} {
    set_clock_uncertainty -hold $forward_hold_margin $successor_pins
  }
}

# PHY TRANSMIT OUTPUTS
# A level may set phy_output_hold_margin, the hold uncertainty of the forwarded clocks, whose only hold checks are the
# PHY transmit outputs. The channel alone read them at +2.6 ps at SS in run 11, and flat timing at -18.4 ps, because
# the top's port buffer on phy_clk drives the PHY's 10 fF where the data buffers drive 4 fF, and the top's wide edge
# at the clock pin slowed the forwarded clock's path more than the data's.
if {[info exists phy_output_hold_margin] && [llength [get_clocks -quiet clk_quarter_fwd*]] > 0} {
  puts "hold: PHY transmit outputs at $phy_output_hold_margin ps of hold uncertainty"
  set_clock_uncertainty -hold $phy_output_hold_margin [get_clocks clk_quarter_fwd*]
}

# The resizer gives up the whole repair (RSZ-3009) on a net whose only load is a cell not to be touched, such as a PHY
# port buffer at the top, so those cells are freed for the repair alone and must come out of it unchanged. Being
# FIRM, they stay where they are in the legalization.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held [list $inst [[$inst getMaster] getName]]
  }
}
repair_timing -hold -hold_margin 8
foreach entry $held {
  lassign $entry inst master
  if {[[$inst getMaster] getName] ne $master} {
    error "hold: [$inst getName] was resized from $master to [[$inst getMaster] getName]"
  }
  $inst setDoNotTouch 1
}
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_arrivals $reports/${stage}_clocks.txt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/${stage}_hold.txt
report_design_area
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach file [list ${stage}_clocks.txt] {
  puts [string trim [read [open $reports/$file]]]
}

write_db $::env(FLOW_OUTPUT)
