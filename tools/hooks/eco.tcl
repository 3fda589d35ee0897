# laypnr, on the routed database after the repair rounds

# A level that sets eco_routed_setup_margin has laypnr's repair_routed_timing
# take the paths that the rounds left: it can route late long nets again and
# put repeaters where their wires went round, which the rounds' repair on
# routed wires cannot. Its session keeps the repair's working parasitics, so
# the wires are extracted again for the reports that follow.
if {[info exists ::eco_routed_setup_margin]} {
    hold_scan_enable_tree 1
    repair_routed_timing -rounds 2 -setup_margin $::eco_routed_setup_margin -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $::env(RC_RULES)]
    hold_scan_enable_tree 0
    extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
}

# A level that sets eco_finish_route has the router mend the markers that its
# last call left, with laypnr's finish_route, and counts what remains.
if {[info exists ::eco_finish_route] && $::eco_finish_route} {
    set left [finish_route]
    puts "finish_route: $left markers left"
    detailed_route -check_only -output_drc $::report_dir/5_3_eco.drc
}
