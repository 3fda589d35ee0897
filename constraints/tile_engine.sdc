# tile_engine, layout constraints (mission timing with scan_en left free)

# core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tile SRAM has only a typical view, so it takes twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every engine port is registered inside and at the top, so each side of a
# crossing path gets half of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period [expr {740.7 / 2}]

# tile control and pixel stream
set_input_delay {*}$outside -max $half_period [get_ports {rst_n tile_start pixel_valid pixel_data[*] kernel_valid kernel_index[*] kernel_value[*] out_hold}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n tile_start pixel_valid pixel_data[*] kernel_valid kernel_index[*] kernel_value[*] out_hold}]
set_output_delay {*}$outside -max $half_period [get_ports {tile_done idle pixel_hold out_valid out_data[*] out_row[*] out_pair[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tile_done idle pixel_hold out_valid out_data[*] out_row[*] out_pair[*]}]

# scan
set_input_delay {*}$outside -max $half_period [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
