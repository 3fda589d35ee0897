# Repair on the routed database: timing at both corners on extracted
# parasitics, and a detailed route of what each round changed

source flow/common.tcl
source flow/backend.tcl
source flow/settings/$level.tcl
load_routed_checkpoint 5_2_drt

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set route_limit {}
if {[info exists detailed_route_time_limit]} {
    set route_limit [list -droute_time_limit $detailed_route_time_limit]
}
set congestion {}
if {[info exists global_route_allow_congestion] && $global_route_allow_congestion} {
    set congestion -allow_congestion
}
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
report_corners 5_3_eco_before

proc worst {side} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# A round repairs setup and hold on the extracted wires, places and routes the
# cells that it added or resized, and extracts again. The clock tree's routes
# move in each round too, so hold is judged anew after each.
set round 0
while {$round < $eco_rounds && ([worst max] < 0 || [worst min] < 0)} {
    incr round
    puts [format "eco round %d: setup %.2f, hold %.2f" $round [worst max] [worst min]]
    global_route -start_incremental
    repair_design
    hold_scan_enable_tree 1
    repair_timing -setup -setup_margin $eco_setup_margin
    hold_scan_enable_tree 0
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental {*}$congestion
    detailed_route -output_drc $report_dir/5_3_eco.drc -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1 {*}$route_limit
    extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
}
puts [format "eco after %d rounds: setup %.2f, hold %.2f" $round [worst max] [worst min]]

# markers the router left, mended by the tools where they can
run_hook eco

report_corners 5_3_eco
check_antennas -report_file $report_dir/5_3_eco.antenna
report_cell_usage > $report_dir/5_3_eco.cells
save_checkpoint 5_3_eco
