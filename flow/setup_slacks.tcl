source $::env(FLOW_DIR)/load.tcl

# CONSTRAINTS AND PARASITICS
# Functional mode at SS on the routed wires extracted, read before the constraints as in the ECO stages.
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# FUNCTIONAL SETUP SLACK
# Each pin's setup slack, for the shift-mode hold repair, whose own timing judges setup at the scan clock's period and
# says nothing of the functional paths. Pins on no timed path are left out.
set file [open $::env(FLOW_OUTPUT) w]
puts $file "# pin\tworst setup slack at SS in func mode, ps (written by flow/setup_slacks.tcl)"
set listed 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF"} {
      puts $file [format "%s\t%.1f" [get_full_name $pin] $slack]
      incr listed
    }
  }
}
close $file
if {$listed == 0} {
  error "setup_slacks: no pin with a timed setup path"
}
puts "setup_slacks: setup slack of $listed pins written"
report_worst_slack -max -digits 1

# SLEW AND CAPACITANCE AT SS
# The functional hold stage before this one puts repeaters on the nets that the swap stage left over a limit at SS,
# and judges them only at FF. Here they are read again at SS on the new extraction. A pin over a limit is reported
# and named, not mended: sign-off's electrical check judges it.
report_check_types -max_slew -max_capacitance -violators -max_count 100000 -digits 3 > $::env(FLOW_REPORTS)/7_3_repair_electrical_ss.txt
set over 0
set file [open $::env(FLOW_REPORTS)/7_3_repair_electrical_ss.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line]} {
    incr over
    puts "setup_slacks: over a limit at SS: [string trim $line]"
  }
}
close $file
puts "setup_slacks: $over pins over a slew or capacitance limit at SS (7_3_repair_electrical_ss.txt)"
