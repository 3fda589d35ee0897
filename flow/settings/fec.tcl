# fec layout settings, by stage

# floorplan
set aspect_ratio 1.4
set core_margin 2.16
set engine_master tile_engine
set engine_channel 10.0
set engine_band 45.0
set field_channel 20.0
# back-to-back macro columns keep apart by this much, or their obstructions
# break the spacing rules on M1 to M4
set column_gap 1.08
set intake_strip 20.0
set merge_strip 20.0
set slot_gap 2.16
set sram_master fakeram7_256x256
set regfile_master fakeregfile_128x64

# macros by instance name
set engines {nw u_engine_nw ne u_engine_ne sw u_engine_sw se u_engine_se}
set map_macros {nw {*quadrant\[0\]*} ne {*quadrant\[1\]*} sw {*quadrant\[2\]*} se {*quadrant\[3\]*}}
set exposure_macros {west {*side\[0\]*} east {*side\[1\]*}}

# placement regions and placement settings
source flow/settings/fec_place.tcl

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
set sram_clock_nearest 1

# Once the taps are balanced, a port register more than trim_window early
# of the mean arrival, or an SRAM clock pin that far from its lead, gets up
# to trim_buffers_max delay buffers. An SRAM's clock may move up the tree to
# nets whose driver lies within sram_clock_reach of its pin.
set trim_window 15.0
set trim_buffers_max 6
set trim_buffer BUFx4_ASAP7_75t_L
set trim_ports_skipped {scan_en}
set sram_clock_reach 150.0

# After placement the regions are released, and long port nets (pins to the
# engines' scan ports and to the reset synchronizers) get buffer chains of
# their own along their path.
set release_regions 1
set port_nets_skipped {clk ring_clk scan_en}
set port_net_reach 100.0
set port_net_loads 4
set port_buffer_step 50.0
set port_buffer_cell BUFx6f_ASAP7_75t_SL
set port_edge_inset 3.0

# global route; the clock keeps to the layers above the macros' pins. Setup
# and hold are repaired on its wires, but not the design rules, whose repair
# buffers for length and edges over the blocks. Detailed routing is bounded
# by detailed_route_time_limit seconds.
set min_clock_routing_layer M4
set routing_adjustment 0.25
set global_route_allow_congestion 0
set global_route_repair 1
set global_route_repair_design 0
set detailed_route_time_limit 900

# repair on the routed database; a round's detailed route also clears most
# of what the first route left (554 to 1 in fec-route-15)
set eco_rounds 1
set eco_setup_margin 5
set eco_finish_route 1

# The routed setup came out about 20 ps worse at sign-off than in the flow
# (fec-route-17), so the last repair on the routed database aims 25 ps above.
set eco_routed_setup_margin 25

# finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
