# Top clock tree: a trunk of our own through the engine channels, and trees
# below its taps by the tree builder

# regions of the floorplan, from the engines' placed outlines
proc engine_array {} {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst [instances_of $::engine_master] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [microns [$box xMin]])}]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    return [list $x0 $y0 $x1 $y1]
}
lassign [engine_array] array_x0 array_y0 array_x1 array_y1
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set channel_x [expr {($array_x0 + $array_x1) / 2}]
set channel_y [expr {($array_y0 + $array_y1) / 2}]
set third [expr {($array_x1 - $array_x0) / 3}]
set field_band [expr {$engine_band / 2}]
set west_band_x [expr {$array_x0 - $field_band}]
set east_band_x [expr {$array_x1 + $field_band}]
set north_band_y [expr {($array_y1 + $core_y1) / 2}]
set south_band_y [expr {($array_y0 + $core_y0) / 2}]
set field_split_low [expr {$array_y0 + ($array_y1 - $array_y0) / 3}]
set field_split_high [expr {$array_y1 - ($array_y1 - $array_y0) / 3}]

# Sinks are shared out to taps by region: three in each field and three in
# each band, so that no tree below a tap has to cross an engine.
proc region_of {x y} {
    if {$x < $::array_x0 || $x > $::array_x1} {
        set side [expr {$x < $::array_x0 ? "west" : "east"}]
        if {$y < $::field_split_low} {
            return ${side}_south
        } elseif {$y < $::field_split_high} {
            return ${side}_middle
        }
        return ${side}_north
    }
    if {$y > $::array_y1 || $y < $::array_y0} {
        set band [expr {$y > $::array_y1 ? "north" : "south"}]
    } else {
        # the channels between the engines hold few sinks
        set band [expr {$y > $::channel_y ? "north" : "south"}]
    }
    set part [expr {min(2, int(($x - $::array_x0) / $::third))}]
    return ${band}_[lindex {west middle east} $part]
}

