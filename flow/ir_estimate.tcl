# Static IR drop of a placed level, an estimate before the clock tree
#
# Cells and SRAMs take Liberty power at an input activity of 0.2, and each
# SRAM draws the power that the requirements give it on top. The block is fed
# over its supply pins (the top straps), so the figure is the level's own
# share of the drop.

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 3_3_place
estimate_parasitics -placement

set_power_activity -input -activity 0.2
set scene [sta::cmd_scene]
set level_watts [lindex [sta::design_power $scene] 3]

# Each SRAM draws the locked figure on top of its Liberty power. Sign-off
# counts it so: its run of tile_engine-9 gave each fakeram_256x128 3.8 mW from
# Liberty and added the 5 mW.
foreach {master watts} {fakeram7_256x256 0.008 fakeram_256x128 0.005 fakeregfile_128x64 0.003} {
    foreach inst [instances_of $master] {
        set liberty_watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
        set level_watts [expr {$level_watts + $watts}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty_watts + $watts}]
    }
}

# Hardened engines draw their own estimate at their supply pins. Their timing
# views carry no power, so without this the top's figure leaves them out.
if {[info exists engine_master]} {
    if {![info exists ::env(ENGINE_POWER)] || ![file exists $::env(ENGINE_POWER)]} {
        error "ir_estimate: no engine power report (ENGINE_POWER); run the engine's estimate first"
    }
    set engine_watts {}
    set report [open $::env(ENGINE_POWER)]
    foreach line [split [read $report] \n] {
        if {[regexp {^level_power_w\s+(\S+)$} $line -> watts]} {
            set engine_watts $watts
        }
    }
    close $report
    if {![string is double -strict $engine_watts] || $engine_watts <= 0} {
        error "ir_estimate: no level_power_w in $::env(ENGINE_POWER)"
    }
    foreach inst [instances_of $engine_master] {
        set view_watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
        set level_watts [expr {$level_watts - $view_watts + $engine_watts}]
        set_pdnsim_inst_power -inst [$inst getName] -power $engine_watts
    }
    puts [format "engines: %d at %.4f W each, from %s" [llength [instances_of $engine_master]] $engine_watts $::env(ENGINE_POWER)]
}

# the power drawn, for the level that holds this one
set power_report [open $report_dir/3_3_place.power w]
puts $power_report [format "level_power_w %.6f" $level_watts]
close $power_report
puts [format "level power: %.4f W" $level_watts]

foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $report_dir/3_3_place.$net.voltage.csv
}
