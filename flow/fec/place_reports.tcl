# Accumulate loop at placement: the paths from its registers and the file
# registers into its registers, the write into the regfiles, and its fence

set loop_cells [get_cells [list $loop_registers $loop_inputs]]
set loop_registers_only [get_cells $loop_registers]
set regfile_writes [get_pins {u_intake.g_file*.u_file.u_macro/wdata_in*}]

set file $report_dir/3_3_place.loop
report_checks -path_delay max -from $loop_cells -to $loop_registers_only -group_path_count 3 \
    -fields {slew cap fanout} > $file
report_checks -path_delay max -from $loop_registers_only -to $regfile_writes -group_path_count 1 >> $file

set loop_slack [get_property [lindex [find_timing_paths -path_delay max -from $loop_cells -to $loop_registers_only] 0] slack]
set write_slack [get_property [lindex [find_timing_paths -path_delay max -from $loop_registers_only -to $regfile_writes] 0] slack]

# fence use: members outside, others inside, free area
set group [[block] findGroup accumulate_loop]
set box [lindex [[$group getRegion] getBoundaries] 0]
set fence_area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
set member_area 0.0
set outside 0
foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set member_area [expr {$member_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $y < [$box yMin] || $x >= [$box xMax] || $y >= [$box yMax]} {
        incr outside
    }
}
set inside_area 0.0
foreach inst [[block] getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] <= [$box xMin] || [$bbox xMin] >= [$box xMax] || [$bbox yMax] <= [$box yMin] || [$bbox yMin] >= [$box yMax]} {
        continue
    }
    set dx [expr {min([$bbox xMax], [$box xMax]) - max([$bbox xMin], [$box xMin])}]
    set dy [expr {min([$bbox yMax], [$box yMax]) - max([$bbox yMin], [$box yMin])}]
    set inside_area [expr {$inside_area + [microns $dx] * [microns $dy]}]
}

set channel [open $report_dir/3_3_place.loop_slack w]
puts $channel [format "loop slack %.1f\nregfile write slack %.1f" $loop_slack $write_slack]
puts $channel [format "fence %.2f %.2f %.2f %.2f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
puts $channel [format "fence members %d\nmembers outside %d\nmember area %.1f\nfence area %.1f\nfree area %.1f" \
    [llength [$group getInsts]] $outside $member_area $fence_area [expr {$fence_area - $inside_area}]]
close $channel

# failing endpoints by unit, with the unit's worst slack
set units [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        set unit "ports"
    } else {
        set parts [split [get_full_name [get_cells -of_objects $pin]] .]
        set unit [regsub -all {\[[0-9]+\]} [join [lrange $parts 0 end-1] .] {[*]}]
        if {$unit eq ""} {
            set unit "(top)"
        }
    }
    set slack [get_property $path slack]
    if {[dict exists $units $unit]} {
        lassign [dict get $units $unit] count worst
        dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set units $unit [list 1 $slack]
    }
}
set channel [open $report_dir/3_3_place.units w]
puts $channel "failing endpoints by unit\n    count   worst (ps)  unit"
foreach {unit figures} [lsort -stride 2 -index {1 0} -integer -decreasing $units] {
    puts $channel [format "%9d %12.1f  %s" {*}$figures $unit]
}

# cells by unit: a unit's registers and the gates of their fan-in cones,
# each gate counted once, in the first unit whose cone reaches it
set owner [dict create]
set top_units [lsort -unique [lmap cell [get_cells -filter "is_sequential == 1" *] {
    lindex [split [get_full_name $cell] .] 0
}]]
set counts [dict create]
foreach unit $top_units {
    set registers [get_cells -filter "is_sequential == 1" "$unit.*"]
    if {![llength $registers]} {
        continue
    }
    set count [llength $registers]
    foreach cell [get_fanin -to [get_pins -of_objects $registers -filter "name == D"] -flat -only_cells] {
        set name [get_full_name $cell]
        if {[get_property $cell is_sequential] || [get_property $cell is_macro] || [dict exists $owner $name]} {
            continue
        }
        dict set owner $name $unit
        incr count
    }
    dict set counts $unit [list [llength $registers] $count]
}
set placed 0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        incr placed
    }
}
puts $channel "\ncells by unit (its registers and the gates of their data cones)\n registers      cells  unit"
set counted 0
foreach {unit figures} [lsort -stride 2 -index {1 1} -integer -decreasing $counts] {
    puts $channel [format "%10d %10d  %s" {*}$figures $unit]
    incr counted [lindex $figures 1]
}
puts $channel [format "%10s %10d  %s" "" [expr {$placed - $counted}] "in no data cone (clock, scan, port and macro paths)"]
puts $channel [format "%10s %10d  %s" "" $placed "placed cells without taps"]
close $channel
