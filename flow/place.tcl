# Timing-driven placement of the stitched netlist, electrical repair and
# legalization

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 3_2_scan_stitch

set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook place
global_placement -timing_driven -density $place_density -skip_initial_place

estimate_parasitics -placement
repair_design

# Setup is repaired here already, so that the placed slack shows what the
# netlist can reach; hold waits for the clock tree.
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_3_place
report_cell_usage > $report_dir/3_3_place.cells

save_checkpoint 3_3_place 1