# tap of each region: on the engine band for the fields, in the middle of
# its third for the bands
proc tap_point {region} {
    lassign [split $region _] where part
    switch $where {
        west - east {
            set x [expr {$where eq "west" ? $::west_band_x : $::east_band_x}]
            set y [dict get [dict create \
                south [expr {($::array_y0 + $::field_split_low) / 2}] \
                middle $::channel_y \
                north [expr {($::field_split_high + $::array_y1) / 2}]] $part]
        }
        north - south {
            set x [expr {$::array_x0 + ([lsearch {west middle east} $part] + 0.5) * $::third}]
            set y [expr {$where eq "north" ? $::north_band_y : $::south_band_y}]
        }
    }
    return [list $x $y]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {master name x y input output} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# clock gates copied per region and square of clock_gate_span
# A gate whose registers lie in several regions or squares gets a copy in
# each, at the middle of its registers there, so that each gated tree stays
# small and inside its region.
proc gate_group {x y} {
    return [region_of $x $y]_[expr {int($x / $::clock_gate_span)}]_[expr {int($y / $::clock_gate_span)}]
}
set gate_copies 0
set gated_nets {}
foreach inst [[block] getInsts] {
    if {![is_clock_gate $inst]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set groups [dict create]
    foreach load [loads_of $output] {
        dict lappend groups [gate_group {*}[inst_centre [$load getInst]]] $load
    }
    set first 1
    foreach region [lsort [dict keys $groups]] {
        set loads [dict get $groups $region]
        set xs [lmap load $loads {lindex [inst_centre [$load getInst]] 0}]
        set ys [lmap load $loads {lindex [inst_centre [$load getInst]] 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        if {$first} {
            set first 0
            $inst setLocation [dbu $x] [dbu $y]
            lappend gated_nets $output
            continue
        }
        incr gate_copies
        set copy [odb::dbInst_create [block] [$inst getMaster] [$inst getName]_$region]
        $copy setLocation [dbu $x] [dbu $y]
        $copy setPlacementStatus PLACED
        foreach pin {CLK ENA SE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        set net [clock_net [$output getName]_$region]
        [$copy findITerm GCLK] connect $net
        foreach load $loads {
            $load disconnect
            $load connect $net
        }
        lappend gated_nets $net
    }
}
puts "clock gates: $gate_copies copies, [llength $gated_nets] gated nets"
detailed_placement

# trees behind the gates first, so that the trees below the taps see their
# latency and take the gates early by it
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -root_buf $clock_root_buffer \
    -buf_list $clock_buffers -max_skew $clock_max_skew

# trunk
# Buffers every trunk_step or less along channel paths: from the clock pin
# east along the south band to the vertical channel, up it to the crossing
# of the channels, and from there along the channels to the band points and
# the taps.
proc trunk {input name points} {
    set net $input
    set index 0
    lassign [lindex $points 0] x y
    foreach point [lrange $points 1 end] {
        lassign $point next_x next_y
        set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set steps [expr {max(1, int(ceil($length / $::trunk_step)))}]
        for {set step 1} {$step <= $steps} {incr step} {
            set bx [expr {$x + ($next_x - $x) * $step / double($steps)}]
            set by [expr {$y + ($next_y - $y) * $step / double($steps)}]
            set output [clock_net clknet_trunk_${name}_$index]
            new_buffer $::clock_root_buffer clkbuf_trunk_${name}_$index $bx $by $net $output
            set net $output
            incr index
        }
        set x $next_x
        set y $next_y
    }
    return $net
}

set clock_port_net [[[block] findBTerm $clock_port] getNet]
set port_box [[lindex [[[block] findBTerm $clock_port] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# sinks of the port net, taken off it before the trunk joins it
set sinks [loads_of $clock_port_net]
foreach iterm $sinks {
    $iterm disconnect
}

set south_middle [trunk $clock_port_net south [list [list $port_x $port_y] [list $port_x $south_band_y] [list $channel_x $south_band_y]]]
set centre [trunk $south_middle centre [list [list $channel_x $south_band_y] [list $channel_x $channel_y]]]
set north_middle [trunk $centre north [list [list $channel_x $channel_y] [list $channel_x $north_band_y]]]
set west_band [trunk $centre west [list [list $channel_x $channel_y] [list $west_band_x $channel_y]]]
set east_band [trunk $centre east [list [list $channel_x $channel_y] [list $east_band_x $channel_y]]]

# The south band's taps hang on a trunk of their own from the centre back
# down the channel, like the north band's. Fed from the band point, they
# stood 210 ps ahead of the rest at FF and took 17 pad buffers each, whose
# delay grows more than the trunks' wires from FF to SS and after routing
# (south_middle 83 ps after the mean at SS in fec-36).
set south_return [trunk $centre south_return [list [list $channel_x $channel_y] [list $channel_x $south_band_y]]]

set feeds [dict create]
foreach band {south north} middle [list $south_return $north_middle] {
    set y [expr {$band eq "south" ? $south_band_y : $north_band_y}]
    foreach part {west middle east} {
        lassign [tap_point ${band}_$part] x
        dict set feeds ${band}_$part [trunk $middle ${band}_$part [list [list $channel_x $y] [list $x $y]]]
    }
}
foreach side {west east} feed [list $west_band $east_band] {
    set x [expr {$side eq "west" ? $west_band_x : $east_band_x}]
    foreach part {south middle north} {
        lassign [tap_point ${side}_$part] -> y
        dict set feeds ${side}_$part [trunk $feed ${side}_$part [list [list $x $channel_y] [list $x $y]]]
    }
}

# Each engine's clock pin has a tap of its own on its field's band, since
# the engine's own tree makes it the latest sink of any region.
set engine_feeds {}
foreach inst [instances_of $engine_master] {
    set iterm [$inst findITerm $clock_port]
    lassign [iterm_centre $iterm] x y
    set side [expr {$x < $channel_x ? "west" : "east"}]
    set feed [expr {$side eq "west" ? $west_band : $east_band}]
    set band_x [expr {$side eq "west" ? $west_band_x : $east_band_x}]
    set net [trunk $feed engine_[$inst getName] [list [list $band_x $channel_y] [list $band_x $y]]]
    lappend engine_feeds [list $inst $net]
}

# each region's sinks on a root net of its own, driven from its tap
set region_roots [dict create]
foreach region [dict keys $feeds] {
    lassign [tap_point $region] x y
    set root [clock_net clknet_region_$region]
    new_buffer $clock_root_buffer clkbuf_region_$region $x $y [dict get $feeds $region] $root
    dict set region_roots $region $root
}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $engine_master} {
        continue
    }
    $iterm connect [dict get $region_roots [region_of {*}[inst_centre $inst]]]
}
foreach entry $engine_feeds {
    lassign $entry inst net
    [$inst findITerm $clock_port] connect $net
}
detailed_placement

set tree_nets [lmap net [dict values $region_roots] {$net getName}]
foreach clock [all_clocks] {
    if {[get_name $clock] ne $clock_port} {
        foreach source [get_property $clock sources] {
            lappend tree_nets [get_full_name [get_nets -of_objects $source]]
        }
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
