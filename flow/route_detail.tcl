# Detailed route on the global route's guides

source flow/common.tcl
source flow/backend.tcl
source flow/settings/$level.tcl
load_routed_checkpoint 5_1_grt

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set route_limit {}
if {[info exists detailed_route_time_limit]} {
    set route_limit [list -droute_time_limit $detailed_route_time_limit]
}
run_hook route_detail
detailed_route -output_drc $report_dir/5_2_drt.drc -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1 {*}$route_limit

check_antennas -report_file $report_dir/5_2_drt.antenna
report_cell_usage > $report_dir/5_2_drt.cells

save_checkpoint 5_2_drt
