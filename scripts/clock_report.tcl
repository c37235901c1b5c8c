# Run as: openroad -exit scripts/clock_report.tcl (a level's database) or sta -exit scripts/clock_report.tcl (flat)
# Environment: REPORT_LEVEL (vmb_channel, vmb_top or flat), FLOW_CORNER (SS or FF), REPORT_SDC, REPORT_OUT,
# and REPORT_INPUT (a database) with REPORT_SPEF (optional) for a level, or the FLAT_* names of flat_timing.tcl.

# LIMITS IN PS
set insertion_limit(vmb_top,core) 350
set insertion_limit(vmb_channel,core) 595
set insertion_limit(vmb_channel,half) 714
set insertion_limit(vmb_channel,quarter) 714
set skew_limit 80
set hierarchy_skew_limit 100
set crossing_limit 100

set level $::env(REPORT_LEVEL)
set corner $::env(FLOW_CORNER)
set failures {}
source $::env(FLOW_DIR)/clock_arrivals.tcl

proc fail {message} {
  lappend ::failures $message
}

# DESIGN AND PARASITICS
if {$level eq "flat"} {
  set ::flat_timing_load_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
  load_flat_design $::env(REPORT_SDC)
  set expected_partitions {vmb_top u_channel0 u_channel1 u_channel2 u_channel3}
} else {
  foreach name {REPORT_INPUT REPORT_SPEF} {
    if {[info exists ::env($name)] && $::env($name) ne "" && ![file exists $::env($name)]} {
      puts "clock_report $level $corner: missing file $::env($name): FAIL"
      exit 1
    }
  }
  set ::env(LEVEL) $level
  set ::env(FLOW_INPUT) $::env(REPORT_INPUT)
  source $::env(FLOW_DIR)/load.tcl
  read_sdc $::env(REPORT_SDC)
  if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
  } else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set estimated 1
  }
  set expected_partitions [list $level]
}

# The targets are the tree's own delays at one corner, so the OCV derates of the constraints are taken off.
unset_timing_derate
set_propagated_clock [all_clocks]

# Placement's estimate leaves out the wires of a clock that is not yet propagated, which put a channel's registers
# 40 to 60 ps early, so it is made once the clocks are.
if {[info exists estimated]} {
  estimate_parasitics -placement
}

# REGISTERS BY PARTITION AND DOMAIN
proc domain_of {clock_name} {
  foreach domain {core half quarter} {
    if {[string match clk_${domain}* $clock_name] && ![string match *_fwd* $clock_name]} {
      return $domain
    }
  }
  return ""
}

proc partition_of {name} {
  global level
  if {$level ne "flat"} {
    return $level
  }
  set first [lindex [split $name /] 0]
  return [expr {[string match u_channel* $first] ? $first : "vmb_top"}]
}

# FORWARDED CLOCK SOURCES
# The register that drives a forwarded clock port is that clock's source, not a sink of the core tree, and is tapped
# early on purpose for the PHY's hold, so it is left out of the core domain's figures.
array set forward_source {}
foreach port [get_ports -quiet *phy_clk] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    set forward_source([get_full_name [get_cells -of_objects $start]]) 1
  }
}

# A register behind a storage gate counts in the domain of the clock that its gate passes, and is also counted as
# gated.
set register_pins {}
array set pin_clock {}
array set pin_arrival {}
array set pin_partition {}
array set pin_gated {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    continue
  }
  if {[info exists forward_source([get_full_name $cell])]} {
    continue
  }
  set name [get_full_name $pin]
  set clock_names {}
  foreach clock [get_property $pin clocks] {
    if {[domain_of [get_name $clock]] ne ""} {
      lappend clock_names [get_name $clock]
    }
  }
  if {[llength $clock_names] != 1} {
    fail "register clock pin $name has [llength $clock_names] functional clocks ([join $clock_names { }])"
    continue
  }
  set clock [lindex $clock_names 0]
  set edge [lindex [[get_clocks $clock] waveform] 0]
  lappend register_pins $name
  set pin_clock($name) $clock
  set pin_arrival($name) [expr {[get_property $pin arrival_max_rise] - $edge}]
  set pin_partition($name) [partition_of $name]
  set pin_gated($name) [expr {[storage_gate_of $pin] ne ""}]
}
if {[llength $register_pins] == 0} {
  fail "no clocked register found"
}

