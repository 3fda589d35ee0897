# Global route, repair on its wires, antennas

source flow/common.tcl
source flow/backend.tcl
source flow/settings/$level.tcl
load_routed_checkpoint 4_1_cts

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
run_hook route_global
set congestion {}
if {[info exists global_route_allow_congestion] && $global_route_allow_congestion} {
    set congestion -allow_congestion
}
global_route -congestion_report_file $report_dir/5_1_grt.congestion {*}$congestion

# Repair on the global routes' parasitics. The cells that moved are routed
# again at the end of the incremental session. A level may leave it out
# (global_route_repair 0) where the route's detours make it run for long, or
# leave out its design repair alone (global_route_repair_design 0): on the
# top's routes that buffered 26,918 nets for their length and for edges over
# the blocks, which no limit asks for, and lost 60 ps of setup (fec-route-15).
estimate_parasitics -global_routing
report_corners 5_1_grt_before
if {![info exists global_route_repair] || $global_route_repair} {
    global_route -start_incremental
    if {![info exists global_route_repair_design] || $global_route_repair_design} {
        repair_design
    }
    hold_scan_enable_tree 1
    repair_timing -setup
    hold_scan_enable_tree 0
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_incremental.congestion
}

# ASAP7's technology LEF has no antenna rules, so this finds nothing there;
# the step stays for kits that have them.
if {[check_antennas -report_file $report_dir/5_1_grt.antenna] > 0} {
    repair_antennas -jumper_only
    check_antennas -report_file $report_dir/5_1_grt.antenna
}

estimate_parasitics -global_routing
report_corners 5_1_grt
report_cell_usage > $report_dir/5_1_grt.cells

save_checkpoint 5_1_grt
