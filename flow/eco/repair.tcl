# Overflow ECO, timing on extracted wires at both corners, repair within the
# ECO's cell bound, then fill

source flow/eco/common.tcl
load_eco_checkpoint $build_dir/eco_3_route.odb

extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
report_corners eco_4_repair_before
set loop [loop_setup_report $report_dir/eco_4_repair.loop_before]
puts [format "extracted: loop setup %.1f ps, design setup %.2f ps, hold %.2f ps" $loop [worst_slack max] [worst_slack min]]

# A repair round as the base's repair stage makes it, with every cell that
# it does not touch locked in place. Setup aims at the base's own routed
# margin, because sign-off has read the routed top about 20 ps worse than
# the flow. Hold is repaired only where it fails, since a margin alone would
# add buffers that count against the ECO's bound.
set masters [dict create]
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set round 0
while {$round < $eco_rounds && ([worst_slack max] < $eco_routed_setup_margin || [worst_slack min] < 0)} {
    incr round
    global_route -start_incremental
    hold_scan_enable_tree 1
    repair_timing -setup -setup_margin $eco_routed_setup_margin -sequence {size vt_swap buffer} -skip_last_gasp
    hold_scan_enable_tree 0
    if {[worst_slack min] < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    set touched [dict create]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set touched $name 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    puts "repair round $round: [dict size $touched] cells added or resized"
    set locked {}
    foreach inst [[block] getInsts] {
        if {![dict exists $touched [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_4_repair.drc -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    set violations [count_violations $report_dir/eco_4_repair.drc]
    puts "repair round $round route: $violations violations"
    extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
}
puts [format "after %d repair rounds: design setup %.2f ps, hold %.2f ps" $round [worst_slack max] [worst_slack min]]
set output [open $build_dir/eco_4_repair.rounds w]
puts $output [expr {$round ? "$round $violations" : 0}]
close $output

# Fill. The base's fill that the patch took out goes back under its own
# name wherever no new, resized or moved cell now stands; the gaps left are
# filled anew.
set base [dict create]
set channel [open $build_dir/eco_2_patch.base_cells]
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    dict set base [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
set occupied {}
foreach inst [[block] getInsts] {
    if {[is_fill $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $base $name] || [dict get $base $name] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
        set box [$inst getBBox]
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set restored 0
set dropped 0
set channel [open $build_dir/eco_2_patch.fill]
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name master x y orient
    set master [find_master $master]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $occupied {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x < $bx1 && $y1 > $by0 && $y < $by1} {
            set free 0
            break
        }
    }
    if {!$free} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $channel
filler_placement -prefix ${eco_prefix}fill_ $fill_cells
global_connect
check_placement -verbose
puts "fill: $restored base fill cells put back, $dropped gave way to new or resized cells"
set output [open $report_dir/eco_4_repair.fill w]
puts $output "base fill put back\t$restored\nbase fill removed\t$dropped"
close $output

report_corners eco_4_repair
set loop [loop_setup_report $report_dir/eco_4_repair.loop]
puts [format "loop setup slack after the ECO: %.1f ps" $loop]
check_antennas -report_file $report_dir/eco_4_repair.antenna
save_checkpoint eco_4_repair
