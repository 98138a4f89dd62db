# a net with a 20 um wire on li1, which the floorplan check must refuse
# usage: SDT_ODB=IN SDT_MUTATED=OUT openroad -no_init -no_splash -exit tests/cases/li1_wire.tcl

read_db $::env(SDT_ODB)
set block [ord::get_db_block]
set li1 [[ord::get_db_tech] findLayer li1]

set net [odb::dbNet_create $block li1_case]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $li1 ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 120000 100000
$encoder end
write_db $::env(SDT_MUTATED)
