source $::env(FLOW_DIR)/load.tcl

set level $::env(LEVEL)
set mode $::env(EXCEPTIONS_MODE)

proc exceptions_fail {message} {
  puts "exceptions $::level $::mode: $message: FAIL"
  exit 1
}

# STATEMENTS AS WRITTEN
# Each exception command is watched while the constraints are read, and every call is kept with the statement that
# made it. The wrapper passes its arguments on as a plain list, because the timer reads its callers' frames as lists.
# Inside a loop the frame holds the statement with its line breaks already joined, so the file's line is found as
# the first one that begins the statement.
proc squeeze {text} {
  return [regsub -all {\s+} [string trim [regsub -all {\\\n} $text " "]] " "]
}

proc statement_of {frame} {
  set text [squeeze [dict get $frame cmd]]
  set file [expr {[dict exists $frame file] ? [dict get $frame file] : [info script]}]
  set stream [open $file]
  set number 0
  set line 0
  while {[gets $stream row] >= 0} {
    incr number
    set row [squeeze [string trimright [string trim $row] "\\"]]
    if {$row ne "" && [lindex [split $row] 0] eq [lindex [split $text] 0] && [string first $row $text] == 0} {
      set line $number
      break
    }
  }
  close $stream
  if {$line == 0} {
    exceptions_fail "statement not found in [file tail $file]: $text"
  }
  return [list [file tail $file]:$line $text]
}

set watched {set_case_analysis set_disable_timing set_false_path set_multicycle_path set_max_delay set_min_delay
  set_clock_groups create_generated_clock set_data_check set_clock_sense set_sense}
set calls {}
foreach command $watched {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::exceptions_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::calls [list COMMAND [statement_of [info frame -1]] $args]
    set call [linsert $args 0 ::exceptions_COMMAND]
    uplevel 1 $call
  }]
}

set sdc $::env(EXCEPTIONS_SDC)
if {![file exists $sdc]} {
  exceptions_fail "missing file $sdc"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[llength $calls] == 0} {
  exceptions_fail "no exception read from $sdc"
}

# MATCHED PATHS
# A path exception counts the endpoints that each of its startpoints reaches through it, unconstrained ones too,
# since a false path removes them. A case counts the timing arcs that its constant cuts, with every other case
# lifted. A clock counts the endpoints that it captures.
set many 100000000

proc option_values {arguments name} {
  set values {}
  foreach {index} [lsearch -all -exact $arguments $name] {
    lappend values [lindex $arguments [expr {$index + 1}]]
  }
  return $values
}

proc path_count {arguments} {
  set query [list -path_delay max -unconstrained -group_path_count $::many -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach through [option_values $arguments -through] {
    lappend query -through $through
  }
  foreach side {-to -rise_to -fall_to} {
    foreach to [option_values $arguments $side] {
      lappend query -to $to
    }
  }
  set starts {}
  foreach side {-from -rise_from -fall_from} {
    foreach from [option_values $arguments $side] {
      set starts [concat $starts $from]
    }
  }
  if {[llength $starts] == 0} {
    return [llength [find_timing_paths {*}$query]]
  }
  set total 0
  foreach start $starts {
    incr total [llength [find_timing_paths -from $start {*}$query]]
  }
  return $total
}

proc constant_arcs {} {
  set count 0
  foreach edge [sta::disabled_edges_sorted] {
    if {[sta::edge_disable_reason $edge] eq "constant"} {
      incr count
    }
  }
  return $count
}

foreach call $calls {
  lassign $call command statement arguments
  if {$command eq "set_case_analysis"} {
    unset_case_analysis [lindex $arguments end]
  }
}

array set count {}
array set measure {}
array set expanded {}
array set order {}
set index 0
foreach call $calls {
  lassign $call command statement arguments
  lassign $statement place text
  switch -- $command {
    set_case_analysis {
      ::exceptions_set_case_analysis [lindex $arguments 0] [lindex $arguments end]
      set matched [constant_arcs]
      unset_case_analysis [lindex $arguments end]
      set unit "arcs cut"
    }
    create_generated_clock {
      set clock [lindex [option_values $arguments -name] 0]
      set matched [llength [find_timing_paths -to [get_clocks $clock] -path_delay max -group_path_count $many \
        -endpoint_path_count 1]]
      set unit "endpoints captured"
    }
    set_disable_timing {
      set matched [llength [lindex $arguments end]]
      set unit "objects"
    }
    default {
      set matched [path_count $arguments]
      set unit "paths"
    }
  }
  if {![info exists order($place)]} {
    set order($place) [incr index]
    set count($place) 0
    set expanded($place) 0
  }
  incr count($place) $matched
  incr expanded($place)
  set measure($place) [list $command $unit $text]
}

foreach call $calls {
  lassign $call command statement arguments
  if {$command eq "set_case_analysis"} {
    ::exceptions_set_case_analysis [lindex $arguments 0] [lindex $arguments end]
  }
}

# DISABLED ARCS
# Arcs that the constants cut are expected. Any other reason, a loop that the timer broke or a set_disable_timing, is
# listed by name.
array set disabled {}
set other_arcs {}
foreach edge [sta::disabled_edges_sorted] {
  set reason [sta::edge_disable_reason $edge]
  incr disabled($reason)
  if {$reason ne "constant"} {
    lappend other_arcs "[get_full_name [$edge from_pin]] -> [get_full_name [$edge to_pin]] ($reason)"
  }
}

# REPORT
set out [open $::env(EXCEPTIONS_OUT) w]
puts $out "# Timing exceptions of $level, mode $mode, as read from $sdc on [file tail $::env(FLOW_INPUT)]"
puts $out ""
puts $out [format "%-30s %6s %9s  %-20s %s" statement calls matched measure text]
foreach place [lsort -command {apply {{a b} {expr {$::order($a) - $::order($b)}}}} [array names order]] {
  lassign $measure($place) command unit text
  puts $out [format "%-30s %6d %9d  %-20s %s" $place $expanded($place) $count($place) $unit $text]
}
puts $out ""
puts $out "# DISABLED ARCS BY REASON"
foreach reason [lsort [array names disabled]] {
  puts $out [format "%-30s %9d" $reason $disabled($reason)]
}
foreach arc $other_arcs {
  puts $out "  $arc"
}
close $out
puts "exceptions $level $mode: [array size order] statements, [llength $calls] calls, report in $::env(EXCEPTIONS_OUT)"
