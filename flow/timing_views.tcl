source $::env(FLOW_DIR)/load.tcl

# PARASITICS
# The routed wires are extracted with the platform's rules, so the arcs carry the channel's own wire delays.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file dirname $::env(FLOW_OUTPUT)]/$::env(LEVEL)_[string tolower $corner].spef
write_spef $spef
read_spef $spef
file delete -force $::env(LEVEL).totCap

# MODEL
# One corner a session, from the views' constraints, which carry no input driver and no divided clocks.
read_sdc $::env(FLOW_VIEWS_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(LEVEL)_[string tolower $corner] -cell_name $::env(LEVEL) $::env(FLOW_OUTPUT)

# INPUT SLACK AS THE MODEL SEES IT
# write_timing_model leaves out derates and clock uncertainty, and the top adds clk_core's uncertainty at the pin, so
# each input's slack is read here on those terms. The outputs lose their delays, so that only register endpoints count.
proc input_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set slacks [get_full_name $port] $property [get_property $port $property]
    }
  }
  return $slacks
}

set inputs [all_inputs -no_clocks]
unset_timing_derate
unset_output_delay [all_outputs]
set model_slacks [input_slacks $inputs]

# INPUT SLACK IN THE LEVEL'S OWN TIMING
# The same constraints again, with the derates back and, where the views define them, the divided clocks with their own
# uncertainty.
set ::views_capture_clocks 1
read_sdc $::env(FLOW_VIEWS_SDC)
set_propagated_clock [all_clocks]
unset_output_delay [all_outputs]
set own_slacks [input_slacks $inputs]

# ARC CORRECTIONS
# An arc is raised by whatever slack the level's own timing loses against the model, and never lowered.
set raises {}
foreach port $inputs {
  set name [get_full_name $port]
  foreach {check property} {setup slack_max_rise setup slack_max_fall hold slack_min_rise hold slack_min_fall} {
    set model [dict get $model_slacks $name $property]
    set own [dict get $own_slacks $name $property]
    if {$model ne "INF" && $own ne "INF"} {
      dict set raises $name $check [lindex [split $property _] end] [expr {max(0.0, $model - $own)}]
    }
  }
}

# LIBERTY
# The written view is read back line by line. Every setup and hold value of an input gets its raise, and every input
# with such an arc gets the views' input transition as its max_transition.
set file [open $::env(FLOW_OUTPUT)]
set lines [split [read -nonewline $file] \n]
close $file

set checked {}
set clock_pins {}
set groups 0
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group pin]} {
  } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line]} {
    dict set checked $pin 1
    incr groups
  } elseif {[regexp {^\s*clock : true;} $line]} {
    dict set clock_pins $pin 1
  }
}

# Clock pins get the views' clock transition as their max_transition, the edge at which their arcs were taken.
set clock_limit [expr {[info exists ::views_clock_transition] ? $::views_clock_transition : ""}]
if {$clock_limit ne "" && [dict size $clock_pins] == 0} {
  error "timing_views: the constraints give a clock transition, and the view has no clock pin"
}

set limit [expr {[info exists ::views_input_transition] ? $::views_input_transition : ""}]
set patched 0
set limited 0
set clock_limited 0
set check ""
set edge ""
set result {}
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group pin] || [regexp {^\s*timing\(\)} $line]} {
    set check ""
    set edge ""
  } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line -> check]} {
  } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    if {![dict exists $raises $pin $check $edge]} {
      error "timing_views: the view has a $check arc on $pin ($edge) that has no path in the level's own timing"
    }
  } elseif {$edge ne ""} {
    if {![regexp {^(\s*)values\("(-?[0-9.]+)"\);$} $line -> indent value]} {
      error "timing_views: $pin $check $edge: unread line '$line'"
    }
    set line [format {%svalues("%.5f");} $indent [expr {$value + [dict get $raises $pin $check $edge]}]]
    incr patched
    set edge ""
  } elseif {$limit ne "" && [dict exists $checked $pin] && [regexp {^(\s*)capacitance : } $line -> indent]} {
    lappend result $line
    set line [format {%smax_transition : %.4f;} $indent $limit]
    incr limited
  } elseif {$clock_limit ne "" && [dict exists $clock_pins $pin] && [regexp {^(\s*)capacitance : } $line -> indent]} {
    lappend result $line
    set line [format {%smax_transition : %.4f;} $indent $clock_limit]
    incr clock_limited
  }
  lappend result $line
}
if {$patched != 2 * $groups} {
  error "timing_views: $patched values raised in $groups setup and hold groups, expected two in each"
}

set file [open $::env(FLOW_OUTPUT) w]
puts $file [join $result \n]
close $file

# REPORT
set stem [file rootname [file rootname [file tail $::env(FLOW_OUTPUT)]]]
set file [open $::env(FLOW_REPORTS)/${stem}_inputs.txt w]
puts $file [format "%-24s %12s %12s %12s %12s" input "setup rise" "setup fall" "hold rise" "hold fall"]
set worst {setup {0.0 none 0} hold {0.0 none 0}}
dict for {name checks} $raises {
  if {![dict exists $checked $name]} {
    continue
  }
  set row [format %-24s $name]
  foreach check {setup hold} {
    lassign [dict get $worst $check] most where count
    set largest 0.0
    foreach edge {rise fall} {
      if {![dict exists $checks $check $edge]} {
        append row [format " %12s" -]
        continue
      }
      set raise [dict get $checks $check $edge]
      append row [format " %12.1f" $raise]
      set largest [expr {max($largest, $raise)}]
    }
    if {$largest >= 0.1} {
      incr count
    }
    if {$largest > $most} {
      set most $largest
      set where $name
    }
    dict set worst $check [list $most $where $count]
  }
  puts $file $row
}
close $file

foreach check {setup hold} {
  lassign [dict get $worst $check] most where count
  puts [format "timing_views: %s raised at %d of %d inputs, by up to %.1f ps (%s)" \
    $check $count [dict size $checked] $most $where]
}
if {$limit ne ""} {
  puts "timing_views: max_transition $limit ps on $limited inputs"
}
if {$clock_limit ne ""} {
  if {$clock_limited != [dict size $clock_pins]} {
    error "timing_views: max_transition on $clock_limited of [dict size $clock_pins] clock pins"
  }
  puts "timing_views: max_transition $clock_limit ps on the clock pins [join [dict keys $clock_pins] {, }]"
}
