# gatesyn script: one level of the design at the slow corner
# Inputs come from the environment that tools/tools.mk sets.

set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)
set report_dir [file dirname $output]

set_thread_count $::env(SYNTH_THREADS)

# libraries
# LVT comes first: it sets the units, and the don't-use list leaves it the only
# flavour of flip-flop and clock cell.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBERTY)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEF)
source $::env(SYNTH_RC_TCL)

# sources
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)

# registers stay as written: sign-off pairs them by name, and the ECO spare
# status bit is read by nothing yet
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -effort $::env(SYNTH_EFFORT)

write_netlist $output
report_cell_usage > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 20 -format end > $report_dir/synth_timing.rpt
report_wns > $report_dir/synth_wns.rpt
report_tns >> $report_dir/synth_wns.rpt
