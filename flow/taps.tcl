# Well taps and end caps

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 2_4_pins

# Rows are cut back around the macros, so the halo also keeps cells off their
# pin edges. End caps are the tap cell too, so every row segment, also the short
# ones in the macro channels, ends on a tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_checkpoint 2_5_taps
