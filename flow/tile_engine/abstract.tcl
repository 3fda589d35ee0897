# tile_engine views for the top from the final database: the abstract, and
# one timing view a corner, each in a session of its own

source flow/common.tcl

set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set libs(slow) [list {*}$::env(SLOW_LIBS) {*}$::env(MACRO_SLOW_LIBS)]
set libs(typical) [list {*}$::env(TYPICAL_LIBS) {*}$::env(MACRO_TYPICAL_LIBS)]
set libs(fast) [list {*}$::env(FAST_LIBS) {*}$::env(MACRO_FAST_LIBS)]
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $build_dir/6_1_finish.odb
read_spef $build_dir/final.spef

# The views are timed without the port drivers, because the timing model
# counts a driver into every arc and the top adds its own.
set input [open $::env(SDC)]
set output [open $build_dir/abstract.sdc w]
foreach line [split [read $input] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $output $line
    }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $build_dir/abstract.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name tile_engine_$corner -cell_name tile_engine $build_dir/tile_engine_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/tile_engine.lef
}