# INSERTION DELAY AND SKEW
array set group_pins {}
foreach name $register_pins {
  lappend group_pins($pin_partition($name),[domain_of $pin_clock($name)]) $name
}

proc arrival_stats {names} {
  set values {}
  foreach name $names {
    lappend values $::pin_arrival($name)
  }
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $values 0] [lindex $values end] [expr {$total / [llength $values]}]]
}

proc by_arrival {names} {
  set pairs {}
  foreach name $names {
    lappend pairs [list $name $::pin_arrival($name)]
  }
  return [lsort -real -index 1 $pairs]
}

set out [open $::env(REPORT_OUT) w]
puts $out "# Clock arrivals at register clock pins, $level, corner $corner, propagated clocks, no derates (ps)"
puts $out ""
proc gated_count {names} {
  set count 0
  foreach name $names {
    incr count $::pin_gated($name)
  }
  return $count
}

puts $out "# INSERTION DELAY AND SKEW"
puts $out "# Registers behind a storage gate are counted in their domain, and their number is given as gated."
puts $out [format "%-12s %-8s %7s %7s %9s %9s %9s %9s %9s %9s %s" partition domain registers gated min mean max \
  limit skew limit result]
foreach partition $expected_partitions {
  set kind [expr {$partition eq "vmb_top" ? "vmb_top" : "vmb_channel"}]
  foreach domain {core half quarter} {
    if {![info exists insertion_limit($kind,$domain)]} {
      continue
    }
    if {![info exists group_pins($partition,$domain)]} {
      fail "no $domain registers in $partition"
      puts $out [format "%-12s %-8s %7d %7d %9s %9s %9s %9s %9s %9s %s" $partition $domain 0 0 - - - - - - FAIL]
      continue
    }
    lassign [arrival_stats $group_pins($partition,$domain)] minimum maximum mean
    set skew [expr {$maximum - $minimum}]
    set result PASS
    if {$maximum > $insertion_limit($kind,$domain)} {
      fail [format "%s %s insertion delay %.1f ps against at most %d" $partition $domain $maximum \
        $insertion_limit($kind,$domain)]
      set result FAIL
    }
    if {$skew > $skew_limit} {
      fail [format "%s %s skew %.1f ps against at most %d" $partition $domain $skew $skew_limit]
      set result FAIL
    }
    puts $out [format "%-12s %-8s %7d %7d %9.1f %9.1f %9.1f %9d %9.1f %9d %s" $partition $domain \
      [llength $group_pins($partition,$domain)] [gated_count $group_pins($partition,$domain)] $minimum $mean \
      $maximum $insertion_limit($kind,$domain) $skew $skew_limit $result]
  }
}

# The core clock across the hierarchy, top and channel flops together
if {$level eq "flat"} {
  set core_pins {}
  foreach partition $expected_partitions {
    if {[info exists group_pins($partition,core)]} {
      set core_pins [concat $core_pins $group_pins($partition,core)]
    }
  }
  lassign [arrival_stats $core_pins] minimum maximum mean
  set skew [expr {$maximum - $minimum}]
  set result [expr {$skew > $hierarchy_skew_limit ? "FAIL" : "PASS"}]
  if {$result eq "FAIL"} {
    fail [format "core clock skew across the hierarchy %.1f ps against at most %d" $skew $hierarchy_skew_limit]
  }
  puts $out [format "%-12s %-8s %7d %7d %9.1f %9.1f %9.1f %9s %9.1f %9d %s" hierarchy core [llength $core_pins] \
    [gated_count $core_pins] $minimum $mean $maximum - $skew $hierarchy_skew_limit $result]
}

