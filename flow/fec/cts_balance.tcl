# Top clock tree, balance of its taps once the SRAMs hang on it: the timer
# reads each region's registers and each engine's pin at the fast corner, the
# engine with the latency that its fast view gives, and the early ones get
# delay buffers in front of their root until all meet the latest. The fast
# corner is the one that hold repair pays for; wires weigh more there, so a
# balance at the slow corner left regions up to 90 ps apart at the fast one.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc engine_latency {} {
    foreach lib $::env(MACRO_FAST_LIBS) {
        if {![string match *$::engine_master* [file tail $lib]]} {
            continue
        }
        set text [read [set file [open $lib]]]
        close $file
        if {[regexp {max_clock_tree_path;[^v]*values\("([\d.]+),([\d.]+),([\d.]+),([\d.]+)} $text -> a b c d]} {
            return $d
        }
    }
    error "no clock tree latency in the engine's fast view"
}
set engine_insertion [engine_latency]

# clock pins of the registers below a net, through buffers and gates
proc register_pins {net {limit 400}} {
    set pins {}
    set frontier [list $net]
    while {[llength $frontier] && [llength $pins] < $limit} {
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

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# balance points: a root buffer's input pin and the pins that set its latency
set points {}
foreach {region root} $region_roots {
    lappend points [list $region [get_pins clkbuf_region_$region/A] [register_pins $root] 0.0 [tap_point $region]]
}
foreach entry $engine_feeds {
    lassign $entry inst net
    set pin [get_pins [$inst getName]/$clock_port]
    lappend points [list [$inst getName] $pin [list $pin] $engine_insertion [iterm_centre [$inst findITerm $clock_port]]]
}

proc report_balance {points title} {
    set latest 0.0
    puts "clock balance, $title"
    set arrivals {}
    foreach point $points {
        lassign $point name pin pins extra
        set arrival [expr {[mean_arrival $pins] + $extra}]
        lappend arrivals $arrival
        set latest [expr {max($latest, $arrival)}]
        puts [format "  %-24s %4d pins %8.1f ps" $name [llength $pins] $arrival]
    }
    return [list $latest $arrivals]
}

# A pad buffer adds about pad_delay; the first round pads each tap that is
# short by more than that once and measures it, the later ones pad by count.
lassign [report_balance $points "as built"] latest arrivals
set pad_buffer [lindex $clock_buffers 0]
set pad_delay 15.0
set pads 0
for {set round 0} {$round < 3} {incr round} {
    set padded {}
    foreach point $points arrival $arrivals {
        lassign $point name pin pins extra location
        set count [expr {int(($latest - $arrival) / $pad_delay + 0.5)}]
        if {$round == 0} {
            set count [expr {min(1, int(($latest - $arrival) / $pad_delay))}]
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
        set gains {}
        foreach old $before new $arrivals count $padded {
            if {$count > 0} {
                lappend gains [expr {$new - $old}]
            }
        }
        if {[llength $gains]} {
            set pad_delay [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
            puts [format "clock balance: a pad buffer adds %.1f ps" $pad_delay]
        }
    }
}
puts "clock balance: $pads pad buffers"
