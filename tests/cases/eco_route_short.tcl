read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SUPPLY PLATE
# A VSS plate on M3 and M4, 3 um square at the centre of the core, over placed and routed cells. Every net there
# that needs M3 or M4 to reach its pins is shorted to VSS or left with spacing faults, so the ECO stage must fail on
# its router's report.
set core [$block getCoreArea]
set half [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set plate [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach layer {M3 M4} {
  odb::dbSBox_create $plate [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}] NONE
}

write_db $::env(FLOW_OUTPUT)
