# fec, mission mode

# Scan shift is off in mission mode. The layout's own file leaves scan_en free
# so that the shift paths get hold repair too.
set_case_analysis 0 [get_ports scan_en]
set scan_enable_held 1

source constraints/fec.sdc
