# fec pins
#
# Shots enter at the west edge beside the intake, dose factors leave at the
# east edge beside the merge, and the ring passes along the north edge. The
# south edge takes the clock and reset in the middle and the scan ports: the
# engines' chains below their engines, the top's own chains between them.
# Each group is centred on its anchor, at a fixed pitch.

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 2_3_macros

# bus patterns are written as in SDC, name[*]
proc ports_matching {pattern} {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach bterm [[block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
            lappend found [$bterm getName]
        }
    }
    return [lsort -dictionary $found]
}

set die [[block] getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# a row of pins centred on a point of an edge, on whole tracks
proc place_row {names edge centre {spacing 0}} {
    set layer_name [expr {$edge in {west east} ? $::pin_layer_horizontal : $::pin_layer_vertical}]
    set track [microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
    set pitch [expr {ceil(max($spacing, $::pin_pitch) / $track) * $track}]
    set position [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        if {$name ne {}} {
            switch $edge {
                west  {set location [list $::die_x0 $position]}
                east  {set location [list $::die_x1 $position]}
                south {set location [list $position $::die_y0]}
                north {set location [list $position $::die_y1]}
            }
            place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
        }
        set position [expr {$position + $pitch}]
    }
}

set middle_x [expr {($die_x0 + $die_x1) / 2}]
set middle_y [expr {($die_y0 + $die_y1) / 2}]

place_row [concat [ports_matching shot_valid] [ports_matching shot_ready] [ports_matching shot_data[*]]] west $middle_y
place_row [concat [ports_matching dose_valid] [ports_matching dose_ready] [ports_matching dose_data[*]]] east $middle_y
place_row [concat [ports_matching ring_clk] [ports_matching ring_rst_n] [ports_matching ring_in_valid] \
    [ports_matching ring_in_data[*]] {} [ports_matching ring_out_valid] [ports_matching ring_out_data[*]]] north $middle_x

# scan pairs: those of an engine go below its column, the free ones in the
# middle
set engine_chains 0
foreach mterm [[[ord::get_db] findMaster $engine_master] getMTerms] {
    if {[string match {scan_in\[*\]} [$mterm getName]]} {
        incr engine_chains
    }
}
set engine_pairs {}
set free_pairs {}
foreach name [ports_matching scan_in[*]] {
    regexp {\[(\d+)\]} $name -> index
    set pair [list scan_in\[$index\] scan_out\[$index\]]
    set engine {}
    foreach {instance base} $engine_scan_base {
        if {$index >= $base && $index < $base + $engine_chains} {
            set engine [[block] findInst $instance]
        }
    }
    if {$engine eq {}} {
        lappend free_pairs $pair
    } else {
        set box [$engine getBBox]
        lappend engine_pairs [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $index $pair]
    }
}
# The upper engines' chains run furthest, up the logic band beside their
# column, so their pins take the outer ends of the row.
set west_pairs {}
set east_pairs {}
foreach item [lsort -real -decreasing -index 1 [lsort -integer -index 2 $engine_pairs]] {
    if {[lindex $item 0] < $middle_x} {
        lappend west_pairs {*}[lindex $item 3]
    }
}
foreach item [lsort -real -index 1 [lsort -integer -index 2 $engine_pairs]] {
    if {[lindex $item 0] >= $middle_x} {
        lappend east_pairs {*}[lindex $item 3]
    }
}
set half [expr {[llength $free_pairs] / 2}]
set south [concat $west_pairs {} [join [lrange $free_pairs 0 $half-1]] {} \
    [ports_matching scan_en] [ports_matching rst_n] [ports_matching clk] {} \
    [join [lrange $free_pairs $half end]] {} $east_pairs]
# The south row spans about the engine array.
set array_width [expr {2 * [microns [[[ord::get_db] findMaster $engine_master] getWidth]]}]
place_row $south south $middle_x [expr {$array_width / [llength $south]}]

set unplaced 0
foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        puts "unplaced pin [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced pins have no place"
}

save_checkpoint 2_4_pins
