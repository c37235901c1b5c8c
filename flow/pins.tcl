proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    set matched [lsort -dictionary $matched]
    if {[llength $matched] == 0} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Places groups of ports in order along the south or north die edge between x_low and x_high, on whole
# multiples of the layer's track pitch and never on neighbouring tracks, with one empty slot between groups.
proc place_pin_groups {edge layer groups x_low x_high} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set track [expr {[$tech_layer getPitch] / double($dbu)}]
  set pin_count [expr {[llength [concat {*}$groups]] + [llength $groups] - 1}]
  set pitch [expr {floor(($x_high - $x_low) / $pin_count / $track) * $track}]
  if {$pitch < 2 * $track} {
    error "pins: $pin_count pins do not fit between $x_low and $x_high on $layer"
  }
  set die [[ord::get_db_block] getDieArea]
  set length 0.192
  if {$edge eq "south"} {
    set y [expr {[$die yMin] / double($dbu) + $length / 2}]
  } else {
    set y [expr {[$die yMax] / double($dbu) - $length / 2}]
  }
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set track_offset [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
  set x [expr {$x_low + ($x_high - $x_low - ($pin_count - 1) * $pitch) / 2.0}]
  set x [expr {$track_offset + round(($x - $track_offset) / $track) * $track}]
  foreach group $groups {
    foreach name $group {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length]
      set x [expr {$x + $pitch}]
    }
    set x [expr {$x + $pitch}]
  }
}
