# Deliberately wrong engine floorplan for the floorplan check: one routing
# layer too many, a chain limit below the stitched chains, an SRAM turned to
# R180 and the clock pin moved to the north edge.

set max_routing_layer M7
set scan_chain_limit 300

set sram [lindex [instances_of fakeram_256x128] 0]
$sram setPlacementStatus PLACED
$sram setOrient R180

set clock [[block] findBTerm clk]
set layer [[ord::get_db_tech] findLayer M5]
foreach pin [$clock getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $clock]
set top [[[block] getDieArea] yMax]
odb::dbBox_create $pin $layer [dbu 90.0] [expr {$top - [dbu 0.1]}] [dbu 90.024] $top
$pin setPlacementStatus PLACED
