# tile_engine, scan shift mode

# Scan shift holds scan_en high for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# mission ports keep half of the shift period, as in mission mode
set half_period 5000
set_input_delay {*}$outside -max $half_period [get_ports {rst_n tile_start pixel_valid pixel_data[*] kernel_valid kernel_index[*] kernel_value[*] out_hold}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n tile_start pixel_valid pixel_data[*] kernel_valid kernel_index[*] kernel_value[*] out_hold}]
set_output_delay {*}$outside -max $half_period [get_ports {tile_done idle pixel_hold out_valid out_data[*] out_row[*] out_pair[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tile_done idle pixel_hold out_valid out_data[*] out_row[*] out_pair[*]}]
