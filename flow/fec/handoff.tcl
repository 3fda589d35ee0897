# fec abstract and timing view of one corner, from the final database

set layout $::env(HANDOFF_LAYOUT)
set output $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
file mkdir $output $work

# One corner a session, because with several corners loaded the fast view
# gets the slow clock-to-output delays.
set corner $::env(CORNER)
set corner_name [string toupper $corner]
foreach lib [list {*}$::env(${corner_name}_LIBS) {*}$::env(MACRO_${corner_name}_LIBS)] {
    read_liberty $lib
}
read_db $layout/6_1_finish.odb
read_spef $layout/final.spef

# The view is timed without the port drivers, because the timing model counts
# a driver into every arc and the chip adds its own.
set input [open $::env(SDC)]
set sdc $work/model_$corner.sdc
set model_sdc [open $sdc w]
foreach line [split [read $input] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $model_sdc $line
    }
}
close $input
close $model_sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name fec_$corner -cell_name fec $output/fec_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output/fec.lef
}
