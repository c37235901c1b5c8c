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

# CORE
# Utilization counts the top's own cells and SRAMs over the core less the channel band, which holds the channels, the
# routing gaps between them and their halo. The PHY buffer rows below it are the top's. Both macro rows must fit the
# fixed outline.
set lanes [dict size $channels]
set pair_count [dict size $pairs]
set channel_row [expr {$lanes * $channel_width + ($lanes - 1) * $channel_gap}]
set sram_row [expr {$pair_count * (2 * $sram_width + $sram_pin_gap) + ($pair_count - 1) * $sram_pair_gap}]
set phy_band_height [expr {$phy_band_rows * $row_height}]
set band_height [expr {$channel_height + $channel_halo}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
if {$core_width < max($channel_row + 2 * $channel_side_margin, $sram_row)} {
  error "floorplan: a core of $core_width um does not hold the channel row ($channel_row um) or the SRAM row ($sram_row um)"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.1f%% beside the channel band" \
  $cell_area $sram_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height - $channel_row * $band_height)}]]

# CHANNELS
# Lanes 0 to 3 from west to east, on top of the PHY buffer band, so that each channel's PHY pins face the die edge.
set row_x [snap_up [expr {$margin_x + ($core_width - $channel_row) / 2}] $macro_grid]
set pitch [snap_up [expr {$channel_width + $channel_gap}] $macro_grid]
# One empty row separates the band from the channels. Where the band's top rail ran along a channel's edge, sign-off
# found it shorted to the channel's obstruction (run 11).
set channel_y [expr {$margin_y + $phy_band_height + $row_height}]
foreach lane [lsort -integer [dict keys $channels]] {
  set inst [dict get $channels $lane]
  place_macro -macro_name [$inst getName] -location [list [expr {$row_x + $lane * $pitch}] $channel_y] -orientation R0
}
set row_end [expr {$row_x + ($lanes - 1) * $pitch + $channel_width}]

# SRAM ROW
# Bank pair k sits over the k-th eighth of the core. Its current SRAM is mirrored so that both pin edges face one
# narrow gap in the middle of the pair, and the row is flush with the north core edge. Both are flipped upside down,
# so that the clock pins, at the top of the macro in its own orientation, come to the pair's south end beside the
# rows: in run 11 a 45 um wire up the gap to the two 25 fF clock pins took 134 to 138 ps with its buffer at SS, and
# put banks 6 and 7 (routed on M3) 30 ps past hold at FF.
set sram_y [expr {floor(($margin_y + $core_height - $sram_height) / $macro_grid) * $macro_grid}]
set pair_pitch [expr {$core_width / $pair_count}]
set index 0
foreach parent [lsort -dictionary [dict keys $pairs]] {
  set center [expr {$margin_x + ($index + 0.5) * $pair_pitch}]
  set west [snap_up [expr {$center - $sram_pin_gap / 2 - $sram_width}] $macro_grid]
  set east [expr {$west + $sram_width + $sram_pin_gap}]
  # By instance name (u_current, then u_next): a sort of the handles themselves follows their addresses, which put the
  # two SRAMs of a pair either way round from one run to the next.
  set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                 [dict get $pairs $parent]]
  place_macro -macro_name [[lindex $members 0] getName] -location [list $west $sram_y] -orientation R180
  place_macro -macro_name [[lindex $members 1] getName] -location [list $east $sram_y] -orientation MX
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

# ROWS AND TAPS
# Rows are cut around every macro. The x halo is half the channel gap, so no row is left between channels or in the
# gaps of the SRAM row, and those gaps carry wires only. The PHY band's rows, which the cut takes out below the
# channels, are then laid again across the whole core.
cut_rows -halo_width_x [expr {$channel_gap / 2}] -halo_width_y $channel_halo
set core_box [$block getCoreArea]
for {set index 0} {$index < $phy_band_rows} {incr index} {
  set y [expr {int(round(($margin_y + $index * $row_height) * $dbu))}]
  set orient ""
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orient [$row getOrient]
      odb::dbRow_destroy $row
    }
  }
  odb::dbRow_create $block PHY_BAND_ROW_$index $site_master [$core_box xMin] $y $orient HORIZONTAL \
    [expr {[$core_box dx] / [$site_master getWidth]}] [$site_master getWidth]
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [expr {$channel_gap / 2}] -halo_width_y 0

# PHY PORT BUFFERS
# Each PHY port gets one buffer in the band, under the channel pin that it serves. A lane's buffers are dealt to the
# band's rows in pin order, and each takes the free site nearest its pin. phy_clk and the transmit data share one
# cell, so the forwarded clock and its data see the same delay at the edge. The receive inputs take a cell of the same
# width with more delay, for hold in shift mode.
set buffer_master [$db findMaster $phy_buffer_cell]
set input_master [$db findMaster $phy_input_cell]
set buffer_sites [expr {[$buffer_master getWidth] / [$site_master getWidth]}]
if {[$input_master getWidth] != [$buffer_master getWidth]} {
  error "floorplan: $phy_input_cell and $phy_buffer_cell differ in width"
}
set site_dbu [$site_master getWidth]
set band_rows {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $margin_y * $dbu - 1 && $y < $channel_y * $dbu - 1 && [[$row getBBox] xMin] <= $row_x * $dbu \
        && [[$row getBBox] xMax] >= $row_end * $dbu} {
    lappend band_rows $row
  }
}
if {[llength $band_rows] != $phy_band_rows} {
  error "floorplan: [llength $band_rows] rows under the channels, expected $phy_band_rows"
}
set band_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $band_rows]

