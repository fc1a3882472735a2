# Bad input for the floorplan check's routing-layer item: a copy of a routed database in which one signal net
# is rerouted with a segment on M8. The check must fail that item on the copy.
# Usage: SOURCE_DB=build/final/alshain_xhci.odb BAD_DB=/tmp/bad.odb openroad -no_init -exit tests/cases/wire_on_m8.tcl
#        CHECK_DB=/tmp/bad.odb openroad -no_init -exit scripts/check_floorplan.tcl
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set m8 [[[ord::get_db] getTech] findLayer M8]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { set victim $net; break }
}
odb::dbWire_destroy [$victim getWire]
set wire [odb::dbWire_create $victim]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m8 ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 110000 100000
$encoder end
puts "bad: [$victim getName] now has a wire on M8"
write_db $::env(BAD_DB)