# Gated and ungated registers of each domain apart. Their spread together is the skew above, so no limit is judged
# here.
puts $out ""
puts $out "# GATED AND UNGATED REGISTERS"
puts $out [format "%-12s %-8s %7s %9s %9s %9s %7s %9s %9s %9s %10s" partition domain gated min mean max ungated \
  min mean max difference]
foreach key [lsort [array names group_pins]] {
  lassign [split $key ,] partition domain
  set gated {}
  set ungated {}
  foreach name $group_pins($key) {
    if {$pin_gated($name)} {
      lappend gated $name
    } else {
      lappend ungated $name
    }
  }
  set row [list $partition $domain [llength $gated] - - - [llength $ungated] - - - -]
  if {[llength $gated] > 0} {
    lassign [arrival_stats $gated] gated_min gated_max gated_mean
    lset row 3 [format %.1f $gated_min]
    lset row 4 [format %.1f $gated_mean]
    lset row 5 [format %.1f $gated_max]
  }
  if {[llength $ungated] > 0} {
    lassign [arrival_stats $ungated] ungated_min ungated_max ungated_mean
    lset row 7 [format %.1f $ungated_min]
    lset row 8 [format %.1f $ungated_mean]
    lset row 9 [format %.1f $ungated_max]
  }
  if {[llength $gated] > 0 && [llength $ungated] > 0} {
    lset row 10 [format %.1f [expr {$gated_mean - $ungated_mean}]]
  }
  puts $out [format "%-12s %-8s %7d %9s %9s %9s %7d %9s %9s %9s %10s" {*}$row]
}

puts $out ""
puts $out "# EARLIEST AND LATEST REGISTERS"
foreach key [lsort [array names group_pins]] {
  set sorted [by_arrival $group_pins($key)]
  foreach {label entry} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
    puts $out [format "%-24s %-8s %9.1f  %s" $key $label [lindex $entry 1] [file dirname [lindex $entry 0]]]
  }
}

# CROSSING REGISTERS
# Every pair of registers joined by logic whose clocks are of different ratios is judged. Pairs are found from each
# divided-clock register, backwards from its D pin and forwards from its outputs, because every crossing has a
# divided-clock register at one end. The report gives each crossing register once, with its worst partner.
# Each pair is also filed under its channel and path: port (the top's core registers and the channel's half-rate
# ones), gearbox (half and quarter rate in the channel), squash (the top's core registers to the channel's quarter-rate
# ones) and retime (the channel's own core registers to its divided ones).
proc register_of_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[info exists ::pin_clock([get_full_name $clock_pin])]} {
      return [get_full_name $clock_pin]
    }
  }
  return ""
}

set rate_order {core half quarter}

# {instance path faster_register slower_register}
proc crossing_path {launch capture} {
  global pin_clock pin_partition rate_order
  if {[lsearch $rate_order [domain_of $pin_clock($launch)]] < [lsearch $rate_order [domain_of $pin_clock($capture)]]} {
    lassign [list $launch $capture] fast slow
  } else {
    lassign [list $capture $launch] fast slow
  }
  set fast_partition $pin_partition($fast)
  set slow_partition $pin_partition($slow)
  set path other
  switch -- [domain_of $pin_clock($fast)],[domain_of $pin_clock($slow)] {
    core,half -
    core,quarter {
      if {$fast_partition eq $slow_partition} {
        set path retime
      } elseif {$fast_partition eq "vmb_top"} {
        set path [expr {[domain_of $pin_clock($slow)] eq "half" ? "port" : "squash"}]
      }
    }
    half,quarter {
      if {$fast_partition eq $slow_partition} {
        set path gearbox
      }
    }
  }
  return [list $slow_partition $path $fast $slow]
}

array set pair_seen {}
array set partners {}
array set worst_partner {}
array set clock_pair_count {}
array set path_pairs {}
array set path_failures {}
array set path_worst {}
array set path_fast {}
array set path_slow {}
set crossing_count 0
set crossing_failures 0
set crossing_worst 0.0