# Sites taken in each row, by site index from the row's origin
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach row $band_rows {
    if {[$box yMin] == [[$row getBBox] yMin]} {
      set origin [[$row getBBox] xMin]
      for {set site [expr {([$box xMin] - $origin) / $site_dbu}]} {$site * $site_dbu + $origin < [$box xMax]} {incr site} {
        dict set taken $row $site 1
      }
    }
  }
}

proc free_run {taken row first count} {
  for {set site $first} {$site < $first + $count} {incr site} {
    if {[dict exists $taken $row $site]} {
      return 0
    }
  }
  return 1
}

set buffer_count 0
foreach lane [lsort -integer [dict keys $channels]] {
  set channel [dict get $channels $lane]
  set pins {}
  foreach iterm [$channel getITerms] {
    if {[string match phy_* [[$iterm getMTerm] getName]]} {
      lappend pins [list [[$iterm getBBox] xCenter] $iterm]
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry pin_x iterm
    set port_net [$iterm getNet]
    set bterm [lindex [$port_net getBTerms] 0]
    set name [regsub -all {[][]} [$bterm getName] _]
    set inner_net [odb::dbNet_create $block ${name}_inner]
    $iterm disconnect
    $iterm connect $inner_net
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [odb::dbInst_create $block $input_master ${name}_buffer]
    } else {
      set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $port_net
    }
    $port_net setDoNotTouch 1
    $buffer setDoNotTouch 1

    set row [lindex $band_rows [expr {$index % $phy_band_rows}]]
    set origin [[$row getBBox] xMin]
    set wanted [expr {int(round(($pin_x - $origin) / double($site_dbu) - $buffer_sites / 2.0))}]
    set site ""
    for {set offset 0} {$offset < 400} {incr offset} {
      foreach candidate [list [expr {$wanted + $offset}] [expr {$wanted - $offset}]] {
        if {[free_run $taken $row $candidate $buffer_sites]} {
          set site $candidate
          break
        }
      }
      if {$site ne ""} {
        break
      }
    }
    if {$site eq ""} {
      error "floorplan: no room in the band for [$buffer getName]"
    }
    for {set taken_site $site} {$taken_site < $site + $buffer_sites} {incr taken_site} {
      dict set taken $row $taken_site 1
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation [expr {$origin + $site * $site_dbu}] [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    incr index
    incr buffer_count
  }
}
puts "floorplan: $buffer_count PHY port buffers in $phy_band_rows rows under the channels"

# The band is left to the PHY buffers in global placement. Later repair may still place cells there.
create_blockage -soft -region [list [expr {$row_x - $channel_gap / 2}] $margin_y [expr {$row_end + $channel_gap / 2}] $channel_y]

# TIE CELLS
# Synthesis leaves one tie cell for each constant, serving loads across the die. Each load gets its own here, and
# global placement puts it beside its load.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

write_db $::env(FLOW_OUTPUT)
