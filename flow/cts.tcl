# Clock tree with the SRAMs' clock pins on the register tree, then setup and
# hold repair at the slow and fast corners

source flow/common.tcl
source flow/backend.tcl
source flow/settings/$level.tcl

read_corner_views {slow fast}
read_db $build_dir/3_3_place.odb
read_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# An inclusive region keeps every cell that is not its member out, so the
# buffers that the tree and the repairs add on wires through it were stacked
# at its edges (1,548 at fec-route-14's placement). A level may release these
# regions once placed (release_regions); fences stay.
if {[info exists release_regions] && $release_regions} {
    foreach region [[block] getRegions] {
        if {[$region getRegionType] eq "INCLUSIVE"} {
            odb::dbRegion_destroy $region
        }
    }
}

# Every port that switches needs a buffer of its own at sign-off. The clock
# port gets its tree instead.
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

# The tree builder puts SRAM clock pins on a macro tree of their own, clocked
# well before the registers. They leave their net while the tree is built and
# join the register tree afterwards, each through a buffer of its own.
set sram_clocks {}
foreach inst [instances_of $sram_pattern] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend sram_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "[llength $sram_clocks] SRAM clock pins taken off the clock net"

# A level may bring a tree of its own.
if {[file exists flow/$level/cts_tree.tcl]} {
    source flow/$level/cts_tree.tcl
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# nets of the tree that no clock gate separates from the port, each with the
# net above it
proc ungated_tree {net} {
    set above [dict create [$net getName] {}]
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $above [$output getName]]} {
                dict set above [$output getName] [$net getName]
                lappend frontier $output
            }
        }
    }
    return $above
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Each SRAM clock pin gets a buffer beside it, fed from the first net that
# brings the pin sram_clock_lead or more before the earliest register feeding
# the SRAM. The candidates are the nets above the leaf that clocks most of
# those registers, from the leaf upward, and never a net behind a clock gate:
# the SRAM must see every edge. Its hold at its inputs then needs no buffers,
# and its read side gains the lead.
# A level's own trunk and taps (sram_clock_stop) are never a candidate, nor a
# net more than sram_clock_levels above the leaf, since an SRAM's long wire on
# them would delay all below.
set clock_port_net [[[block] findBTerm $clock_port] getNet]
set ungated [ungated_tree $clock_port_net]
if {![info exists sram_clock_stop]} {
    set sram_clock_stop {}
}
if {![info exists sram_clock_levels]} {
    set sram_clock_levels 1000
}
# With sram_clock_nearest set, the leaf is the ungated net whose driver
# stands nearest the SRAM's clock pin. Gated registers count as no leaf, so
# where most feeding registers are gated the leaf of the few others can lie
# across the die, and the SRAM is then clocked far too late.
set tree_drivers {}
if {[info exists sram_clock_nearest] && $sram_clock_nearest} {
    foreach net_name [dict keys $ungated] {
        set net [[block] findNet $net_name]
        if {$net eq $clock_port_net || [llength [lmap pattern $sram_clock_stop {
                if {[string match $pattern $net_name]} {set pattern} else continue}]]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver ne {}} {
            lassign [[$driver getInst] getLocation] x y
            lappend tree_drivers [list $net_name $x $y]
        }
    }
}

proc nearest_tree_net {drivers iterm} {
    set box [$iterm getBBox]
    set best {}
    set best_distance 1e18
    foreach entry $drivers {
        lassign $entry net_name x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net_name
        }
    }
    return $best
}

set sram_buffer [lindex $clock_buffers 1]
foreach entry $sram_clocks {
    lassign $entry iterm original
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_$pin_name

    set register_pins [feeding_clock_pins $inst]
    set leaves [dict create]
    foreach pin $register_pins {
        set net [[[block] findInst [get_full_name [get_property $pin instance]]] findITerm CLK]
        set net_name [[$net getNet] getName]
        if {[dict exists $ungated $net_name]} {
            dict incr leaves $net_name
        }
    }
    set candidates {}
    if {[llength $tree_drivers]} {
        set leaves [dict create [nearest_tree_net $tree_drivers $iterm] 1]
    }
    if {[dict size $leaves]} {
        set net_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
        while {$net_name ne {} && [llength $candidates] <= $sram_clock_levels} {
            if {[llength $candidates] && [llength [lmap pattern $sram_clock_stop {
                    if {[string match $pattern $net_name]} {set pattern} else continue}]]} {
                break
            }
            lappend candidates [[block] findNet $net_name]
            set net_name [dict get $ungated $net_name]
        }
    } else {
        lappend candidates $clock_port_net
    }

    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_buffer] clkbuf_sram_$name]
    set local [odb::dbNet_create [block] clknet_sram_$name]
    $local setSigType CLOCK
    set box [$iterm getBBox]
    set macro_box [$inst getBBox]
    if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
        set x [expr {[$macro_box xMin] - [dbu 2.0]}]
    } else {
        set x [expr {[$macro_box xMax] + [dbu 1.0]}]
    }
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus PLACED
    $iterm connect $local
    [$buffer findITerm Y] connect $local
    set sram_pin [get_pins [$inst getName]/$pin_name]

    set earliest [tcl::mathfunc::min {*}[lmap pin $register_pins {arrival $pin}]]
    set target [expr {$earliest - $sram_clock_lead}]
    set best {}
    foreach net $candidates {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set best $net
        if {[arrival $sram_pin] <= $target} {
            break
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    puts "[$inst getName]/$pin_name: clocked from [$best getName]"
}

if {[file exists flow/$level/cts_balance.tcl]} {
    source flow/$level/cts_balance.tcl
}

# The SDC is read again with the tree built, so that the port budgets count
# from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Copies of the clock gates leave long enable nets.
if {[info exists gate_copies] && $gate_copies} {
    repair_design
}

# a level's own buffering of long port nets
if {[file exists flow/$level/cts_ports.tcl]} {
    source flow/$level/cts_ports.tcl
    estimate_parasitics -placement
}

set scan_enable_buffers [hold_scan_enable_tree 1]
puts "scan_en tree: $scan_enable_buffers buffers held through setup repair"
repair_timing -setup
hold_scan_enable_tree 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 4_1_cts
report_cell_usage > $report_dir/4_1_cts.cells
report_clock_skew > $report_dir/4_1_cts.skew

report_sram_clocks $report_dir/4_1_cts.sram $sram_pattern $sram_clock_pins

save_checkpoint 4_1_cts 1
