# fec outline, rows and tracks
#
# The width is the sum of the bands across the block, west to east:
#
#   intake strip | regfiles | map and exposure field | logic band |
#   engine array (2 x 2, channels between) | logic band | field | merge strip
#
# A field is three macro columns: an outer pair that faces a channel, and an
# inner column that faces the engines across the logic band. The height
# follows from the aspect ratio, and must hold the engine array and five
# macro slots a column.

source flow/common.tcl
source flow/settings/$level.tcl
read_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $::env(TOP)
read_constraints

# a macro's size in whole sites and rows, so that all positions stay on the grid
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set site [find_site asap7sc7p5t]
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]
    return [list [expr {ceil([microns [$master getWidth]] / $site_width - 1e-6) * $site_width}] \
                 [expr {ceil([microns [$master getHeight]] / $row_height - 1e-6) * $row_height}]]
}
lassign [master_size $engine_master] engine_width engine_height
lassign [master_size $sram_master] sram_width sram_height
lassign [master_size $regfile_master] regfile_width regfile_height

set field_width [expr {3 * $sram_width + $column_gap + $field_channel + $engine_band}]
set west_width [expr {$intake_strip + $regfile_width + 2 * $macro_halo + $field_width}]
set east_width [expr {$field_width + $merge_strip}]
set array_width [expr {2 * $engine_width + $engine_channel}]
set array_height [expr {2 * $engine_height + $engine_channel}]
set column_height [expr {5 * $sram_height + 4 * $slot_gap}]

set site [find_site asap7sc7p5t]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [expr {ceil(($west_width + $array_width + $east_width) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect_ratio / $row_height) * $row_height}]
if {$core_height < $array_height + 2 * $engine_band || $core_height < $column_height} {
    error "core height $core_height um holds neither the engine array ($array_height um) nor a macro column ($column_height um)"
}
puts [format "outline: engines %.2f x %.2f um, west %.2f, array %.2f, east %.2f, core %.2f x %.2f um" \
    $engine_width $engine_height $west_width $array_width $east_width $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t
source $::env(TRACKS_TCL)

set file [open $report_dir/outline.txt w]
puts $file [format "core_width_um %.3f\ncore_height_um %.3f\ndie_width_um %.3f\ndie_height_um %.3f\nwest_width_um %.3f\narray_width_um %.3f\neast_width_um %.3f" \
    $core_width $core_height $die_width $die_height $west_width $array_width $east_width]
close $file

save_checkpoint 2_1_floorplan
