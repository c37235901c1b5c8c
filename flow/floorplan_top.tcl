source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pins.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_master [[lindex [$db getLibs] 0] findSite $site]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rounds up to a whole multiple of a grid, so that macro pins land on routing tracks.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# MACROS BY QUERY
# A channel's lane is the index of the top port on its phy_clk pin, and an SRAM's bank pair is its parent instance.
set channels [dict create]
set pairs [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $channel_master} {
    set port [[[[$inst findITerm phy_clk] getNet] getBTerms] getName]
    regexp {^ch(\d+)_} $port -> lane
    dict set channels $lane $inst
  } elseif {[$master getName] eq $sram_master} {
    dict lappend pairs [file dirname [file dirname [$inst getName]]] $inst
  } else {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set channel_width [microns [[$db findMaster $channel_master] getWidth]]
set channel_height [microns [[$db findMaster $channel_master] getHeight]]
set sram_width [microns [[$db findMaster $sram_master] getWidth]]
set sram_height [microns [[$db findMaster $sram_master] getHeight]]
set sram_area [expr {[llength [concat {*}[dict values $pairs]]] * $sram_width * $sram_height}]

# DIE SIZE
# Utilization counts the top's own cells and SRAMs over the core less the channel band, which holds the channels and
# the routing gaps between them. The width is that of a rectangle of the outline's aspect ratio, unless the channel
# row or the SRAM row needs more.
set lanes [dict size $channels]
set pair_count [dict size $pairs]
set channel_row [expr {$lanes * $channel_width + ($lanes - 1) * $channel_gap}]
set sram_row [expr {$pair_count * (2 * $sram_width + $sram_pin_gap) + ($pair_count - 1) * $sram_pair_gap}]
set band_height [expr {$channel_height + $channel_halo}]
set core_area [expr {($cell_area + $sram_area) / $utilization + $channel_row * $band_height}]
set core_width [expr {max($channel_row + 2 * $channel_side_margin, $sram_row, sqrt($aspect_ratio * $core_area))}]
set core_width [snap_up $core_width $macro_grid]
set core_height [snap_up [expr {$core_area / $core_width}] [expr {2 * $row_height}]]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.1f%% beside the channel band" \
  $cell_area $sram_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height - $channel_row * $band_height)}]]

# CHANNELS
# Lanes 0 to 3 from west to east, flush with the south core edge, so that each channel's PHY pins face the die edge.
set row_x [snap_up [expr {$margin_x + ($core_width - $channel_row) / 2}] $macro_grid]
set pitch [snap_up [expr {$channel_width + $channel_gap}] $macro_grid]
foreach lane [lsort -integer [dict keys $channels]] {
  set inst [dict get $channels $lane]
  place_macro -macro_name [$inst getName] -location [list [expr {$row_x + $lane * $pitch}] $margin_y] -orientation R0
}

# SRAM ROW
# Bank pair k sits over the k-th eighth of the core. Its current SRAM is mirrored so that both pin edges face one
# narrow gap in the middle of the pair, and the row is flush with the north core edge.
set sram_y [expr {floor(($margin_y + $core_height - $sram_height) / $macro_grid) * $macro_grid}]
set pair_pitch [expr {$core_width / $pair_count}]
set index 0
foreach parent [lsort -dictionary [dict keys $pairs]] {
  set center [expr {$margin_x + ($index + 0.5) * $pair_pitch}]
  set west [snap_up [expr {$center - $sram_pin_gap / 2 - $sram_width}] $macro_grid]
  set east [expr {$west + $sram_width + $sram_pin_gap}]
  set members [lsort -dictionary [dict get $pairs $parent]]
  place_macro -macro_name [[lindex $members 0] getName] -location [list $west $sram_y] -orientation MY
  place_macro -macro_name [[lindex $members 1] getName] -location [list $east $sram_y] -orientation R0
  incr index
}

# PHY PINS, SOUTH EDGE
# Each lane's pins stand at the die edge straight below the channel's own pin, on the same layer.
foreach lane [dict keys $channels] {
  set inst [dict get $channels $lane]
  foreach iterm [$inst getITerms] {
    if {![string match phy_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set width [microns [$box dx]]
    foreach bterm [[$iterm getNet] getBTerms] {
      place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $x 0.096] -pin_size [list $width 0.192]
    }
  }
}

# NORTH PINS
# The local port takes the middle of the edge, above the band's north edge where its registers sit, with the clock,
# resets and cycle advance between its request and response halves. Its wires cross the SRAM row on the layers above
# the macros' obstructions. Scan pins flank it.
foreach span $north_pin_spans {
  lassign $span low high patterns
  set groups {}
  foreach group $patterns {
    lappend groups [port_names $group]
  }
  place_pin_groups north $pin_layer $groups [expr {$margin_x + $low * $core_width}] [expr {$margin_x + $high * $core_width}]
}

# TAPS
# Rows are cut around every macro. The x halo is half the channel gap, so no row is left between channels or in the
# gaps of the SRAM row, and those gaps carry wires only.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [expr {$channel_gap / 2}] -halo_width_y $channel_halo

write_db $::env(FLOW_OUTPUT)
