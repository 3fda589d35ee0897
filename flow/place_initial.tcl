# First global placement, by wire length alone: it gives the scan stitch the
# flops' places

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 2_6_pdn

set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density

save_checkpoint 3_1_place_initial
