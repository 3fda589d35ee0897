# fec placement: regions and settings

# units at the block's edges: registers kept within port_region_depth of
# their pins' edge, over port_region_span along it (ring_region_span at the
# north edge, which leaves the thirds of the north band free for the
# crossings). Of the intake only the shot port's skid buffer is held, since
# the rest of its logic would be pushed out of the strip.
set port_regions {
    west  {u_intake.u_skid.* u_core_reset.*}
    east  {u_readout.* u_core_reset_east.*}
    north {u_ring_stop.* u_ring_cdc.u_ring_side.*}
}
set port_region_depth 32.0
set port_region_span 300.0
set ring_region_span 90.0

# band regions, each a box given by an x span and a y span of the floorplan
# and its members' names. A crossing's first request stage stands in the
# band's third at its source, its second in the third at its destination, and
# its credits the other way round.
set band_regions {
    band_north_west {array_west north_band} {
        {{^u_exposure\.g_cross\[0\]\.(first_|credit_second)}}
        {{^u_exposure\.g_cross\[1\]\.(second_|credit_first)}}
        {{^u_exposure\.cross_quiet\[} 0 0}
        {{^u_map\.flush_(\w+_)?east(\[|\$)}}
        {{^u_map\.readout_(2|south|right|macro|base|quadrant_word)(\[|\$)}}
        {{^u_map\.west_doses\[} 0 127}
        {{^u_map\.west_valid\[} 0 0}
    }
    band_north_east {array_east north_band} {
        {{^u_exposure\.g_cross\[1\]\.(first_|credit_second)}}
        {{^u_exposure\.g_cross\[0\]\.(second_|credit_first)}}
        {{^u_exposure\.cross_quiet\[} 1 1}
        {{^u_map\.flush_(\w+_)?east_2(\[|\$)}}
        {{^u_map\.readout_(1|row_1|word_1|east|south_east|macro_east|address_east)(\[|\$)}}
        {{^u_map\.west_doses\[} 128 255}
        {{^u_map\.west_valid\[} 1 1}
    }
    band_south_west {array_west south_band} {
        {{^u_exposure\.g_cross\[2\]\.(first_|credit_second)}}
        {{^u_exposure\.g_cross\[3\]\.(second_|credit_first)}}
        {{^u_exposure\.cross_quiet\[} 2 2}
    }
    band_south_east {array_east south_band} {
        {{^u_exposure\.g_cross\[3\]\.(first_|credit_second)}}
        {{^u_exposure\.g_cross\[2\]\.(second_|credit_first)}}
        {{^u_exposure\.cross_quiet\[} 3 3}
    }
}

# accumulate loop: its registers and the file registers that feed it, fenced
# beside the regfiles at loop_region_utilization
set loop_registers {u_intake.u_loop.*}
set loop_inputs {u_intake.file_data*}
set loop_region_width 12.0
set loop_region_utilization 0.45

# placement; repair_margin_sdc holds bounds for placement repair alone, and
# the scan_en tree is held out of setup repair, since its paths have 13 cycles;
# setup is repaired once more after legalization
set place_density 0.60
set repair_margin_sdc constraints/fec_loop_margin.sdc
set scan_enable_tree_held 1
set repair_after_legalization 1
