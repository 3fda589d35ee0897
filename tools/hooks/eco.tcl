# laypnr, on the routed database after the repair rounds
# A level that sets eco_finish_route has the router mend the markers that its
# last call left, with laypnr's finish_route, and counts what remains.
if {[info exists ::eco_finish_route] && $::eco_finish_route} {
    set left [finish_route]
    puts "finish_route: $left markers left"
    detailed_route -check_only -output_drc $::report_dir/5_3_eco.drc
}
