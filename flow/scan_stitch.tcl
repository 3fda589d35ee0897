# Scan stitch by location
#
# The scan flops of each clock domain are cut into chains of equal length by
# recursive bisection of their placed positions, and each chain runs through
# its part in lanes along the longer side. Chains go to the free scan ports
# in the order in which they lie along the ports' edge. A chain never ends on
# a synchronizer's first stage, nor on a flop that also drives a port.

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 3_1_place_initial

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# clock domain: the clock port behind the flop's clock pin, through buffers,
# inverters and clock gates
array set root_of_net {}
proc clock_root {net} {
    set start $net
    set seen {}
    while {$net ne "NULL"} {
        if {[info exists ::root_of_net($net)]} {
            set root $::root_of_net($net)
            break
        }
        lappend seen $net
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set root [[lindex $ports 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq {}} {
            set root {}
            break
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$inst findITerm A]
        }
        if {$clock_pin eq "NULL"} {
            set root {}
            break
        }
        set net [$clock_pin getNet]
    }
    if {![info exists root]} {
        set root {}
    }
    foreach visited $seen {
        set ::root_of_net($visited) $root
    }
    return $root
}

proc is_flop {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

# the flop whose D input has a flop of another domain in its logic cone, such
# as a synchronizer's first stage or a register that loads a word from the
# other domain behind its enable
proc first_stage {inst domain} {
    set frontier [list [[$inst findITerm D] getNet]]
    set seen [dict create]
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set driver [driver_of $net]
        if {$driver eq {}} {
            continue
        }
        set source [$driver getInst]
        if {[[$source getMaster] isBlock]} {
            continue
        }
        if {[is_flop $source]} {
            if {[clock_root [[$source findITerm CLK] getNet]] ne $domain} {
                return 1
            }
            continue
        }
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
    }
    return 0
}

