read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# DESTROYED WIRE
# The routed signal net with the most pins loses its wires and its guides, so no stage will route it again and the
# ECO stage must fail on an unrouted net.
set victim NULL
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {$victim eq "NULL" || [llength [$net getITerms]] > [llength [$victim getITerms]]} {
    set victim $net
  }
}
puts "eco_route_open: [$victim getName] with [llength [$victim getITerms]] pins loses its wires and guides"
odb::dbWire_destroy [$victim getWire]
$victim clearGuides

write_db $::env(FLOW_OUTPUT)
