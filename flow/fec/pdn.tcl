# fec power grid
#
# M1 and M2 rails under the cells, M5 and M6 straps between the engines, and
# M7 straps over everything, which are the block's supply pins. The engines'
# M6 supply pins join the M7 straps above them. The SRAMs and regfiles bring
# their supply on M4 and join the M5 straps. M7 pairs of 0.544 um every
# 10.8 um and M5 pairs every 2.7 um cover the core. The outer fields, from the
# west and east edges to the far side of the field channels, hold the densest
# logic and get twice as many M5 and M7 pairs. runs/power-grid-2.rst derives
# the pitches.

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 2_5_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# One pair of M7 straps runs down the middle of the channel between the engine
# columns: the rows there have no other way up than their short M6 segments.
set left [[[block] findInst [dict get $engines nw]] getBBox]
set right [[[block] findInst [dict get $engines ne]] getBBox]
set channel_middle [microns [expr {([$left xMax] + [$right xMin]) / 2}]]
set core_x0 [microns [[[block] getCoreArea] xMin]]
set core_x1 [microns [[[block] getCoreArea] xMax]]
set m7_offset [expr {fmod($channel_middle - (2 * 0.544 + 0.128) / 2 - $core_x0, 10.8)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset $m7_offset

# outer fields
set west_field_x1 $core_x1
set east_field_x0 $core_x0
foreach {quadrant pattern} $map_macros {
    foreach inst [instances_of $sram_master] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        set box [$inst getBBox]
        if {$quadrant in {nw sw}} {
            set west_field_x1 [expr {min($west_field_x1, [microns [$box xMin]])}]
        } else {
            set east_field_x0 [expr {max($east_field_x0, [microns [$box xMax]])}]
        }
    }
}
if {$west_field_x1 >= $east_field_x0} {
    error "pdn: no map macros found for the outer fields"
}

# Extra pairs sit halfway between the core grid's own, so the field pitch is
# half the core pitch.
proc field_straps {layer width spacing pitch offset x0 x1} {
    set core_x0 [microns [[[block] getCoreArea] xMin]]
    set first [expr {ceil(($x0 - $core_x0 - $offset) / $pitch) * $pitch + $offset}]
    set count [expr {int(floor(($x1 - $core_x0 - $first - 2 * $width - $spacing) / $pitch)) + 1}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $first \
        -number_of_straps $count
}
foreach {x0 x1} [list $core_x0 $west_field_x1 $east_field_x0 $core_x1] {
    field_straps M5 0.12 0.072 2.7 [expr {0.3 + 1.35}] $x0 $x1
    field_straps M7 0.544 0.128 10.8 [expr {fmod($m7_offset + 5.4, 10.8)}] $x0 $x1
}
puts [format "outer fields: x < %.3f and x > %.3f um" $west_field_x1 $east_field_x0]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 stand 34 nm apart, under the kit's
# 45 nm V6 spacing. A cut pitch of 78 nm both ways leaves 46 nm and fits 28
# cuts under a crossing of the M7 and M6 straps.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name memories -macro -cells [list $sram_master $regfile_master] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# The core's M6 straps stop short of the engines by the halo. Cut at the
# engines' edges they ended 35 nm from the east engines' M6 obstructions.
define_pdn_grid -name engines -macro -cells $engine_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

pdngen

save_checkpoint 2_6_pdn 1
