# Top clock tree, trim of single clock pins once the taps are balanced: the
# registers at the ports and the SRAM clock pins

proc pin_offsets {pin means} {
    set offsets {}
    foreach corner {slow fast} {
        dict set offsets $corner [expr {[corner_arrival $pin $corner] - [dict get $means $corner]}]
    }
    return $offsets
}

proc worst_offset {offsets} {
    return [expr {max(abs([dict get $offsets slow]), abs([dict get $offsets fast]))}]
}

# net that feeds the buffer in front of a net, where that buffer is a plain
# buffer of a tree below a tap: never past a clock gate, and never a trunk,
# tap or pad net
proc net_above {net} {
    set driver [driver_of $net]
    if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return {}
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL"} {
        return {}
    }
    foreach pattern $::sram_clock_stop {
        if {[string match $pattern [$above getName]]} {
            return {}
        }
    }
    return $above
}

# Delay buffers in front of one pin, as many as bring its offsets nearest
# the goal at both corners
proc trim_by_buffers {pin offsets goal step name} {
    set best 0
    set best_worst 1e9
    for {set count 0} {$count <= $::trim_buffers_max} {incr count} {
        set worst 0.0
        foreach corner {slow fast} {
            set value [expr {[dict get $offsets $corner] + $count * [dict get $step $corner] - [dict get $goal $corner]}]
            set worst [expr {max($worst, abs($value))}]
        }
        if {$worst < $best_worst - 0.5} {
            set best $count
            set best_worst $worst
        }
    }
    set inst [[block] findInst [get_full_name [$pin instance]]]
    set location [iterm_centre [$inst findITerm [get_property $pin lib_pin_name]]]
    for {set index 0} {$index < $best} {incr index} {
        insert_buffer -buffer_cell $::trim_buffer -load_pins $pin -location $location \
            -buffer_name clktrim_${name}_$index -net_name clknet_trim_${name}_$index
    }
    return $best
}

# the mean arrival over the clock's registers, as sign-off takes it
proc register_means {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
            continue
        }
        lappend pins $pin
    }
    return [dict create slow [mean_arrival $pins slow] fast [mean_arrival $pins fast]]
}

# Port registers: the first register behind each input and the last in
# front of each output, as the port budgets see them.
set clock_sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_registers [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_sources || $name in $trim_ports_skipped} {
        continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set pins [get_fanout -from $port -endpoints_only]
    } elseif {$direction eq "output"} {
        set pins [get_fanin -to $port -startpoints_only]
    } else {
        continue
    }
    foreach pin $pins {
        set cell [$pin instance]
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {![llength $clock_pin] || [get_property $cell is_macro]} {
            continue
        }
        dict set port_registers [get_full_name $cell] $clock_pin
    }
}
set clock_pins [all_registers -clock [get_clocks $clock_port] -edge_triggered -clock_pins]
set clock_pin_names [dict create]
foreach pin $clock_pins {
    dict set clock_pin_names [get_full_name $pin] 1
}

# A port register more than trim_window early at either corner gets delay
# buffers in front of its clock pin. Late ones are only listed, because
# moving registers up the tree one by one hung long wires on the upper nets
# of the intake's region and made all below them up to 90 ps late at SS.
set means [register_means $clock_port]
puts [format "register mean arrival: %.1f ps slow, %.1f ps fast" [dict get $means slow] [dict get $means fast]]
set zero {slow 0.0 fast 0.0}
# one trim buffer on a single flop
set trim_step {slow 32.0 fast 16.0}
set early {}
set late {}
foreach {cell pin} $port_registers {
    if {![dict exists $clock_pin_names [get_full_name $pin]]} {
        continue
    }
    set offsets [pin_offsets $pin $means]
    if {[worst_offset $offsets] <= $trim_window} {
        continue
    }
    if {[dict get $offsets slow] + [dict get $offsets fast] < 0} {
        lappend early [list $cell $pin $offsets]
    } else {
        lappend late [list $cell $pin $offsets]
    }
}
set buffered 0
foreach entry $early {
    lassign $entry cell pin offsets
    set name [string map {\\ {} [ _ ] _ . _ \$ _} $cell]
    incr buffered [trim_by_buffers $pin $offsets $zero $trim_step $name]
}
estimate_parasitics -placement
puts "port registers: [dict size $port_registers], [llength $early] early with $buffered delay buffers, [llength $late] late"
foreach entry [concat $early $late] {
    lassign $entry cell pin before
    set after [pin_offsets $pin $means]
    puts [format "port register %s: %+.1f/%+.1f ps from the mean, now %+.1f/%+.1f" $cell \
        [dict get $before slow] [dict get $before fast] [dict get $after slow] [dict get $after fast]]
}

