# Top clock tree, balance of its taps once the SRAMs hang on it: the timer
# reads every register below each region's root and each engine's pin, the
# engine with the latency that its timing view gives, at the slow and the
# fast corner. The early ones get delay buffers in front of their root until
# all meet the latest at both corners.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc engine_latency {libs} {
    foreach lib $libs {
        if {![string match *$::engine_master* [file tail $lib]]} {
            continue
        }
        set text [read [set file [open $lib]]]
        close $file
        if {[regexp {max_clock_tree_path;[^v]*values\("([\d.]+),([\d.]+),([\d.]+),([\d.]+)} $text -> a b c d]} {
            return $d
        }
    }
    error "no clock tree latency in the engine's timing view"
}
set engine_insertion [dict create slow [engine_latency $::env(MACRO_SLOW_LIBS)] fast [engine_latency $::env(MACRO_FAST_LIBS)]]

# clock pins of every register below a net, through buffers and gates
# A sample of the first few hundred pins that a breadth-first walk meets
# holds the shallow registers only; in fec-36 it put west_north as the latest
# region at FF, where its whole mean was 30 ps early.
proc register_pins {net} {
    set pins {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $pins
}

# With both corners loaded, the late arrival is the slow corner's and the
# early one the fast corner's.
proc corner_arrival {pin corner} {
    if {$corner eq "slow"} {
        return [get_property $pin arrival_max_rise]
    }
    return [get_property $pin arrival_min_rise]
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [corner_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# balance points: a root buffer's input pin and the pins that set its latency
set points {}
foreach {region root} $region_roots {
    lappend points [list $region [get_pins clkbuf_region_$region/A] [register_pins $root] {slow 0.0 fast 0.0} [tap_point $region]]
}
foreach entry $engine_feeds {
    lassign $entry inst net
    set pin [get_pins [$inst getName]/$clock_port]
    lappend points [list [$inst getName] $pin [list $pin] $engine_insertion [iterm_centre [$inst findITerm $clock_port]]]
}

# arrival of each point at each corner, and the latest of each corner
proc report_balance {points title} {
    set latest {slow 0.0 fast 0.0}
    set arrivals {}
    puts "clock balance, $title"
    foreach point $points {
        lassign $point name pin pins extra
        set arrival {}
        foreach corner {slow fast} {
            set value [expr {[mean_arrival $pins $corner] + [dict get $extra $corner]}]
            dict set arrival $corner $value
            dict set latest $corner [expr {max([dict get $latest $corner], $value)}]
        }
        lappend arrivals $arrival
        puts [format "  %-24s %5d pins %8.1f ps slow %8.1f ps fast" $name [llength $pins] \
            [dict get $arrival slow] [dict get $arrival fast]]
    }
    return [list $latest $arrivals]
}

# Pad buffers for a point: the mean of what each corner asks for, in pad
# delays of that corner.
proc pads_wanted {latest arrival pad_delay} {
    set sum 0.0
    foreach corner {slow fast} {
        set sum [expr {$sum + ([dict get $latest $corner] - [dict get $arrival $corner]) / [dict get $pad_delay $corner]}]
    }
    return [expr {$sum / 2}]
}

# A pad buffer adds about pad_delay; the first round pads each point that is
# short by more than that once and measures it, the later ones pad by count.
lassign [report_balance $points "as built"] latest arrivals
set pad_buffer [lindex $clock_buffers 0]
set pad_delay {slow 24.0 fast 15.0}
set pads 0
for {set round 0} {$round < 3} {incr round} {
    set padded {}
    foreach point $points arrival $arrivals {
        lassign $point name pin pins extra location
        set wanted [pads_wanted $latest $arrival $pad_delay]
        set count [expr {int($wanted + 0.5)}]
        if {$round == 0} {
            set count [expr {min(1, int($wanted))}]
        }
        lappend padded $count
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $pad_buffer -load_pins $pin -location $location \
                -buffer_name clkpad_${name}_${round}_$index -net_name clknet_pad_${name}_${round}_$index
            incr pads
        }
    }
    if {[tcl::mathop::+ {*}$padded] == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    set before $arrivals
    lassign [report_balance $points "round $round"] latest arrivals
    if {$round == 0} {
        foreach corner {slow fast} {
            set gains {}
            foreach old $before new $arrivals count $padded {
                if {$count > 0} {
                    lappend gains [expr {[dict get $new $corner] - [dict get $old $corner]}]
                }
            }
            if {[llength $gains]} {
                dict set pad_delay $corner [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
            }
        }
        puts [format "clock balance: a pad buffer adds %.1f ps slow, %.1f ps fast" \
            [dict get $pad_delay slow] [dict get $pad_delay fast]]
    }
}
puts "clock balance: $pads pad buffers"

source flow/fec/cts_trim.tcl
