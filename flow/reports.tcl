# Worst setup slack and total negative slack of each clock's path group, with the share of its period.
proc report_clock_slack {file} {
  set out [open $file w]
  puts $out [format "%-18s %10s %10s %10s %8s %8s" clock period_ps wns_ps tns_ps wns_pct failing]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  foreach clock [lsort $clocks] {
    set period [get_property [get_clocks $clock] period]
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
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
    if {$worst eq ""} {
      puts $out [format "%-18s %10.1f %10s %10s %8s %8s" $clock $period - - - -]
    } else {
      puts $out [format "%-18s %10.1f %10.1f %10.1f %8.1f %8d" $clock $period $worst $total \
        [expr {100.0 * $worst / $period}] $failing]
    }
  }
  close $out
}

# Failing endpoints grouped by the units (first instance in the name) that launch and capture them, and the full
# worst path of the worst pairs beside it.
proc report_unit_paths {file paths_file {detailed 12}} {
  set worst [dict create]
  set worst_endpoint [dict create]
  set count [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set key "[lindex [split $start /] 0] -> [lindex [split $end /] 0]"
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
      dict set worst_endpoint $key $end
    }
    dict incr count $key
  }
  set keys [lsort -real -index 1 [lmap key [dict keys $worst] {list $key [dict get $worst $key]}]]
  set out [open $file w]
  puts $out [format "%-60s %10s %8s" "from -> to" wns_ps paths]
  foreach entry $keys {
    set key [lindex $entry 0]
    puts $out [format "%-60s %10.1f %8d" $key [dict get $worst $key] [dict get $count $key]]
  }
  close $out

  close [open $paths_file w]
  foreach entry [lrange $keys 0 [expr {$detailed - 1}]] {
    set endpoint [dict get $worst_endpoint [lindex $entry 0]]
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      set pin [get_ports $endpoint]
    }
    sta::redirect_file_append_begin $paths_file
    report_checks -path_delay max -to $pin -fields {slew capacitance fanout} -digits 1
    sta::redirect_file_end
  }
}

# Standard-cell area over the core, taps left out, as the floorplan defines utilization.
proc report_cell_utilization {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set vt_cells [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr vt_cells $vt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set out [open $file w]
  puts $out [format "cells %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.1f" \
    $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  dict for {vt count} $vt_cells {
    puts $out [format "vt_%s_pct %.1f" [string tolower $vt] [expr {100.0 * $count / max($cells, 1)}]]
  }
  close $out
}

# Where each unit (first instance in a cell's name) landed: cell count and centroid, to hold the placement to the
# floorplan's data flow.
proc report_unit_locations {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x [dict create]
  set sum_y [dict create]
  set count [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first / $name] < 0} {
      continue
    }
    set unit [lindex [split $name /] 0]
    set box [$inst getBBox]
    if {![dict exists $count $unit]} {
      dict set count $unit 0
      dict set sum_x $unit 0.0
      dict set sum_y $unit 0.0
    }
    dict incr count $unit
    dict set sum_x $unit [expr {[dict get $sum_x $unit] + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict set sum_y $unit [expr {[dict get $sum_y $unit] + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set out [open $file w]
  puts $out [format "%-48s %8s %10s %10s" unit cells x_um y_um]
  foreach unit [lsort -dictionary [dict keys $count]] {
    set cells [dict get $count $unit]
    puts $out [format "%-48s %8d %10.1f %10.1f" $unit $cells [expr {[dict get $sum_x $unit] / $cells}] \
      [expr {[dict get $sum_y $unit] / $cells}]]
  }
  close $out
}
