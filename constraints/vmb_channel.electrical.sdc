# DRIVERS AND LOADS
# The timing views are written with ::views_without_driver set, because write_timing_model would otherwise fold the
# clock port's driver into every arc and the top would read hold from the channel about 25 ps better than it is.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports phy_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
