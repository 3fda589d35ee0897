# Overflow ECO, the final database, DEF, netlist and parasitics, the
# reports at all three corners and the ECO's own report

source flow/eco/common.tcl
load_eco_checkpoint $build_dir/eco_4_repair.odb {slow typical fast}

global_connect
check_placement -verbose

# The ECO's final database also stands under the flow's final name.
save_checkpoint eco_5_finish
file delete $build_dir/6_1_finish.odb
file link -hard $build_dir/6_1_finish.odb $build_dir/eco_5_finish.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corners eco_5_finish
report_cell_usage > $report_dir/eco_5_finish.cells
report_clock_skew > $report_dir/eco_5_finish.skew
report_check_types -corner typical -max_slew -verbose > $report_dir/eco_5_finish.typical_slew
set after [timing_figures $report_dir/eco_5_finish.loop]

# Cells against the base, top-level instances without fill: added, removed,
# resized (another master) and moved (another place or orientation).
set base [dict create]
set channel [open $build_dir/eco_2_patch.base_cells]
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    dict set base [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
set reasons [dict create]
set channel [open $build_dir/eco_2_patch.cells]
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    dict set reasons [lindex $fields 0] [lindex $fields 2]
}
close $channel

set changes {added {} removed {} resized {} moved {}}
set seen [dict create]
set eco_fill 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[is_fill $inst]} {
        if {[string match ${eco_prefix}fill_* [$inst getName]]} {
            incr eco_fill
        }
        continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $base $name]} {
        set reason [expr {[dict exists $reasons $name] ? [dict get $reasons $name] : "repair on the routed ECO"}]
        dict lappend changes added [list $name [$master getName] $reason]
        continue
    }
    dict set seen $name 1
    lassign [dict get $base $name] base_master base_x base_y base_orient
    if {$base_master ne [$master getName]} {
        dict lappend changes resized [list $name "$base_master to [$master getName]" "setup of the saturated sum"]
    }
    if {$base_x != $x || $base_y != $y || $base_orient ne [$inst getOrient]} {
        dict lappend changes moved [list $name "([microns $base_x], [microns $base_y]) to ([microns $x], [microns $y])" "legalized after resizing"]
    }
}
foreach name [dict keys $base] {
    if {![dict exists $seen $name]} {
        dict lappend changes removed [list $name [lindex [dict get $base $name] 0] ""]
    }
}

set channel [open $report_dir/eco_4_repair.fill]
set fill [dict create {*}[split [read -nonewline $channel] "\t\n"]]
close $channel

# the new register, its clock and its place in its chain
set flop [find_inst $overflow_flop]
set clock_net [[$flop findITerm CLK] getNet]
set chains [open $build_dir/scan_chains.tsv]
gets $chains
set rows {}
while {[gets $chains line] >= 0} {
    lappend rows [split $line "\t"]
}
close $chains
set row [lsearch -inline -exact -index 5 $rows [$flop getName]]
lassign $row chain domain scan_in scan_out position
set chain_length [llength [lsearch -all -exact -index 0 $rows $chain]]

set channel [open $build_dir/eco_2_patch.timing]
set before [read -nonewline $channel]
close $channel

set output [open $report_dir/eco.rpt w]
puts $output "Overflow ECO on the routed top\n"
puts $output "Cells against the base (top-level instances, fill apart)"
foreach kind {added moved resized removed} {
    puts $output [format "  %-8s %4d" $kind [llength [dict get $changes $kind]]]
}
puts $output [format "  %-8s %4d  (bound 200)" "added + moved" \
    [expr {[llength [dict get $changes added]] + [llength [dict get $changes moved]]}]]
puts $output [format "  fill: %d base fill cells removed under new cells, %d new fill cells" \
    [dict get $fill "base fill removed"] $eco_fill]
set channel [open $build_dir/eco_3_route.violations]
set routes "after the patch [string trim [read $channel]]"
close $channel
set channel [open $build_dir/eco_4_repair.rounds]
lassign [read $channel] rounds violations
close $channel
if {$rounds} {
    append routes ", after $rounds repair rounds $violations"
} else {
    append routes ", no repair round"
}
puts $output "  router violations: $routes"
puts $output ""
puts $output "New register $overflow_flop ([[$flop getMaster] getName])"
puts $output "  clock net   [$clock_net getName]"
puts $output "  scan chain  $chain ($scan_in to $scan_out), position $position of $chain_length"
puts $output "  scan enable [[[$flop findITerm SE] getNet] getName], scan in [[[$flop findITerm SI] getNet] getName]"
puts $output ""
puts $output "Timing, ps (before: the base on its own parasitics; after: the ECO extracted)"
puts $output [format "  %-44s %9s %9s" figure before after]
foreach {key label} {loop_setup_slow "loop setup at SS (u_intake.u_loop.*)" setup_slow "design setup at SS" \
        hold_fast "design hold at FF" setup_fast "design setup at FF" hold_slow "design hold at SS"} {
    puts $output [format "  %-44s %9.1f %9.1f" $label [dict get $before $key] [dict get $after $key]]
}
puts $output "  worst loop path before: [dict get $before loop_path]"
puts $output "  worst loop path after:  [dict get $after loop_path]"
puts $output "  (full paths: eco_2_patch.loop_before and eco_5_finish.loop)"
foreach kind {added moved resized removed} {
    puts $output "\nCells $kind"
    foreach entry [dict get $changes $kind] {
        puts $output "  [join $entry {  }]"
    }
}
close $output

# names for the sign-off configuration's frozen exceptions
set output [open $build_dir/eco_5_finish.changes w]
foreach kind {added moved resized removed} {
    foreach entry [dict get $changes $kind] {
        puts $output "$kind\t[lindex $entry 0]"
    }
}
close $output