proc drives_port {inst} {
    set net [[$inst findITerm QN] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# recursive bisection into parts of equal count
proc bisect {flops parts} {
    if {$parts == 1} {
        return [list $flops]
    }
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [center $flop] x y
        lappend xs $x
        lappend ys $y
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach flop $flops {
        lassign [center $flop] x y
        lappend keyed [list [expr {$wide ? $x : $y}] $flop]
    }
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set first [expr {$parts / 2}]
    set cut [expr {round(double([llength $flops]) * $first / $parts)}]
    return [concat [bisect [lrange $sorted 0 $cut-1] $first] \
                   [bisect [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# lanes along the longer side, in alternating directions
proc lane_order {flops} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [center $flop] x y
        lappend xs $x
        lappend ys $y
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set long_is_x [expr {$width >= $height}]
    set long [expr {$long_is_x ? $width : $height}]
    set short [expr {$long_is_x ? $height : $width}]
    set lanes [expr {max(1, round(sqrt([llength $flops] * double($short) / $long)))}]
    if {$lanes % 2} {
        incr lanes
    }
    set keyed {}
    foreach flop $flops {
        lassign [center $flop] x y
        set along [expr {$long_is_x ? $x - $x0 : $y - $y0}]
        set across [expr {$long_is_x ? $y - $y0 : $x - $x0}]
        set lane [expr {min($lanes - 1, int(double($across) / $short * $lanes))}]
        set key [expr {$lane % 2 ? -$along : $along}]
        lappend keyed [list $lane $key $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc distance {inst bterm} {
    lassign [center $inst] x y
    set box [$bterm getBBox]
    return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

# position along the edge of the scan ports: north to south, or west to east
proc edge_key {x y} {
    if {$::scan_port_edge in {left right}} {
        return [expr {-$y}]
    }
    return $x
}

proc port_key {bterm} {
    set box [$bterm getBBox]
    return [edge_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The cells that hold a net at a constant: a tie cell, and the buffers that
# synthesis may put after it. Empty if the net carries logic.
proc tie_cells {net} {
    set cells {}
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq {}} {
            return $cells
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend cells $inst
        if {[string match TIE* $master]} {
            return $cells
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# The engines' chains go straight to the top's scan ports, 16 a engine from
# the engine's base index on. The RTL ties their scan inputs low and leaves
# their scan outputs open.
proc drop_tie_cells {net} {
    foreach inst [tie_cells $net] {
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set held [$output getNet]
        if {[llength [$held getBTerms]] || [llength [$held getITerms]] > 1} {
            break
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $held
    }
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

if {[info exists engine_scan_base]} {
    foreach {engine base} $engine_scan_base {
        set inst [[block] findInst $engine]
        set chains 0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction index]} continue
            set port scan_${direction}\[[expr {$base + $index}]\]
            set old [$iterm getNet]
            if {$direction eq "in"} {
                $iterm disconnect
                $iterm connect [port_net $port]
                if {$old ne "NULL"} {
                    drop_tie_cells $old
                }
                incr chains
            } else {
                set bterm [[block] findBTerm $port]
                set tied [$bterm getNet]
                if {$old eq "NULL"} {
                    set old [odb::dbNet_create [block] ${engine}_$port]
                    $iterm connect $old
                }
                $bterm disconnect
                $bterm connect $old
                if {$tied ne "NULL"} {
                    drop_tie_cells $tied
                }
            }
        }
        puts "scan: $chains chains of $engine on ports from $base"
    }
}

# free scan ports: inputs that reach no cell, outputs held at a constant
set free_inputs {}
set free_outputs {}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[string match {scan_in\[*\]} $name]} {
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend free_inputs $bterm
        }
    } elseif {[string match {scan_out\[*\]} $name]} {
        if {$net eq "NULL" || [driver_of $net] eq {} || [llength [tie_cells $net]]} {
            lappend free_outputs $bterm
        }
    }
}
set by_index {}
foreach bterm $free_inputs {
    regexp {\[(\d+)\]} [$bterm getName] -> index
    dict set by_index $index in $bterm
}
foreach bterm $free_outputs {
    regexp {\[(\d+)\]} [$bterm getName] -> index
    dict set by_index $index out $bterm
}
set port_pairs {}
dict for {index ends} $by_index {
    if {[dict exists $ends in] && [dict exists $ends out]} {
        lappend port_pairs [list [dict get $ends in] [dict get $ends out]]
    }
}
puts "scan: [llength $port_pairs] free chain port pairs"

# scan flops by domain
set domains {}
foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
    }
}
if {[dict exists $domains {}]} {
    error "[llength [dict get $domains {}]] scan flops reach no clock port"
}

# chains for each domain: the other domains get as many as their length
# limit asks for, the largest domain the rest
set total 0
set largest {}
dict for {domain flops} $domains {
    incr total [llength $flops]
    if {$largest eq {} || [llength $flops] > [llength [dict get $domains $largest]]} {
        set largest $domain
    }
}
set chains_of {}
set assigned 0
dict for {domain flops} $domains {
    if {$domain ne $largest} {
        set count [expr {int(ceil(double([llength $flops]) / $scan_chain_limit))}]
        dict set chains_of $domain $count
        incr assigned $count
    }
}
dict set chains_of $largest [expr {[llength $port_pairs] - $assigned}]
# Chains that come out longer than the limit are still stitched, so that the
# layout goes on; the floorplan check fails them.
if {[llength [dict get $domains $largest]] > [dict get $chains_of $largest] * $scan_chain_limit} {
    puts "warning: $total scan flops do not fit [llength $port_pairs] chains of at most $scan_chain_limit"
}

# The largest domain takes the lowest free ports, in the order in which its
# parts lie along the port edge; the others take the highest ports, so that
# the constraints can name their chains.
set port_pairs [lsort -integer -index 2 [lmap pair $port_pairs {
    regexp {\[(\d+)\]} [[lindex $pair 0] getName] -> index
    list {*}$pair $index
}]]
set domain_order [lmap item [lsort -integer -decreasing -index 1 [lmap {domain flops} $domains {list $domain [llength $flops]}]] {lindex $item 0}]
set main_domain [lindex $domain_order 0]
set main_count [dict get $chains_of $main_domain]
set main_ports [lsort -real -index 3 [lmap pair [lrange $port_pairs 0 $main_count-1] {list {*}$pair [port_key [lindex $pair 0]]}]]
set other_ports [lrange $port_pairs $main_count end]

set chains {}
foreach domain $domain_order {
    set keyed {}
    foreach part [bisect [dict get $domains $domain] [dict get $chains_of $domain]] {
        lassign {0.0 0.0} sum_x sum_y
        foreach flop $part {
            lassign [center $flop] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set n [llength $part]
        lappend keyed [list [edge_key [expr {$sum_x / $n}] [expr {$sum_y / $n}]] $part]
    }
    set keyed [lsort -real -index 0 $keyed]
    if {$domain eq $main_domain} {
        set ports $main_ports
    } else {
        set ports [lrange $other_ports 0 [llength $keyed]-1]
        set other_ports [lrange $other_ports [llength $keyed] end]
    }
    foreach item $keyed pair $ports {
        lappend chains [list $domain [lindex $pair 0] [lindex $pair 1] [lindex $item 1]]
    }
}

proc new_net {name} {
    return [odb::dbNet_create [block] $name]
}

set file [open $build_dir/scan_chains.tsv w]
puts $file "chain\tdomain\tscan_in\tscan_out\tposition\tinstance"
foreach chain $chains {
    lassign $chain domain scan_in scan_out flops
    regexp {\[(\d+)\]} [$scan_in getName] -> index
    set order [lane_order $flops]

    # start near scan_in, end near scan_out
    set ahead [expr {[distance [lindex $order 0] $scan_in] + [distance [lindex $order end] $scan_out]}]
    set reverse [expr {[distance [lindex $order end] $scan_in] + [distance [lindex $order 0] $scan_out]}]
    if {$reverse < $ahead} {
        set order [lreverse $order]
    }

    # The chain ends on the flop nearest its scan_out port and starts on the
    # one nearest scan_in, so that no port path crosses the block.
    set by_distance {}
    foreach flop $order {
        lappend by_distance [list [distance $flop $scan_out] $flop]
    }
    set last {}
    foreach entry [lsort -real -index 0 $by_distance] {
        set flop [lindex $entry 1]
        if {![drives_port $flop] && ![first_stage $flop $domain]} {
            set last $flop
            break
        }
    }
    if {$last eq {}} {
        error "chain $index has no flop that may end it"
    }
    set order [lsearch -all -inline -not -exact $order $last]
    if {[llength $order]} {
        set first [lindex $order 0]
        foreach flop $order {
            if {[distance $flop $scan_in] < [distance $first $scan_in]} {
                set first $flop
            }
        }
        set order [concat [list $first] [lsearch -all -inline -not -exact $order $first]]
    }
    lappend order $last

    # wire it
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [new_net scan_in_$index]
        $scan_in connect $net
    }
    set position 0
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [new_net scan_${index}_$position]
            $output connect $net
        }
        puts $file "$index\t$domain\t[$scan_in getName]\t[$scan_out getName]\t$position\t[$flop getName]"
        incr position
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net

    # drop the cells that held the port low, as far as nothing else reads them
    if {$tied ne "NULL"} {
        drop_tie_cells $tied
    }
    puts [format "  chain %2d %-10s %4d flops  %s -> %s" $index $domain [llength $order] [$scan_in getName] [$scan_out getName]]
}
close $file

save_checkpoint 3_2_scan_stitch
