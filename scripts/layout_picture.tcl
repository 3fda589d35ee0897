# PNG of a placed level, from its DEF; run by openroad with
# QT_QPA_PLATFORM=offscreen

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEF) {*}$::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
