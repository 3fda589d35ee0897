# Flat timing of the top with its four engines in one mode at one corner

set flat_dir $::env(CHECK_OUTPUT_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set engines {u_engine_nw u_engine_ne u_engine_sw u_engine_se}
set summary_file $flat_dir/$mode.$corner.summary
set paths_file $flat_dir/$mode.$corner.paths
file delete -force $summary_file $paths_file

proc source_fact {level key} {
    set file [open $::flat_dir/$level.source]
    set value {}
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq $key} {
            set value [lrange $line 1 end]
        }
    }
    close $file
    if {$value eq {}} {
        error "$level.source gives no $key"
    }
    return $value
}

# Liberty of the corner: cells and SRAMs, never the engine's own timing view,
# since its netlist stands in for it.
switch $corner {
    slow { set libs $::env(SLOW_LIBS) }
    fast { set libs $::env(FAST_LIBS) }
    default { error "unknown corner $corner" }
}
foreach lib [list {*}$libs {*}$::env(FLAT_SRAM_LIBS)] {
    read_liberty $lib
}

# Without a LEF the design links from Liberty alone and keeps its hierarchy,
# which read_spef -path needs.
read_verilog $flat_dir/tile_engine.v
read_verilog $flat_dir/fec.v
link_design fec

read_spef $flat_dir/fec.spef
foreach engine $engines {
    read_spef -path $engine $flat_dir/tile_engine.spef
}

# The port budgets count from the mean arrival over the flat design's
# registers once both levels have a tree.
set built [expr {[source_fact fec clock_tree] eq "built" && [source_fact tile_engine clock_tree] eq "built"}]
if {$built} {
    set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)

# The engine's SRAM has only a typical view, like the top's, and takes the same
# doubled margin that the engine's own constraints give it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

if {$built} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks "ideal, since a level has no clock tree yet"
}

# parasitics on every net that has a load; drivers of unread nets (spare
# adder outputs, unused SRAM bits) and tie cells, whose nets carry no timing,
# are counted apart
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {}
set unannotated 0
set untimed 0
foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count]} {
        lappend counts $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set object [get_pins -quiet $name]
        if {[llength $object] && [string match TIE* [get_property [get_cells -of_objects $object] ref_name]]} {
            incr untimed
            continue
        }
        if {![llength $object]} {
            set object [get_ports -quiet $name]
        }
        if {![llength $object]} {
            error "no pin or port $name, which the parasitic annotation report lists"
        }
        set net [get_nets -quiet -of_objects $object]
        set loads 0
        if {[llength $net]} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        if {$loads} {
            incr unannotated
        } else {
            incr untimed
        }
    } elseif {[string trim $line] ne {}} {
        error "unread line of the parasitic annotation report: $line"
    }
}
if {[llength $counts] != 2 || [tcl::mathop::+ {*}$counts] != $unannotated + $untimed} {
    error "the parasitic annotation report lists [expr {$unannotated + $untimed}] drivers, not the [join $counts " and "] it counts"
}

# whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# paths across an engine's edge
set boundary {}
foreach engine $engines {
    lappend boundary {*}[get_pins $engine/*]
}
set file [open $paths_file w]
foreach delay {max min} {
    set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set worst($delay) {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst($delay) eq {}} {
            set worst($delay) $slack
        }
        puts $file [format "crossing %s %.1f %s -> %s" $delay $slack \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    if {$worst($delay) eq {}} {
        error "no path crosses an engine's edge ($delay)"
    }
}
foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        puts $file [format "all %s %.1f %s -> %s" $delay [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
close $file
with_output_to_variable text {
    report_checks -through $boundary -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
    report_checks -through $boundary -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
}
set file [open $flat_dir/$mode.$corner.rpt w]
puts $file $text
close $file

set file [open $summary_file w]
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "clocks $clocks"
puts $file "parasitics_fec [source_fact fec parasitics]"
puts $file "parasitics_tile_engine [source_fact tile_engine parasitics]"
puts $file "unannotated $unannotated"
puts $file "untimed $untimed"
puts $file [format "setup_wns %.1f" $setup_wns]
puts $file [format "setup_tns %.1f" $setup_tns]
puts $file [format "hold_wns %.1f" $hold_wns]
puts $file [format "hold_tns %.1f" $hold_tns]
puts $file [format "crossing_setup_wns %.1f" $worst(max)]
puts $file [format "crossing_hold_wns %.1f" $worst(min)]
close $file
puts "flat_timing: $mode at $corner written to $summary_file"
exit 0
