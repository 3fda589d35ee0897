# tile_engine macro placement
#
# The nine tile SRAMs stand in two tiers along the north and south edges of the
# two thirds of the core away from the port edge (west). They come in facing
# pairs, MY then R0 across a channel, so that every pin edge (west in R0) faces
# a channel that holds its read and write registers. The north tier also holds
# the kernel SRAM alone at its west end, in R0, facing the port-side logic.
#
#   north:  [kernel R0] [MY | channel | R0] [MY | channel | R0]
#   south:              [MY | channel | R0] [MY | channel | R0]

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 2_2_scan_swap

set macros [instances_of $macro_master]
set kernel {}
set buffers {}
foreach inst $macros {
    if {[string match $kernel_pattern [$inst getName]]} {
        lappend kernel $inst
    } else {
        lappend buffers $inst
    }
}
if {[llength $kernel] != 1 || [llength $buffers] != 8} {
    error "expected one kernel and eight buffer macros, found [llength $kernel] and [llength $buffers]"
}

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set master [[lindex $macros 0] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]

# Positions stay on the site grid, so that rows and taps line up at the
# macros: each macro takes a whole number of sites.
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set site [find_site asap7sc7p5t]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
# Macros that stand back to back keep macro_spacing between them, since their
# obstructions cover every layer up to the pins' and would break the spacing
# rule where they nearly touch.
set slot_width [expr {ceil(($width + $macro_spacing) / $site_width) * $site_width}]

# tier width and the channel that each pair faces
set tier_width [expr {$macro_share_of_width * ($core_x1 - $core_x0)}]
set channel [expr {floor(($tier_width - 5 * $slot_width) / 2 / $site_width) * $site_width}]
set tier_x0 [expr {$core_x1 - 5 * $slot_width - 2 * $channel}]
puts [format "macros: tier %.2f um wide from x %.2f, channels %.2f um" [expr {$core_x1 - $tier_x0}] $tier_x0 $channel]

# The SRAM pins are reachable only where they lie on the pin layer's
# tracks, so each tier stands at the nearest height inside the core that puts
# them there: the north tier moves down to it, the south tier up.
set pin_shape [lindex [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry] 0]
set pin_center [microns [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2}]]
set track_grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set track_origin [microns $track_origin]
set track_step [microns $track_step]
proc on_track {y direction} {
    set offset [expr {$::track_origin - $::pin_center}]
    set steps [expr {($y - $offset) / $::track_step}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$offset + $steps * $::track_step}]
}
set north_y [on_track [expr {$core_y1 - $height}] down]
set south_y [on_track $core_y0 up]

set slots {}
lappend slots [list [lindex $kernel 0] $tier_x0 $north_y R0]
set pair_x [expr {$tier_x0 + $slot_width}]
set index 0
foreach tier_y [list $north_y $south_y] {
    set x $pair_x
    for {set pair 0} {$pair < 2} {incr pair} {
        lappend slots [list [lindex $buffers $index] $x $tier_y MY]
        lappend slots [list [lindex $buffers [expr {$index + 1}]] [expr {$x + $slot_width + $channel}] $tier_y R0]
        set x [expr {$x + 2 * $slot_width + $channel}]
        incr index 2
    }
}

foreach slot $slots {
    lassign $slot inst x y orientation
    set x [snap $x $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "  %-40s %8.3f %8.3f %s" [$inst getName] $x $y $orientation]
}

save_checkpoint 2_3_macros
