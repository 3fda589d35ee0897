# tile_engine power grid
#
# M1 and M2 rails under the cells, M5 and M6 straps over everything, and the M6
# straps are the block's supply pins, which the top joins from M7. The SRAMs
# bring their supply on M4 and join the M5 straps above them. M5 straps every
# 2.7 um reach every row segment of the 12 um macro channels twice; at 5.4 um
# the rows there drew their current from one strap and dropped 1.4%, over the
# engine's 1% share.

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 2_5_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_checkpoint 2_6_pdn 1
