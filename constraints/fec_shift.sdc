# fec, scan shift mode

# Scan shift holds scan_en high for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The map SRAM and the row-sum regfile have only a typical view, so they take
# twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# scan; the last chain holds the ring domain's flops
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 4000 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max 4000 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0 [get_ports "scan_out\[$ring_chain\]"]

# Mission ports are not used in shift; they keep 4 ns, like the scan ports.
set_input_delay {*}$core -max 4000 [get_ports {shot_valid shot_data[*] dose_ready}]
set_input_delay {*}$core -min 0 [get_ports {shot_valid shot_data[*] dose_ready}]
set_output_delay {*}$core -max 4000 [get_ports {shot_ready dose_valid dose_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {shot_ready dose_valid dose_data[*]}]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# resets
# rst_n and ring_rst_n set the synchronizers' first flops directly, so they
# are asynchronous. They keep the mission bound, with no hold check.
# Their delay counts from the pin's edge, not from the mean clock arrival:
# the bound ignores the capture latency, so an input delay that carried the
# tree's latency (about 760 ps at the slow corner) would leave it no time.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# Scan chains never mix clocks, so shift crosses no domain through them. The
# mission paths between the domains keep their bound, with no hold check.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