proc add_pair {launch capture} {
  global pair_seen partners worst_partner clock_pair_count crossing_count crossing_failures crossing_worst
  global pin_arrival pin_clock crossing_limit path_pairs path_failures path_worst path_fast path_slow
  if {[info exists pair_seen($launch,$capture)]} {
    return
  }
  set pair_seen($launch,$capture) 1
  set difference [expr {$pin_arrival($capture) - $pin_arrival($launch)}]
  incr crossing_count
  incr clock_pair_count($pin_clock($launch),$pin_clock($capture))
  if {abs($difference) > $crossing_limit} {
    incr crossing_failures
  }
  if {abs($difference) > abs($crossing_worst)} {
    set crossing_worst $difference
  }

  # By path, the difference is the slower clock's register less the faster clock's.
  lassign [crossing_path $launch $capture] instance path fast slow
  set key [list $instance $path [domain_of $pin_clock($fast)] [domain_of $pin_clock($slow)]]
  set lag [expr {$pin_arrival($slow) - $pin_arrival($fast)}]
  incr path_pairs($key)
  if {abs($lag) > $crossing_limit} {
    incr path_failures($key)
  }
  if {![info exists path_worst($key)] || abs($lag) > abs($path_worst($key))} {
    set path_worst($key) $lag
  }
  dict set path_fast($key) $fast 1
  dict set path_slow($key) $slow 1

  foreach {register partner} [list $launch $capture $capture $launch] {
    incr partners($register)
    if {![info exists worst_partner($register)] || abs($difference) > abs([lindex $worst_partner($register) 1])} {
      set worst_partner($register) [list $partner $difference $path]
    }
  }
}

foreach name $register_pins {
  if {[domain_of $pin_clock($name)] eq "core"} {
    continue
  }
  set cell [get_cells -of_objects [get_pins $name]]
  foreach data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"] {
    foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
      set launch [register_of_pin $start]
      if {$launch ne "" && [domain_of $pin_clock($launch)] ne [domain_of $pin_clock($name)]} {
        add_pair $launch $name
      }
    }
  }
  foreach output_pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $output_pin -endpoints_only -flat] {
      if {[get_property $end is_port] || [get_property $end lib_pin_name] ne "D"} {
        continue
      }
      set capture [register_of_pin $end]
      if {$capture ne "" && [domain_of $pin_clock($capture)] ne [domain_of $pin_clock($name)]} {
        add_pair $name $capture
      }
    }
  }
}

puts $out ""
puts $out "# CROSSING PAIRS BY CLOCK"
puts $out [format "%-16s %-16s %9s" launch_clock capture_clock pairs]
foreach key [lsort [array names clock_pair_count]] {
  lassign [split $key ,] launch_clock capture_clock
  puts $out [format "%-16s %-16s %9d" $launch_clock $capture_clock $clock_pair_count($key)]
}

# {count minimum maximum} of one side's registers
proc side_arrivals {registers} {
  set names [dict keys $registers]
  lassign [arrival_stats $names] minimum maximum
  return [list [llength $names] $minimum $maximum]
}

puts $out ""
puts $out "# CROSSING PATHS BY INSTANCE"
puts $out "# Difference is the slower clock's register less the faster clock's, worst over the path's pairs."
puts $out [format "%-12s %-8s %-8s %-8s %8s %6s %9s %9s %6s %9s %9s %10s %6s %s" instance path fast slow pairs \
  fast_n fast_min fast_max slow_n slow_min slow_max difference limit result]
