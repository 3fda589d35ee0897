# Timing-driven placement of the stitched netlist, electrical repair and
# legalization

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 3_2_scan_stitch

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The repairs put the cells they make into the group of the cell they work
# on, and legalization then pulls them into its region, away from the wire
# they were meant for (a crossing stage's buffers into its band in fec-14,
# leaving 74 fF on one buffer). So a region lets go of every new cell that
# stands outside its boxes. A new cell that stands inside a box belongs to
# that region, since the legalizer would otherwise push it out, away from its
# wire (band stages' buffers at the boxes' edges in fec-30, 1.6 ns a mm).
set original_cells [dict create]
foreach inst [[block] getInsts] {
    dict set original_cells [$inst getName] 1
}
set region_boxes {}
foreach group [[block] getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL" && [$region getRegionType] eq "INCLUSIVE"} {
        foreach box [$region getBoundaries] {
            lappend region_boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
proc region_box_of {inst} {
    lassign [$inst getLocation] x y
    foreach entry $::region_boxes {
        lassign $entry group x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $group
        }
    }
    return "NULL"
}
proc settle_new_cells {} {
    set released 0
    set joined 0
    foreach inst [[block] getInsts] {
        if {[dict exists $::original_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set group [$inst getGroup]
        if {$group ne "NULL" && ([$group getRegion] eq "NULL" || [[$group getRegion] getRegionType] ne "INCLUSIVE")} {
            continue
        }
        set home [region_box_of $inst]
        if {$group eq $home} {
            continue
        }
        if {$group ne "NULL"} {
            $group removeInst $inst
            incr released
        }
        if {$home ne "NULL"} {
            $home addInst $inst
            incr joined
        }
    }
    puts "regions: $released new cells released, $joined joined the box they stand in"
}

run_hook place
global_placement -timing_driven -density $place_density -skip_initial_place
settle_new_cells

estimate_parasitics -placement
repair_design
settle_new_cells

# Where the scan enable has the shift rate's cycles, its tree, as the
# electrical repair has buffered it, is kept out of setup repair. That repair
# otherwise splits it into long unbuffered branches (slews of 3.3 ns in fec-3).
set scan_enable_cells {}
set scan_enable_nets {}
if {[info exists scan_enable_tree_held] && $scan_enable_tree_held} {
    set frontier [list [[[block] findBTerm scan_en] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        lappend scan_enable_nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            lappend scan_enable_cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        }
    }
    puts "scan_en tree: [llength $scan_enable_cells] buffers on [llength $scan_enable_nets] nets held through setup repair"
}

# Setup is repaired here already, so that the placed slack shows what the
# netlist can reach; hold waits for the clock tree. A level may repair some
# paths to a tighter bound for margin that a later change needs. The bound
# holds only during repair, so every report is against the clock.
proc repair_setup {} {
    foreach object [concat $::scan_enable_nets $::scan_enable_cells] {
        $object setDoNotTouch 1
    }
    if {[info exists ::repair_margin_sdc]} {
        source $::repair_margin_sdc
    }
    repair_timing -setup
    if {[info exists ::repair_margin_sdc]} {
        unset_path_exceptions -to $margin_pins
    }
    settle_new_cells
    foreach object [concat $::scan_enable_nets $::scan_enable_cells] {
        $object setDoNotTouch 0
    }
}

# Repair buffers join no group, so legalization would push those of a fence's
# nets out of it. Every new cell whose nets reach only the fence's members and
# other such cells joins the fence's group.
proc join_fence_cells {} {
    foreach group [[block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} {
            continue
        }
        set candidates [dict create]
        foreach member [$group getInsts] {
            foreach iterm [$member getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {[$inst getGroup] eq "NULL" && ![$inst isFixed]} {
                        dict set candidates [$inst getName] $inst
                    }
                }
            }
        }
        set changed 1
        while {$changed} {
            set changed 0
            dict for {name inst} $candidates {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                        continue
                    }
                    set foreign [llength [$net getBTerms]]
                    foreach other [$net getITerms] {
                        set other_inst [$other getInst]
                        if {[$other_inst getGroup] ne $group && ![dict exists $candidates [$other_inst getName]]} {
                            set foreign 1
                        }
                    }
                    if {$foreign} {
                        dict unset candidates $name
                        set changed 1
                        break
                    }
                }
            }
        }
        dict for {name inst} $candidates {
            $group addInst $inst
        }
        puts "[$group getName]: [dict size $candidates] repair cells joined the fence"
    }
}

repair_setup
join_fence_cells
detailed_placement

# Legalization moves cells off the places that repair priced (from -64 to
# -207 ps in fec-18). Where a level asks for it, setup is repaired once more
# on the legal placement, and the few cells that this moves are legalized
# again.
if {[info exists repair_after_legalization] && $repair_after_legalization} {
    estimate_parasitics -placement
    repair_setup
    join_fence_cells
    detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
report_stage 3_3_place
report_cell_usage > $report_dir/3_3_place.cells
if {[file exists flow/$level/place_reports.tcl]} {
    source flow/$level/place_reports.tcl
}

save_checkpoint 3_3_place 1
