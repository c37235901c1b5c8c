source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(FLOW_REPORTS)
set stage [file rootname [file tail [file rootname $::env(FLOW_OUTPUT)]]]

# CONSTRAINTS AND PARASITICS
# The routed wires come extracted with the platform's rules, and the derates are sign-off's.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
read_spef [file rootname $::env(FLOW_INPUT)].spef

# SETUP BY THRESHOLD SWAP
# The last setup misses are closed by swapping cells to their SLVT twins, which have the same footprint and pins, so
# the routed wires stay as they are. Every cell on a path that misses setup by less than the margin is swapped, a round at a time, until
# no such path is left. The swaps are made here rather than by the resizer, which crashes on a routed database
# whose global routes are not loaded.
report_clock_slack $reports/${stage}_before.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 > $reports/${stage}_setup_before.txt
#
# Paths into a channel are swapped up to a larger margin. The channel's timing view gives each input a fixed setup
# time, taken from a sharp edge at the pin and against clk_core's uncertainty, whereas flat timing sees the top's own
# slew at the pin (up to 0.17 ns) through the channel's input buffers and the divided clock's larger uncertainty.
# Flat timing of run 09 read -6.2 ps at a channel register where the top's own timing read +66.1 ps on the same path.
set eco_setup_margin 10
set eco_channel_setup_margin 80
set channel_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "vmb_channel"} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      lappend channel_inputs $pin
    }
  }
}
puts "eco: [llength $channel_inputs] channel inputs at $eco_channel_setup_margin ps of setup margin"
set db [ord::get_db]
for {set round 1} {$round <= 10} {incr round} {
  set swaps 0
  # Each search frees the paths of the one before, so the cells of a search are read before the next begins, and
  # swapped only once both are read.
  set insts {}
  foreach search [list [list -slack_max $eco_setup_margin] \
                    [list -to $channel_inputs -slack_max $eco_channel_setup_margin]] {
    foreach path [find_timing_paths -path_delay max {*}$search -group_path_count 5000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        lappend insts [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      }
    }
  }
  foreach inst [lsort -unique $insts] {
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin] && [$db findMaster $twin] ne "NULL"} {
      $inst swapMaster [$db findMaster $twin]
      incr swaps
    }
  }
  puts "eco: round $round swapped $swaps cells"
  if {$swaps == 0} {
    break
  }
}

# REPORTS
report_clock_slack $reports/${stage}_clocks.txt
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/${stage}_hold.txt
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr swapped
  }
}
puts "eco: $swapped cells on SLVT"
report_worst_slack -max -digits 1
report_tns -digits 1
foreach file [list ${stage}_before.txt ${stage}_clocks.txt] {
  puts [string trim [read [open $reports/$file]]]
}

write_db $::env(FLOW_OUTPUT)
