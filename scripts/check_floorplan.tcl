# Floorplan and scan check of a placed level against the plan's targets
#
# Reads the placed checkpoint, the level's layout settings and the scan chain
# list. A case file (FLOORPLAN_CASE) may change settings or the design after
# they are read, to show that the check fails.

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/common.tcl
source flow/settings/$level.tcl
read_db $build_dir/3_3_place.odb
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
    source $::env(FLOORPLAN_CASE)
}

# targets
set engine_utilization 66.0
set utilization_band 2.0
set engine_channel_max 10.0
set chain_max 500
set intake_chain_max 499
set pin_facing_space 4.0
set loop_fence_gap_max 5.0
set eco_cells 60
set eco_cell_area 0.35
array set top_layer {tile_engine M6 fec M7}
array set pin_edges {
    fec {{shot_*} west {dose_*} east {ring_*} north {clk} south {rst_n} south {scan_*} south}
    tile_engine {{*} west}
}
array set macro_orientations {
    fakeram* {R0 MY}
    fakeregfile* {R0 MY}
    tile_engine {R0 MY MX R180}
}

set failures 0
proc verdict {ok item text} {
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr ::failures
    }
}

proc box_list {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set die [box_list [[block] getDieArea]]
set core [box_list [[block] getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

set macros {}
set cells {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# utilization of the engine: cells, taps and macros over the core
if {$level eq "tile_engine"} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} {
            continue
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    lassign $core x0 y0 x1 y1
    set utilization [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
    verdict [expr {abs($utilization - $engine_utilization) <= $utilization_band}] utilization \
        [format "%.1f%% (target %.0f%% within %.0f)" $utilization $engine_utilization $utilization_band]
}

# channels between the engines at the top
if {$level eq "fec"} {
    set engines [lmap inst $macros {expr {[[$inst getMaster] getName] eq "tile_engine" ? $inst : [continue]}}]
    verdict [expr {[llength $engines] == 4}] engines "[llength $engines] placed"
    set widest 0.0
    set channels 0
    foreach a $engines {
        foreach b $engines {
            if {$a eq $b} continue
            lassign [box_list [$a getBBox]] ax0 ay0 ax1 ay1
            lassign [box_list [$b getBBox]] bx0 by0 bx1 by1
            if {$bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                set widest [expr {max($widest, $bx0 - $ax1)}]
                incr channels
            }
            if {$by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1} {
                set widest [expr {max($widest, $by0 - $ay1)}]
                incr channels
            }
        }
    }
    verdict [expr {$channels == 4 && $widest <= $engine_channel_max}] engine_channels \
        [format "%d channels, widest %.2f um (at most %.0f)" $channels $widest $engine_channel_max]
}

# macros: orientation, keep-out and the space that their pin edge faces
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orientation [$inst getOrient]
    set allowed {}
    foreach {pattern orientations} [array get macro_orientations] {
        if {[string match $pattern $master]} {
            set allowed $orientations
        }
    }
    verdict [expr {$orientation in $allowed}] orientation/$name "$orientation (allowed: $allowed)"

    set box [box_list [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set halo [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    set intruders 0
    foreach cell $cells {
        if {[overlap [box_list [$cell getBBox]] $halo]} {
            incr intruders
        }
    }
    verdict [expr {$intruders == 0}] keepout/$name "$intruders cells within $macro_halo um"

    # the pin edge is the side nearest the mean of the signal pins
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + [microns [$pin_box xMin]] + [microns [$pin_box xMax]]}]
        set sum_y [expr {$sum_y + [microns [$pin_box yMin]] + [microns [$pin_box yMax]]}]
        incr pins 2
    }
    set px [expr {$sum_x / $pins}]
    set py [expr {$sum_y / $pins}]
    set gaps [list west [expr {$px - $x0}] east [expr {$x1 - $px}] south [expr {$py - $y0}] north [expr {$y1 - $py}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    switch $edge {
        west  {set strip [list [expr {$x0 - $pin_facing_space}] $y0 $x0 $y1]}
        east  {set strip [list $x1 $y0 [expr {$x1 + $pin_facing_space}] $y1]}
        south {set strip [list $x0 [expr {$y0 - $pin_facing_space}] $x1 $y0]}
        north {set strip [list $x0 $y1 $x1 [expr {$y1 + $pin_facing_space}]]}
    }
    lassign $strip sx0 sy0 sx1 sy1
    set blocked [expr {$sx0 < $die_x0 || $sy0 < $die_y0 || $sx1 > $die_x1 || $sy1 > $die_y1}]
    foreach other $macros {
        if {$other ne $inst && [overlap [box_list [$other getBBox]] $strip]} {
            set blocked 1
        }
    }
    verdict [expr {!$blocked}] pin_edge/$name "pins face $edge, [expr {$blocked ? "onto a macro or the die edge" : "into a channel"}]"
}

# pin sides
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set wanted {}
    foreach {pattern edge} $pin_edges($level) {
        if {$wanted eq {} && [string match $pattern $name]} {
            set wanted $edge
        }
    }
    lassign [box_list [$bterm getBBox]] x0 y0 x1 y1
    set sides {}
    if {$x0 <= $die_x0} { lappend sides west }
    if {$x1 >= $die_x1} { lappend sides east }
    if {$y0 <= $die_y0} { lappend sides south }
    if {$y1 >= $die_y1} { lappend sides north }
    if {$wanted ni $sides} {
        verdict 0 pin_side/$name "on [expr {$sides eq {} ? "no edge" : $sides}], wanted $wanted"
    } else {
        lappend pins_on($wanted) $name
    }
}
foreach edge [lsort [array names pins_on]] {
    verdict 1 pin_side/$edge "[llength $pins_on($edge)] pins"
}

# threshold mix: SLVT in at most a quarter of the cells, taps left out
set slvt_max 25.0
array set flavour_count {L 0 R 0 SL 0}
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        incr flavour_count($flavour)
    }
}
set counted [expr {$flavour_count(L) + $flavour_count(R) + $flavour_count(SL)}]
set slvt_share [expr {100.0 * $flavour_count(SL) / $counted}]
verdict [expr {$slvt_share <= $slvt_max}] slvt_share [format "%.1f%% of %d cells (LVT %d, RVT %d, SLVT %d; at most %.0f%%)" \
    $slvt_share $counted $flavour_count(L) $flavour_count(R) $flavour_count(SL) $slvt_max]

# routing layers
verdict [expr {$max_routing_layer eq $top_layer($level)}] routing_layers \
    "$min_routing_layer to $max_routing_layer (top layer $top_layer($level))"

# scan chains
set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set file [open $build_dir/scan_chains.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain domain scan_in scan_out position name
    incr chain_length($chain)
    set inst [[block] findInst $name]
    lassign [box_list [$inst getBBox]] x0
    set chain_x($chain) [expr {[info exists chain_x($chain)] ? $chain_x($chain) + $x0 : $x0}]
}
close $file
set on_chains 0
set longest 0
foreach chain [array names chain_length] {
    incr on_chains $chain_length($chain)
    set longest [expr {max($longest, $chain_length($chain))}]
}
verdict [expr {$on_chains == $scan_flops}] scan_flops "$on_chains of $scan_flops scan flops on [array size chain_length] chains"
verdict [expr {$longest <= min($chain_max, $scan_chain_limit)}] chain_length "longest $longest (at most [expr {min($chain_max, $scan_chain_limit)}])"

# each engine's chains reach the top's scan ports, through repair buffers
proc buffered {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc port_behind {net name} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $name} {
                return 1
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || ![buffered $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
proc port_ahead {net name} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $name} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [buffered $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}
if {$level eq "fec"} {
    foreach {instance base} $engine_scan_base {
        set inst [[block] findInst $instance]
        set joined 0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {![regexp {^scan_(in|out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> direction index]} continue
            incr pins
            set port "scan_${direction}\[[expr {$base + $index}]\]"
            if {$direction eq "in"} {
                incr joined [port_behind [$iterm getNet] $port]
            } else {
                incr joined [port_ahead [$iterm getNet] $port]
            }
        }
        verdict [expr {$pins > 0 && $joined == $pins}] engine_chains/$instance "$joined of $pins scan pins on ports from $base"
    }
}

# one chain near the intake, at the west edge, keeps room for the ECO's flop
if {$level eq "fec"} {
    set westmost {}
    foreach chain [array names chain_length] {
        set mean_x [expr {$chain_x($chain) / $chain_length($chain)}]
        if {$westmost eq {} || $mean_x < $west_x} {
            set westmost $chain
            set west_x $mean_x
        }
    }
    verdict [expr {$chain_length($westmost) <= $intake_chain_max}] intake_chain \
        [format "chain %s at x %.0f um holds %d (at most %d)" $westmost $west_x $chain_length($westmost) $intake_chain_max]
}

# the accumulate loop's fence beside the regfiles, with room for the ECO
if {$level eq "fec"} {
    set group [[block] findGroup accumulate_loop]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
        verdict 0 loop_fence "no group accumulate_loop with a region"
    } else {
        set region [$group getRegion]
        set fence [box_list [lindex [$region getBoundaries] 0]]
        lassign $fence fx0 fy0 fx1 fy1
        set outside 0
        foreach inst [$group getInsts] {
            lassign [box_list [$inst getBBox]] x0 y0 x1 y1
            if {$x0 < $fx0 - 1e-6 || $y0 < $fy0 - 1e-6 || $x1 > $fx1 + 1e-6 || $y1 > $fy1 + 1e-6} {
                incr outside
            }
        }
        set used 0.0
        foreach inst [[block] getInsts] {
            lassign [box_list [$inst getBBox]] x0 y0 x1 y1
            if {$x1 > $fx0 && $x0 < $fx1 && $y1 > $fy0 && $y0 < $fy1} {
                set used [expr {$used + (min($x1, $fx1) - max($x0, $fx0)) * (min($y1, $fy1) - max($y0, $fy0))}]
            }
        }
        set free [expr {($fx1 - $fx0) * ($fy1 - $fy0) - $used}]
        set nearest 1e9
        set farthest -1e9
        foreach inst [instances_of fakeregfile*] {
            set gap [expr {[microns [[$inst getBBox] xMin]] - $fx1}]
            set nearest [expr {min($nearest, $gap)}]
            set farthest [expr {max($farthest, $gap)}]
        }
        verdict [expr {[$region getRegionType] eq "EXCLUSIVE" && $outside == 0 && [llength [$group getInsts]] > 0}] loop_fence \
            [format "%d cells, %d outside the fence %.1f %.1f %.1f %.1f" [llength [$group getInsts]] $outside {*}$fence]
        verdict [expr {$nearest >= 0 && $farthest <= $loop_fence_gap_max}] loop_fence_place \
            [format "%.1f to %.1f um west of the regfiles (at most %.1f)" $nearest $farthest $loop_fence_gap_max]
        verdict [expr {$free >= $eco_cells * $eco_cell_area}] loop_fence_room \
            [format "%.1f um2 free (the ECO's %d cells need %.1f)" $free $eco_cells [expr {$eco_cells * $eco_cell_area}]]
    }
}

puts "floorplan check of $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
