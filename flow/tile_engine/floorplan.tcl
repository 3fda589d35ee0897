# tile_engine outline, rows and tracks

source flow/common.tcl
source flow/settings/$level.tcl
read_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $::env(TOP)
read_constraints

# cell and macro area
# Flops count at the size of their scan twins, which replace them in the next
# stage, so that the outline holds the scan netlist at the planned utilization.
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQNx* [$master getName]]} {
        set master [[ord::get_db] findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_height [microns [$master getHeight]]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at the planned utilization, square where the two macro tiers fit its
# height with a strip for the FFT pipe between them, else just tall enough for
# them and narrower, so that the utilization holds.
set site [find_site asap7sc7p5t]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set side [expr {sqrt($core_area)}]
set height [expr {max($side, 2 * $macro_height + $tier_strip)}]
set core_height [expr {ceil($height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "outline: cells %.0f um2 (scan), macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t
source $::env(TRACKS_TCL)

set file [open $report_dir/outline.txt w]
puts $file [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_width_um %.3f\ncore_height_um %.3f\ndie_width_um %.3f\ndie_height_um %.3f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
close $file

save_checkpoint 2_1_floorplan
