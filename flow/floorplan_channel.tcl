source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pins.tcl

# CORE SIZE
# Utilization is the scan netlist's cell area over the core, and the fixed outline must also hold every PHY pin on
# the south edge at two tracks' pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set pin_pitch [expr {2 * [[[ord::get_db_tech] findLayer $pin_layer] getPitch] / double($dbu)}]
set pin_width [expr {([llength [get_ports phy_*]] + 8) * $pin_pitch + 2.0}]
if {$core_width < $pin_width} {
  error "floorplan: a core of $core_width um does not hold the PHY pins ($pin_width um)"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# PHY PINS, SOUTH EDGE
# Receive pins take the west half and transmit pins the east half, each in bit order from west to east,
# so that the receive path runs north up the west half and the transmit path south down the east half.
set middle [expr {$die_width / 2.0}]
set clock_slot 1.0
place_pin_groups south $pin_layer [list [port_names {phy_rx_data* phy_rx_valid}]] $margin_x [expr {$middle - $clock_slot}]
place_pin_groups south $pin_layer [list [port_names phy_clk]] [expr {$middle - $clock_slot}] [expr {$middle + $clock_slot}]
place_pin_groups south $pin_layer [list [port_names {phy_tx_data* phy_tx_valid}]] [expr {$middle + $clock_slot}] [expr {$die_width - $margin_x}]

# TOP PORTS, NORTH EDGE
# Requests and configuration leave the receive side and responses and squash notices enter the transmit side.
set north_groups {}
foreach group $north_pin_groups {
  lappend north_groups [port_names $group]
}
place_pin_groups north $pin_layer $north_groups $margin_x [expr {$die_width - $margin_x}]

# DENSITY LIMIT BESIDE THE PHY PINS
# The PHY registers, gearboxes and CRC sit in the south band, where every PHY wire enters, so cells there are capped
# below the channel's average to leave room for routing.
set band_top [expr {$margin_y + $phy_band_fraction * $core_height}]
create_blockage -region [list $margin_x $margin_y [expr {$margin_x + $core_width}] $band_top] -max_density $phy_band_density

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $::env(FLOW_OUTPUT)
