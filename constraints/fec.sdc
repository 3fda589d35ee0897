# fec, layout constraints (mission timing with scan_en left free)

# core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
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

# shot port; shot_ready takes the dose port's output figure
set_input_delay {*}$core -max 300 [get_ports {shot_valid shot_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {shot_valid shot_data[*]}]
set_output_delay {*}$core -max 330 [get_ports shot_ready]
set_output_delay {*}$core -min 0 [get_ports shot_ready]

# dose factor port; dose_ready takes the shot port's input figure
set_output_delay {*}$core -max 330 [get_ports {dose_valid dose_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dose_valid dose_data[*]}]
set_input_delay {*}$core -max 300 [get_ports dose_ready]
set_input_delay {*}$core -min 0 [get_ports dose_ready]

# register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports get a quarter of the period, because the engines' own scan ports
# already take half of it inside. The last chain holds the ring domain's flops
# and is timed on the ring clock.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 185 [get_ports [list scan_en {*}$core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [list scan_en {*}$core_scan_in]]

# scan_en changes only around scan shift, which runs at 10 ns, and its tree
# spans the whole block, so the layout gives it 13 core cycles (9.6 ns) to
# settle. The mission-mode file holds scan_en at 0 and leaves this out.
# The ring registers take the same time through a bound of their own, which
# wins over the crossing bound below. The gate-level scan testbench fails when
# scan_en changes less than 13 core cycles ahead of a clk or ring_clk edge.
if {![info exists scan_enable_held]} {
    set_multicycle_path 13 -setup -from [get_ports scan_en]
    set_multicycle_path 12 -hold -from [get_ports scan_en]
    set_max_delay 9629 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}
set_output_delay {*}$core -max 185 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# A core chain's scan_out is read only while shifting. After a capture edge
# the tester raises scan_en, which has 9.6 ns to settle before the first shift
# edge, and strobes scan_out up to 4 ns (the shift budget) ahead of that edge,
# so the captured value has at least 5.6 ns. Seven core cycles (5.18 ns) with
# the port's 185 ps fit inside that. Shift mode times these ports at 10 ns.
# The gate-level scan testbench fails when it strobes a core chain's scan_out
# less than 7 core cycles after a clk edge.
set_multicycle_path 7 -setup -to [get_ports $core_scan_out]
set_multicycle_path 6 -hold -to [get_ports $core_scan_out]

set_input_delay {*}$ring -max 4000 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max 4000 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0 [get_ports "scan_out\[$ring_chain\]"]

# resets
# rst_n and ring_rst_n set the synchronizers' first flops directly, so they
# are asynchronous. One core period bounds them, with no hold check.
# Their delay counts from the pin's edge, not from the mean clock arrival:
# the bound ignores the capture latency, so an input delay that carried the
# tree's latency (about 760 ps at the slow corner) would leave it no time.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# Core and ring registers meet only through two-flop synchronizers and
# handshake-held words. One core period bounds every crossing, so that a held
# word settles before its request is seen, and hold is not checked across them.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
