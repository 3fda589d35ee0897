# Static IR drop of a placed level, an estimate before the clock tree
#
# Cells take Liberty power at an input activity of 0.2, and each SRAM the
# power that the requirements give it. The block is fed over its supply pins
# (the top straps), so the figure is the level's own share of the drop.

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 3_3_place
estimate_parasitics -placement

set_power_activity -input -activity 0.2
foreach {master watts} {fakeram7_256x256 0.008 fakeram_256x128 0.005 fakeregfile_128x64 0.003} {
    foreach inst [instances_of $master] {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
}

foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS
}
