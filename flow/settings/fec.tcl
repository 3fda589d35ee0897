# fec layout settings, by stage

# floorplan
set aspect_ratio 1.4
set core_margin 2.16
set engine_master tile_engine
set engine_channel 10.0
set engine_band 25.0
set field_channel 20.0
set intake_strip 20.0
set merge_strip 20.0
set slot_gap 2.16
set sram_master fakeram7_256x256
set regfile_master fakeregfile_128x64

# macros by instance name
set engines {nw u_engine_nw ne u_engine_ne sw u_engine_sw se u_engine_se}
set map_macros {nw {*quadrant\[0\]*} ne {*quadrant\[1\]*} sw {*quadrant\[2\]*} se {*quadrant\[3\]*}}
set exposure_macros {west {*side\[0\]*} east {*side\[1\]*}}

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

# pins and routing
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 1.0
set min_routing_layer M2
set max_routing_layer M7

# taps and grid
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0

# scan; each engine's 16 chains take the top's ports from its base index on
set engine_scan_base {u_engine_nw 0 u_engine_ne 16 u_engine_sw 32 u_engine_se 48}
set scan_port_edge bottom
set scan_chain_limit 499

# placement; repair_margin_sdc holds bounds for placement repair alone, and
# the scan_en tree is held out of setup repair, since its paths have 13 cycles;
# setup is repaired once more after legalization
set place_density 0.60
set repair_margin_sdc constraints/fec_loop_margin.sdc
set scan_enable_tree_held 1
set repair_after_legalization 1

# clock tree; SRAM and regfile clock pins hang on the register tree, and
# the engines are balanced by the latency that their timing views give
set clock_port clk
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set sram_pattern fake*
set sram_clock_pins {clk rclk wclk}
set hold_margin 10
set sram_clock_lead 50

# The top's tree has a trunk of our own through the engine channels, with
# buffers at most trunk_step apart, and each clock gate is copied for every
# region and square of clock_gate_span that holds its registers.
set trunk_step 110.0
set clock_gate_span 60.0
set sram_clock_stop {clknet_trunk_* clknet_pad_* clknet_region_*}
set sram_clock_levels 2

# global route; the clock keeps to the layers above the macros' pins. The
# engine bands overflow (fec-route-11), so the route is taken on with its
# congestion and without repair on its wires, whose detours took repair_design
# alone 17 minutes (fec-route-12), and detailed routing is cut off at
# detailed_route_time_limit seconds, to reach a first sign-off run.
set min_clock_routing_layer M4
set routing_adjustment 0.25
set global_route_allow_congestion 1
set global_route_repair 0
set detailed_route_time_limit 900

# repair on the routed database; none in the first pass to sign-off
set eco_rounds 0
set eco_setup_margin 5

# finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
