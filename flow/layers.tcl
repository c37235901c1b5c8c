# ROUTING LAYERS
# Signals route from M2 up to the top layer of the level's own grid, and clocks on M4 to M6, as their estimate
# assumed. M1 holds the cells' pins and rails.
set grid_top 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $grid_top} {
        set grid_top [$layer getRoutingLevel]
      }
    }
  }
}
set signal_layers M2-M$grid_top
set_routing_layers -signal $signal_layers -clock M4-M6
