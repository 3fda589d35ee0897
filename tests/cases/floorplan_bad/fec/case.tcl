# Deliberately wrong fence of the top's accumulate loop for the floorplan
# check: one member moved out, one regfile moved 30 um east of the fence, and
# the fence filled with decap cells so that no room is left for the ECO.

set group [[block] findGroup accumulate_loop]
set box [lindex [[$group getRegion] getBoundaries] 0]
[lindex [$group getInsts] 0] setLocation [dbu 300] [dbu 20]

set regfile [lindex [instances_of fakeregfile*] 0]
lassign [$regfile getLocation] x y
$regfile setPlacementStatus PLACED
$regfile setLocation [expr {$x + [dbu 30]}] $y

set master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
for {set index 0} {$index < 3000} {incr index} {
    set filler [odb::dbInst_create [block] $master fence_filler_$index]
    $filler setLocation [$box xMin] [$box yMin]
    $filler setPlacementStatus PLACED
}
