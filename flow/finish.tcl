# Fillers, then the final database, DEF, netlist and parasitics, and the
# reports at all three corners

source flow/common.tcl
source flow/backend.tcl
source flow/settings/$level.tcl
load_routed_checkpoint $::env(FINISH_FROM) {slow typical fast}

filler_placement $fill_cells
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the layout is written first.
save_checkpoint 6_1_finish
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# A route taken on with its congestion keeps its parasitics despite its
# shorts and opens, so that the rest of the stage still reports.
set extraction {}
if {[info exists global_route_allow_congestion] && $global_route_allow_congestion} {
    set extraction -allow_connection_faults
}
extract_parasitics -ext_model_file $::env(RC_RULES) {*}$extraction
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corners 6_1_finish
report_cell_usage > $report_dir/6_1_finish.cells
report_clock_skew > $report_dir/6_1_finish.skew
report_check_types -corner typical -max_slew -verbose > $report_dir/6_1_finish.typical_slew
report_sram_clocks $report_dir/6_1_finish.sram $sram_pattern $sram_clock_pins
