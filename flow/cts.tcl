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

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
report_cell_usage > $report_dir/4_1_cts.cells
report_clock_skew > $report_dir/4_1_cts.skew

save_checkpoint 4_1_cts 1
