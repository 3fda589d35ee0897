# PNG of a placed level, from its DEF; run by openroad with
# QT_QPA_PLATFORM=offscreen

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEF) {*}$::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros only: the grid and the pins would hide them
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
    -display_option {Nets/* false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $::env(PICTURE_PNG)
