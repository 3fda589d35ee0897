# Clock tree with the SRAMs' clock pins hung on the register tree, setup and
# hold repair against the built tree

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 3_3_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The tree builder puts SRAM clock pins on a macro tree of their own, clocked
# well before the registers. They leave their net while the tree is built and
# join the register tree afterwards.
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

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# Each SRAM's clock pin goes one buffer above the leaf that clocks most of
# the registers feeding it, so that it arrives about one buffer (the plan's
# 50 ps) ahead of them and the SRAM's hold at its inputs needs no buffers.
# Where that leaf hangs on a clock gate, the pin goes on the gate's input.
foreach entry $sram_clocks {
    lassign $entry iterm original
    set inst [$iterm getInst]
    set leaves [dict create]
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    foreach register [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
        set clock_iterm [[[block] findInst [get_full_name $register]] findITerm CLK]
        if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
            dict incr leaves [[$clock_iterm getNet] getName]
        }
    }
    set target $original
    if {[dict size $leaves]} {
        set leaf [[block] findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
        set driver [driver_of $leaf]
        if {$driver ne {}} {
            set gate [string match ICG* [[[$driver getInst] getMaster] getName]]
            set above [[$driver getInst] findITerm [expr {$gate ? "CLK" : "A"}]]
            if {$above ne "NULL" && [$above getNet] ne "NULL"} {
                set target [$above getNet]
            }
        }
    }
    $iterm connect $target
}

# The SDC is read again with the tree built, so that the port budgets count
# from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The tree builder puts the clock gates in front of the SRAMs at leaf level,
# and the SRAMs hang on the gated branch's first net, which spans the engine,
# so they got their edge up to 230 ps after their feeding registers
# (tile_engine-5). Each gated SRAM gets a clock buffer of its own beside its
# pin, and each gate moves up the tree, one net at a time, until its SRAMs
# arrive sram_clock_lead ahead of the earliest register feeding them.
proc arrivals {pins} {
    return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

set sram_buffer [lindex $clock_buffers 1]
set gated_srams [dict create]
foreach entry $sram_clocks {
    set iterm [lindex $entry 0]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq {}} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict lappend gated_srams [$inst getName] $iterm
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
}

dict for {gate_name iterms} $gated_srams {
    set gate [[block] findInst $gate_name]
    set sram_pins {}
    set register_pins {}
    foreach iterm $iterms {
        set sram [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        lappend sram_pins [get_pins [$sram getName]/$pin_name]
        set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
        foreach register [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
            set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
            if {[llength $clock_pin]} {
                lappend register_pins $clock_pin
            }
        }

        # own buffer at the pin
        set shared [$iterm getNet]
        set name [string map {\\ {} [ _ ] _ . _} [$sram getName]]
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_buffer] clkbuf_sram_$name]
        set local [odb::dbNet_create [block] clknet_sram_$name]
        $local setSigType CLOCK
        set box [$iterm getBBox]
        $buffer setLocation [expr {[$box xMin] - 2000}] [$box yMin]
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $local
        [$buffer findITerm Y] connect $local
        [$buffer findITerm A] connect $shared
    }
    estimate_parasitics -placement
    set before [tcl::mathfunc::max {*}[arrivals $sram_pins]]

    # nets above the gate, nearest first, short of the clock port
    set clock_iterm [$gate findITerm CLK]
    set original [$clock_iterm getNet]
    set candidates [list $original]
    set net $original
    while {1} {
        set driver [driver_of $net]
        if {$driver eq {}} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [[$input getNet] getBTerms] ne {}} {
            break
        }
        set net [$input getNet]
        lappend candidates $net
    }

    set best $original
    set best_error {}
    foreach net $candidates {
        $clock_iterm disconnect
        $clock_iterm connect $net
        estimate_parasitics -placement
        set latest [tcl::mathfunc::max {*}[arrivals $sram_pins]]
        set target [expr {[tcl::mathfunc::min {*}[arrivals $register_pins]] - $sram_clock_lead}]
        if {$best_error eq {} || abs($latest - $target) < $best_error} {
            set best $net
            set best_error [expr {abs($latest - $target)}]
        }
        if {$latest <= $target} {
            break
        }
    }
    $clock_iterm disconnect
    $clock_iterm connect $best

    # buffers that clocked only the gate
    set net $original
    while {$net ne $best && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set buffer [[driver_of $net] getInst]
        set above [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $above
    }
    estimate_parasitics -placement
    puts [format "%s: %d SRAMs, latest at %.1f ps before and %.1f after, earliest feeding register at %.1f ps, gate clocked from %s" \
        $gate_name [llength $sram_pins] $before [tcl::mathfunc::max {*}[arrivals $sram_pins]] \
        [tcl::mathfunc::min {*}[arrivals $register_pins]] [$best getName]]
}

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
report_cell_usage > $report_dir/4_1_cts.cells
report_clock_skew > $report_dir/4_1_cts.skew

save_checkpoint 4_1_cts 1
