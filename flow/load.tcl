source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
set_thread_count $::env(FLOW_THREADS)

# LIBERTY
# The kit's SIMPLE libraries put timing groups on output pins, which the timer ignores.
suppress_message STA 1212
foreach lib [concat $liberty_files [list $sram_liberty] $block_liberty] {
  read_liberty $lib
}

# DESIGN
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
  read_db $::env(FLOW_INPUT)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $sram_lef] $block_lefs] {
    read_lef $lef
  }
  read_verilog $::env(FLOW_INPUT)
  link_design $design
}
