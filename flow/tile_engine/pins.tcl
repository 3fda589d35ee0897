# tile_engine pins
#
# Every port stands on the west edge, which faces the map macros at the top.
# Groups run from north to south in the order of the data flow: tile control
# and the pixel stream in, kernel writes, clock, reset and scan in the middle,
# then the exposure stream out. Pins are spread evenly over the edge.

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 2_3_macros

set groups {
    {tile_start tile_done idle}
    {pixel_valid pixel_hold pixel_data[*]}
    {kernel_valid kernel_index[*] kernel_value[*]}
    {clk rst_n scan_en}
    {scan_in[*] scan_out[*]}
    {out_valid out_hold out_row[*] out_pair[*] out_data[*]}
}

# bus patterns are written as in SDC, name[*]
proc ports_matching {pattern} {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach bterm [[block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return [lsort -dictionary $found]
}

set order {}
foreach group $groups {
    foreach pattern $group {
        lappend order {*}[ports_matching $pattern]
    }
    lappend order {}
}
set placed [llength [lsearch -all -inline -not -exact $order {}]]
if {$placed != [llength [[block] getBTerms]]} {
    error "pin groups name $placed of [llength [[block] getBTerms]] ports"
}

# An empty slot between groups keeps them apart. The pitch is a whole number
# of the layer's tracks.
set die [[block] getDieArea]
set y_top [microns [$die yMax]]
set y_bottom [microns [$die yMin]]
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track [microns [$layer getPitch]]
set margin 5.0
set pitch [expr {floor(($y_top - $y_bottom - 2 * $margin) / ([llength $order] - 1) / $track) * $track}]
set y [expr {$y_top - $margin}]
foreach name $order {
    if {$name ne {}} {
        place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
    }
    set y [expr {$y - $pitch}]
}
puts [format "pins: %d on the west edge at %.3f um" $placed $pitch]

save_checkpoint 2_4_pins
