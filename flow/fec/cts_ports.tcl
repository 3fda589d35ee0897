# Long port nets buffered along their own path
#
# The placement's repairs leave the long nets from the south pins to the
# engines' scan ports and to the reset synchronizers with chains of buffers
# stacked in one spot and detours of up to 200 um (scan_in[55] of
# fec-route-14 ran 80 um west of its pin and back). Each such net keeps its
# port buffer, loses the rest of its buffers, and gets a chain of its own
# every port_buffer_step along an L from the pin to each side's loads:
# first along the pin's edge, then straight to the loads.

proc port_net_buffers {net direction} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            if {$direction eq "in" && [$iterm isInputSignal]} {
                lappend found $inst
                lappend frontier [[$inst findITerm Y] getNet]
            } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
                lappend found $inst
                lappend frontier [[$inst findITerm A] getNet]
            }
        }
    }
    return $found
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# points every port_buffer_step along a path of straight legs
proc path_points {vertices} {
    set points {}
    set carried 0.0
    foreach start [lrange $vertices 0 end-1] end [lrange $vertices 1 end] {
        lassign $start sx sy
        lassign $end ex ey
        set length [expr {abs($ex - $sx) + abs($ey - $sy)}]
        set at [expr {$::port_buffer_step - $carried}]
        while {$at < $length} {
            lappend points [list [expr {$sx + ($ex - $sx) * $at / $length}] [expr {$sy + ($ey - $sy) * $at / $length}]]
            set at [expr {$at + $::port_buffer_step}]
        }
        set carried [expr {$length - ($at - $::port_buffer_step)}]
    }
    return $points
}

# A chain must not cross a macro, whose rows hold no buffer; a net whose
# every path crosses one keeps its buffers.
proc macro_boxes {} {
    set boxes {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return $boxes
}

proc points_clear {points} {
    foreach point $points {
        lassign $point x y
        foreach box $::port_macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
                return 0
            }
        }
    }
    return 1
}

# A target on a macro's edge (an engine's pin) moves off the macro by the
# edge inset, so that the last leg runs beside it.
proc off_macros {point} {
    lassign $point x y
    foreach box $::port_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
            set moves [list [list [expr {$x0 - $::port_edge_inset}] $y] [list [expr {$x1 + $::port_edge_inset}] $y] \
                [list $x [expr {$y0 - $::port_edge_inset}]] [list $x [expr {$y1 + $::port_edge_inset}]]]
            set distances [lmap move $moves {expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}}]
            return [lindex $moves [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
        }
    }
    return $point
}

# The L runs first along the pin's edge or first away from it. Where both
# cross a macro, the path keeps along the edge to the die's side nearest the
# target, runs up that side and then across to the target.
proc clear_path {from to edge} {
    set to [off_macros $to]
    lassign $from x0 y0
    lassign $to x1 y1
    set die [[block] getDieArea]
    set inset $::port_edge_inset
    if {$edge in {south north}} {
        set side_x [expr {$x1 < [microns [$die xMax]] / 2 ? [microns [$die xMin]] + $inset : [microns [$die xMax]] - $inset}]
        set options [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to] \
            [list $from [list $side_x $y0] [list $side_x $y1] $to]]
    } else {
        set side_y [expr {$y1 < [microns [$die yMax]] / 2 ? [microns [$die yMin]] + $inset : [microns [$die yMax]] - $inset}]
        set options [list [list $from [list $x0 $y1] $to] [list $from [list $x1 $y0] $to] \
            [list $from [list $x0 $side_y] [list $x1 $side_y] $to]]
    }
    foreach vertices $options {
        set points [path_points $vertices]
        if {[points_clear $points]} {
            return [list 1 $points]
        }
    }
    return [list 0 {}]
}

