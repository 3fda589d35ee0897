# tile_engine layout settings, by stage

# floorplan
set utilization 0.66
set core_margin 1.08
set macro_master fakeram_256x128
set macro_share_of_width 0.70
set macro_spacing 0.1
set tier_strip 12.0
set kernel_pattern *kernel*

# pins and routing
set pin_layer M4
set min_routing_layer M2
set max_routing_layer M6

# taps and grid
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0

# placement
set place_density 0.70

# scan
set scan_port_edge left
set scan_chain_limit 500

# clock tree
set clock_port clk
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set sram_pattern fakeram*
set sram_clock_pins {clk}
set hold_margin 10
set sram_clock_lead 50

# global route; the clock keeps to the layers above the macros' pins
set min_clock_routing_layer M4
set routing_adjustment 0.25

# repair on the routed database
set eco_rounds 3
set eco_setup_margin 5

# finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