foreach key [lsort [array names path_pairs]] {
  lassign $key instance path fast_domain slow_domain
  lassign [side_arrivals $path_fast($key)] fast_count fast_min fast_max
  lassign [side_arrivals $path_slow($key)] slow_count slow_min slow_max
  set result PASS
  if {[info exists path_failures($key)]} {
    set result FAIL
    fail [format "%s %s %s to %s: %d of %d pairs differ by more than %d ps (worst %.1f ps)" $instance $path \
      $fast_domain $slow_domain $path_failures($key) $path_pairs($key) $crossing_limit $path_worst($key)]
  }
  puts $out [format "%-12s %-8s %-8s %-8s %8d %6d %9.1f %9.1f %6d %9.1f %9.1f %10.1f %6d %s" $instance $path \
    $fast_domain $slow_domain $path_pairs($key) $fast_count $fast_min $fast_max $slow_count $slow_min $slow_max \
    $path_worst($key) $crossing_limit $result]
}

# Flat, each channel must show the three paths between ratios that the specification names.
if {$level eq "flat"} {
  foreach instance [lrange $expected_partitions 1 end] {
    foreach {path fast_domain slow_domain} {port core half gearbox half quarter squash core quarter} {
      if {![info exists path_pairs([list $instance $path $fast_domain $slow_domain])]} {
        fail "no $path crossing from $fast_domain to $slow_domain in $instance"
      }
    }
  }
}

puts $out ""
puts $out "# CROSSING REGISTERS"
puts $out "# Difference is the capture register's arrival less the launch register's, for the worst partner."
puts $out [format "%-48s %-14s %9s %8s  %-48s %-14s %9s %10s %-8s %s" register clock arrival partners worst_partner \
  partner_clock arrival difference path result]
foreach name [lsort [array names partners]] {
  lassign $worst_partner($name) partner difference path
  set result [expr {abs($difference) > $crossing_limit ? "FAIL" : "PASS"}]
  puts $out [format "%-48s %-14s %9.1f %8d  %-48s %-14s %9.1f %10.1f %-8s %s" [file dirname $name] \
    $pin_clock($name) $pin_arrival($name) $partners($name) [file dirname $partner] $pin_clock($partner) \
    $pin_arrival($partner) $difference $path $result]
}
if {$level ne "vmb_top" && $crossing_count == 0} {
  fail "no crossing register pair found"
}
if {$crossing_failures > 0} {
  fail [format "%d of %d crossing register pairs differ by more than %d ps (worst %.1f ps)" $crossing_failures \
    $crossing_count $crossing_limit $crossing_worst]
}