proc pin_edge {bterm} {
    lassign [iterm_point_of_bterm $bterm] x y
    set die [[block] getDieArea]
    set distances [dict create \
        west [expr {$x - [microns [$die xMin]]}] east [expr {[microns [$die xMax]] - $x}] \
        south [expr {$y - [microns [$die yMin]]}] north [expr {[microns [$die yMax]] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc iterm_point_of_bterm {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# leaf loads of an input port, or the leaf driver of an output, behind the
# buffers of its net
proc port_net_ends {bterm direction} {
    set ends {}
    set frontier [list [$bterm getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set buffer [string match BUF* [[$inst getMaster] getName]]
            if {$direction eq "in" && [$iterm isInputSignal]} {
                if {$buffer} {
                    lappend frontier [[$inst findITerm Y] getNet]
                } else {
                    lappend ends $iterm
                }
            } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
                if {$buffer} {
                    lappend frontier [[$inst findITerm A] getNet]
                } else {
                    lappend ends $iterm
                }
            }
        }
    }
    return $ends
}

set die [[block] getDieArea]
set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set port_macro_boxes [macro_boxes]
set port_chain_count 0
set port_chain_buffers 0
set port_chains_blocked 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $port_nets_skipped} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    set ends [port_net_ends $bterm $direction]
    set buffers [port_net_buffers $net $direction]
    if {![llength $buffers] || ![llength $ends] || [llength $ends] > $port_net_loads
            || ($direction eq "out" && [llength $ends] != 1) || [llength [$net getITerms]] != 1} {
        continue
    }
    if {[llength [lmap inst $buffers {if {[$inst isDoNotTouch]} {set inst} else continue}]]} {
        continue
    }
    set pin [iterm_point_of_bterm $bterm]
    set far 0
    foreach iterm $ends {
        lassign [iterm_point $iterm] x y
        if {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1]) > $port_net_reach} {
            set far 1
        }
    }
    if {!$far} {
        continue
    }
    set edge [pin_edge $bterm]
    lassign $pin px py
    switch $edge {
        south {set py [expr {$py + $port_edge_inset}]}
        north {set py [expr {$py - $port_edge_inset}]}
        west  {set px [expr {$px + $port_edge_inset}]}
        east  {set px [expr {$px - $port_edge_inset}]}
    }
    set start [list $px $py]
    set paths {}
    set clear 1
    if {$direction eq "out"} {
        lassign [clear_path $start [iterm_point [lindex $ends 0]] $edge] clear points
        set paths [list out $points]
    } else {
        set sides [dict create]
        foreach iterm $ends {
            lassign [iterm_point $iterm] x y
            dict lappend sides [expr {$x < $middle ? "west" : "east"}] $iterm
        }
        dict for {side iterms} $sides {
            set xs [lmap iterm $iterms {lindex [iterm_point $iterm] 0}]
            set ys [lmap iterm $iterms {lindex [iterm_point $iterm] 1}]
            set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            lassign [clear_path $start $target $edge] side_clear points
            set clear [expr {$clear && $side_clear}]
            lappend paths $side [list $iterms $points]
        }
    }
    if {!$clear} {
        puts "port net [$bterm getName]: every path crosses a macro, buffers kept"
        incr port_chains_blocked
        continue
    }

    # The port's own buffer stays, beside the pin, and the chains start a
    # little inside the edge.
    set port_buffer [lindex $buffers 0]
    set rest [lrange $buffers 1 end]
    if {[llength $rest]} {
        remove_buffers [lmap inst $rest {$inst getName}]
    }
    $port_buffer setLocation [dbu $px] [dbu $py]
    set name [string map {[ _ ] {}} [$bterm getName]]

    if {$direction eq "out"} {
        # the buffer nearest the port first, each later one in front of it
        set loads [get_pins [$port_buffer getName]/A]
        set index 0
        foreach point [dict get $paths out] {
            set inst [insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads -location $point \
                -buffer_name portbuf_${name}_$index -net_name portnet_${name}_$index]
            set loads [get_pins [get_full_name $inst]/A]
            incr index
            incr port_chain_buffers
        }
        incr port_chain_count
        continue
    }

    # a chain for each side of the die's middle, the buffer nearest the
    # loads first and each later one in front of it
    dict for {side entry} $paths {
        lassign $entry iterms points
        set loads [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set index 0
        foreach point [lreverse $points] {
            set inst [insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads -location $point \
                -buffer_name portbuf_${name}_${side}_$index -net_name portnet_${name}_${side}_$index]
            set loads [get_pins [get_full_name $inst]/A]
            incr index
            incr port_chain_buffers
        }
    }
    incr port_chain_count
}
puts "port nets: $port_chain_count buffered along their path with $port_chain_buffers buffers, $port_chains_blocked left as they were, their paths crossing a macro"
detailed_placement
