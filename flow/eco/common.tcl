# Overflow ECO: set-up and procedures shared by its stages

source flow/common.tcl
source flow/backend.tcl
source flow/settings/$level.tcl

set base_dir $::env(ECO_BASE)
set loop_group accumulate_loop
set overflow_flop $::env(ECO_FLOP)
set eco_prefix eco_

# New nets take a prefix of their own, because a netlist may not give a net
# and a cell one name.
set eco_net_prefix eco_net_

# setup margin of the patch's own resizing on estimated wires
set eco_patch_setup_margin 10

proc load_eco_checkpoint {path {corners {slow fast}}} {
    read_corner_views $corners
    read_db $path
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_routing_layer-$::max_routing_layer
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the net of the first driver behind a net that is not a buffer
proc root_net {net} {
    while {[set driver [driver_of $net]] ne {}} {
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# input pins behind a net, through buffers
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name"
    }
    return $master
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_fill {inst} {
    return [regexp {^FILLER} [[$inst getMaster] getName]]
}

# Setup slack of the accumulate loop: paths that start on a loop or file
# register and end on a loop register
proc loop_setup_report {file} {
    set sources [get_cells [list $::loop_registers $::loop_inputs]]
    set ends [get_cells $::loop_registers]
    report_checks -path_delay max -corner slow -from $sources -to $ends -group_path_count 3 \
        -format full_clock_expanded -fields {slew cap fanout} > $file
    set path [lindex [find_timing_paths -path_delay max -scenes slow -from $sources -to $ends] 0]
    set ::loop_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    return [get_property $path slack]
}

proc worst_slack {side} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# markers in a router's report, one "violation type" line each
proc count_violations {file} {
    set channel [open $file]
    set count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
    return $count
}

# worst setup and hold of one corner
proc corner_slack {corner side} {
    set slacks [lmap path [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] {get_property $path slack}]
    return [tcl::mathfunc::min {*}$slacks]
}

# the figures that the report sets before and after the ECO, with the loop's
# worst paths written to a file
proc timing_figures {loop_file} {
    set loop [loop_setup_report $loop_file]
    return [list loop_setup_slow $loop loop_path $::loop_path \
        setup_slow [corner_slack slow max] setup_fast [corner_slack fast max] \
        hold_slow [corner_slack slow min] hold_fast [corner_slack fast min]]
}

# Each net named in the file, if it joins two pins or more, must have wires.
proc check_routed {file} {
    set unrouted {}
    set channel [open $file]
    foreach name [split [read -nonewline $channel] "\n"] {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            error "route: no net $name"
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    close $channel
    if {[llength $unrouted]} {
        error "route: [llength $unrouted] changed nets have no wires: [lrange $unrouted 0 9]"
    }
}