# MACRO CLOCK PINS
if {$level eq "vmb_top"} {
  # The channel's mean register insertion from its clk_core pin at a 15 ps edge, on the routed channel extracted
  # (162.6 ps at SS, 99.2 at FF, with its storage gates)
  set channel_clock_latency [dict get {SS 163.0 FF 99.0} $corner]
  set sram_lead_window {40.0 60.0}

  # Macro pins in timing
  # The macros' instance names are escaped, so each odb pin is found in timing through its net.
  set macro_clock_pins [dict create $sram_master clk $channel_master clk_core]
  array set sram_arrival {}
  array set channel_arrival {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_clock_pins $master]} {
      continue
    }
    set iterm [$inst findITerm [dict get $macro_clock_pins $master]]
    set pin ""
    if {[$iterm getNet] ne "NULL"} {
      foreach candidate [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
        if {[sta::sta_to_db_pin $candidate] eq $iterm} {
          set pin $candidate
        }
      }
    }
    if {$pin eq ""} {
      fail "clock pin [dict get $macro_clock_pins $master] of [$inst getName] has no net in timing"
      continue
    }
    set name [get_full_name $pin]
    set core_clocks {}
    foreach clock [get_property $pin clocks] {
      if {[domain_of [get_name $clock]] eq "core"} {
        lappend core_clocks [get_name $clock]
      }
    }
    if {[llength $core_clocks] != 1} {
      fail "macro clock pin $name has [llength $core_clocks] core clocks"
      continue
    }
    set edge [lindex [[get_clocks [lindex $core_clocks 0]] waveform] 0]
    set arrival [expr {[get_property $pin arrival_max_rise] - $edge}]
    if {$master eq $channel_master} {
      set channel_arrival([file dirname $name]) $arrival
    } elseif {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank_pair/(u_current|u_next)/} $name -> bank half]} {
      set sram_arrival($bank,$half) $arrival
    } else {
      fail "SRAM clock pin $name is outside the bank pairs"
    }
  }

  # Bank pair registers
  array set bank_registers {}
  foreach name $register_pins {
    if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank_pair/} $name -> bank]} {
      lappend bank_registers($bank) $name
    }
  }

  # SRAM lead
  # The window is the clock plan's target, not a required limit, so a lead outside it is not failed.
  lassign $sram_lead_window lead_minimum lead_maximum
  puts $out ""
  puts $out "# MACRO CLOCK PINS"
  puts $out [format "# Lead is the bank pair's register mean less its later SRAM clock pin, target %.0f to %.0f ps." \
    $lead_minimum $lead_maximum]
  puts $out [format "%-10s %9s %9s %9s %9s %9s %s" bank_pair current next registers mean lead result]
  for {set bank 0} {$bank < 8} {incr bank} {
    set row [list $bank - - 0 - - missing]
    set complete 1
    foreach half {u_current u_next} column {1 2} {
      if {[info exists sram_arrival($bank,$half)]} {
        lset row $column [format %.1f $sram_arrival($bank,$half)]
      } else {
        fail "no clock pin found for SRAM $half of bank pair $bank"
        set complete 0
      }
    }
    if {[info exists bank_registers($bank)]} {
      lassign [arrival_stats $bank_registers($bank)] minimum maximum mean
      lset row 3 [llength $bank_registers($bank)]
      lset row 4 [format %.1f $mean]
    } else {
      fail "no registers found in bank pair $bank"
      set complete 0
    }
    if {$complete} {
      set lead [expr {$mean - max($sram_arrival($bank,u_current), $sram_arrival($bank,u_next))}]
      lset row 5 [format %.1f $lead]
      lset row 6 [expr {$lead >= $lead_minimum && $lead <= $lead_maximum ? "in" : "outside"}]
    }
    puts $out [format "%-10s %9s %9s %9s %9s %9s %s" {*}$row]
  }

  # Channel clock pins against their target
  if {[array size channel_arrival] == 0} {
    fail "no channel clk_core pin found"
  }
  set top_core_mean ""
  if {[info exists group_pins(vmb_top,core)]} {
    lassign [arrival_stats $group_pins(vmb_top,core)] minimum maximum top_core_mean
  }
  puts $out ""
  if {$top_core_mean ne ""} {
    puts $out [format \
      "# Target is the top's core register mean (%.1f) less the channel insertion from clk_core (%.1f)." \
      $top_core_mean $channel_clock_latency]
  }
  puts $out [format "%-12s %9s %9s %10s" instance arrival target difference]
  foreach instance [lsort [array names channel_arrival]] {
    set target -
    set difference -
    if {$top_core_mean ne ""} {
      set target [expr {$top_core_mean - $channel_clock_latency}]
      set difference [format %.1f [expr {$channel_arrival($instance) - $target}]]
      set target [format %.1f $target]
    }
    puts $out [format "%-12s %9.1f %9s %10s" $instance $channel_arrival($instance) $target $difference]
  }
}

# RESULT
puts $out ""
puts $out "# RESULT"
foreach message $failures {
  puts $out "FAIL: $message"
}
if {[llength $failures] == 0} {
  puts $out "PASS"
}
close $out
puts [format "clock_report %s %s: %d registers, %d of them gated, %d crossing pairs, worst crossing difference\
  %.1f ps" $level $corner [llength $register_pins] [gated_count $register_pins] $crossing_count $crossing_worst]
foreach message [lrange $failures 0 19] {
  puts "clock_report $level $corner: $message: FAIL"
}
if {[llength $failures] > 0} {
  puts "clock_report $level $corner: [llength $failures] failures, report in $::env(REPORT_OUT): FAIL"
  exit 1
}
puts "clock_report $level $corner: every limit met, report in $::env(REPORT_OUT): PASS"
