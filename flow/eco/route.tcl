# Overflow ECO, detailed route of the nets that the patch changed; every
# other net keeps its wires

source flow/eco/common.tcl
load_eco_checkpoint $build_dir/eco_2_patch.odb

set route_limit {}
if {[info exists detailed_route_time_limit]} {
    set route_limit [list -droute_time_limit $detailed_route_time_limit]
}
detailed_route -output_drc $report_dir/eco_3_route.drc -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1 {*}$route_limit
set violations [count_violations $report_dir/eco_3_route.drc]
puts "route: $violations violations"
set output [open $build_dir/eco_3_route.violations w]
puts $output $violations
close $output

# every net that the patch changed has its wires again
check_routed $build_dir/eco_2_patch.nets

check_antennas -report_file $report_dir/eco_3_route.antenna
save_checkpoint eco_3_route
