# fec power grid
#
# M1 and M2 rails under the cells, M5 and M6 straps between the engines, and
# M7 straps over everything, which are the block's supply pins. The engines'
# M6 supply pins join the M7 straps above them. The SRAMs and regfiles bring
# their supply on M4 and join the M5 straps. M7 straps of 0.544 um every
# 10.8 um feed the block, and M5 straps every 2.7 um the rows, as in the
# engine.

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 2_5_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# One pair of M7 straps runs down the middle of the channel between the engine
# columns: the rows there have no other way up than their short M6 segments.
set left [[[block] findInst [dict get $engines nw]] getBBox]
set right [[[block] findInst [dict get $engines ne]] getBBox]
set channel_middle [microns [expr {([$left xMax] + [$right xMin]) / 2}]]
set core_x0 [microns [[[block] getCoreArea] xMin]]
set m7_offset [expr {fmod($channel_middle - (2 * 0.544 + 0.128) / 2 - $core_x0, 10.8)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 stand too close for the kit's V6
# spacing rule, so the cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name memories -macro -cells [list $sram_master $regfile_master] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

define_pdn_grid -name engines -macro -cells $engine_master -voltage_domains CORE
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

save_checkpoint 2_6_pdn 1
