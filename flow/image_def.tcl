source $::env(FLOW_DIR)/load.tcl
write_def $::env(FLOW_OUTPUT)

# KLayout reads the DEF with the same LEF files, listed beside it.
set lefs [open [file rootname $::env(FLOW_OUTPUT)].lefs w]
puts $lefs [join [concat [list $tech_lef] $cell_lefs [list $sram_lef] $block_lefs] "\n"]
close $lefs
