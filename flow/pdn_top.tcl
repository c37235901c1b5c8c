source $::env(FLOW_DIR)/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# global_connect passes over cells that are not to be touched, which the PHY port buffers are, so they are freed for
# it. Their supply pins then stay connected through every later stage.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 straps cross the cell rails and the SRAMs' M4 supply pins, M6 straps run wherever no channel is, and the M7
# straps join both and are the top's supply pins. M7 crosses the channels, whose supply pins are on M6.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays break the 45 nm cut spacing, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# CHANNELS
define_pdn_grid -name channel -macro -cells $channel_master -voltage_domains CORE
add_pdn_connect -grid channel -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_OUTPUT)