# SRAM clock pins: each should lead its earliest feeding register by
# sram_clock_lead at the slow corner, read midway between early and late as
# in the SRAM report. A pin that leads by less is fed from a net further up
# the tree, and one that leads by more gets delay buffers.
proc sram_lead {pin feeders} {
    set earliest [tcl::mathfunc::min {*}[lmap feeder $feeders {rise_arrival $feeder slow}]]
    return [expr {$earliest - [rise_arrival $pin slow]}]
}

set sram_buffered 0
set sram_feeds 0
foreach entry $sram_clocks {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set feeders [feeding_clock_pins $inst]
    if {![llength $feeders]} {
        continue
    }
    set buffer [[block] findInst [string map {clknet_sram_ clkbuf_sram_} [[$iterm getNet] getName]]]
    set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_[[$iterm getMTerm] getName]
    set before [sram_lead $pin $feeders]
    set lead $before
    set input [$buffer findITerm A]
    if {$lead < $sram_clock_lead - $trim_window} {
        # A feed buffer beside the driver of each net tried drives the long
        # wire to the SRAM's own buffer, which stays beside the SRAM. Hung on
        # the upper net from beside the SRAM, that wire made the intake's port
        # registers 25 ps later once routed; driven straight into the SRAM's
        # pin, it gave that pin up to 97 ps of slew at TT.
        set original [$input getNet]
        set feed [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_buffer] clkfeed_sram_$name]
        set feed_net [odb::dbNet_create [block] clknet_feed_sram_$name]
        $feed_net setSigType CLOCK
        [$feed findITerm Y] connect $feed_net
        $feed setPlacementStatus PLACED
        $input disconnect
        $input connect $feed_net
        set best {}
        set best_lead $lead
        set box [$iterm getBBox]
        set net $original
        while {[set net [net_above $net]] ne {}} {
            set location [[[driver_of $net] getInst] getLocation]
            lassign $location x y
            if {[microns [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]] > $sram_clock_reach} {
                break
            }
            [$feed findITerm A] disconnect
            [$feed findITerm A] connect $net
            $feed setLocation {*}$location
            estimate_parasitics -placement
            set trial [sram_lead $pin $feeders]
            if {$trial > $best_lead} {
                set best [list $net $location]
                set best_lead $trial
            }
            if {$trial >= $sram_clock_lead - $trim_window} {
                break
            }
        }
        [$feed findITerm A] disconnect
        if {[llength $best]} {
            lassign $best net location
            [$feed findITerm A] connect $net
            $feed setLocation {*}$location
            incr sram_feeds
        } else {
            $input disconnect
            $input connect $original
            odb::dbInst_destroy $feed
            odb::dbNet_destroy $feed_net
        }
        estimate_parasitics -placement
        set lead [sram_lead $pin $feeders]
    }
    set offsets [dict create slow [expr {-$lead}] fast 0.0]
    set goal [dict create slow [expr {-$sram_clock_lead}] fast 0.0]
    set count [trim_by_buffers [get_pins [$buffer getName]/A] $offsets $goal {slow 26.0 fast 0.0} sram_$name]
    if {$count} {
        incr sram_buffered $count
        estimate_parasitics -placement
    }
    puts [format "%s: leads its feeders by %.1f ps at the slow corner, %.1f before %d delay buffers" \
        [$inst getName]/[[$iterm getMTerm] getName] [sram_lead $pin $feeders] $before $count]
}
puts "SRAM clocks: $sram_feeds fed from upper nets, $sram_buffered delay buffers"
