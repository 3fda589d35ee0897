# fec macro placement
#
# Engines: a 2 x 2 array in the middle, channels of engine_channel between
# them. Each engine's port edge (west in its own frame) faces its map macros:
# the west engines stand in R0, the east ones mirrored (MY), and the lower row
# is mirrored about x (MX, R180), so that the engines' own SRAM tiers meet at
# the array's outer corners.
#
# Fields: beside each engine column, three columns of five slots. The inner
# column holds two map macros of each engine of that column, with their pins
# towards the engines. The outer pair faces a channel that holds the exposure
# read-add-write and the dose lanes: the column next to the inner one holds
# the other two map macros of each engine and one exposure bank, the outer
# column the other four exposure banks. Slot 2 (the middle) of the inner and
# outer columns stays free.
#
#   west:  regfiles R0 | outer MY | channel | next R0 | inner MY | band | engines
#   east:  engines | band | inner R0 | next MY | channel | outer R0
#
# The row-sum regfiles stand west of the field, at mid-height, with their pins
# towards the intake strip at the west edge.

source flow/common.tcl
source flow/settings/$level.tcl
load_checkpoint 2_2_scan_swap

# a macro's size in whole sites and rows, so that all positions stay on the grid
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set site [find_site asap7sc7p5t]
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]
    return [list [expr {ceil([microns [$master getWidth]] / $site_width - 1e-6) * $site_width}] \
                 [expr {ceil([microns [$master getHeight]] / $row_height - 1e-6) * $row_height}]]
}
lassign [master_size $engine_master] engine_width engine_height
lassign [master_size $sram_master] sram_width sram_height
lassign [master_size $regfile_master] regfile_width regfile_height

set site [find_site asap7sc7p5t]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
# Positions snap down to the site and row grid, which keeps the engine
# channels within their width.
proc on_grid {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# Pin centres of a placed macro on the horizontal pin layer, in twice the
# database unit, so that a centre between two units stays exact
proc pin_centres {inst} {
    set centres {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $::pin_layer_horizontal} {
                    lappend boxes $box
                }
            }
        }
        if {[llength $boxes] == 1} {
            set pin [$iterm getBBox]
            lappend centres [expr {[$pin yMin] + [$pin yMax]}]
        }
    }
    return $centres
}

# Each macro's signal pins must lie on the pin layer's tracks, or the router
# finds no access to them. After the row snap a macro moves towards the core's
# middle to the nearest height that does, so that the engine channels never
# widen and the fields stay inside the core. The offset is read from the
# placed pins, which covers every orientation.
set pin_track_grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_horizontal]]
lassign [$pin_track_grid getGridPatternY 0] pin_track_origin pin_track_count pin_track_step

proc track_offset {inst} {
    set offsets [lsort -unique -integer [lmap centre [pin_centres $inst] {
        expr {($centre - 2 * $::pin_track_origin) % (2 * $::pin_track_step)}
    }]]
    if {[llength $offsets] != 1 || [lindex $offsets 0] % 2} {
        error "[$inst getName]: pins at [llength $offsets] offsets to the $::pin_layer_horizontal tracks, no height puts them all on a track"
    }
    return [expr {[lindex $offsets 0] / 2}]
}

proc place {name x y orientation} {
    set x [on_grid $x $::site_width]
    set y [on_grid $y $::row_height]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [[block] findInst $name]
    set offset [track_offset $inst]
    set box [$inst getBBox]
    if {$offset} {
        if {[$box yMin] + [$box yMax] > 2 * [dbu $::middle_y]} {
            set move [expr {-$offset}]
        } else {
            set move [expr {$::pin_track_step - $offset}]
        }
        set y [microns [expr {[dbu $y] + $move}]]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        if {[track_offset $inst]} {
            error "$name: pins still off the $::pin_layer_horizontal tracks at y $y"
        }
    }
    $inst setPlacementStatus FIRM
    puts [format "  %-50s %8.3f %8.3f %s" $name $x $y $orientation]
}

# band positions, west to east
set regfile_x [on_grid [expr {$core_x0 + $intake_strip}] $site_width]
set west_outer_x [on_grid [expr {$regfile_x + $regfile_width + 2 * $macro_halo}] $site_width]
set west_next_x [on_grid [expr {$west_outer_x + $sram_width + $field_channel}] $site_width]
set west_inner_x [on_grid [expr {$west_next_x + $sram_width + $column_gap}] $site_width]
set array_x [on_grid [expr {$west_inner_x + $sram_width + $engine_band}] $site_width]
set east_inner_x [on_grid [expr {$array_x + 2 * $engine_width + $engine_channel + $engine_band}] $site_width]
set east_next_x [on_grid [expr {$east_inner_x + $sram_width + $column_gap}] $site_width]
set east_outer_x [on_grid [expr {$east_next_x + $sram_width + $field_channel}] $site_width]
if {$east_outer_x + $sram_width + $merge_strip > $core_x1 + $site_width} {
    error "east field ends at [expr {$east_outer_x + $sram_width}] um, leaving less than the merge strip"
}

# engines
set array_y [on_grid [expr {$middle_y - $engine_height - $engine_channel / 2}] $row_height]
set upper_y [expr {$array_y + $engine_height + [on_grid $engine_channel $row_height]}]
set east_x [expr {$array_x + $engine_width + [on_grid $engine_channel $site_width]}]
place [dict get $engines nw] $array_x $upper_y R0
place [dict get $engines ne] $east_x $upper_y MY
place [dict get $engines sw] $array_x $array_y MX
place [dict get $engines se] $east_x $array_y R180

# The channels between the engines carry the clock trunk and a few control
# nets, so soft blockages keep the placer's logic out of them.
set array_x1 [expr {$east_x + $engine_width}]
set array_y1 [expr {$upper_y + $engine_height}]
foreach box [list \
        [list [expr {$array_x + $engine_width}] $array_y $east_x $array_y1] \
        [list $array_x [expr {$array_y + $engine_height}] $array_x1 $upper_y]] {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}

# map and exposure fields
proc matching {pattern} {
    set found {}
    foreach inst [instances_of $::sram_master] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found [$inst getName]
        }
    }
    return $found
}
set slot_y {}
set column_y0 [expr {$middle_y - (5 * $sram_height + 4 * $slot_gap) / 2}]
for {set slot 4} {$slot >= 0} {incr slot -1} {
    lappend slot_y [expr {$column_y0 + (4 - $slot) * ($sram_height + $slot_gap)}]
}
set slot_y [lreverse $slot_y]

foreach {side north south inner_x next_x outer_x inner_orientation} [list \
        west nw sw $west_inner_x $west_next_x $west_outer_x MY \
        east ne se $east_inner_x $east_next_x $east_outer_x R0] {
    set next_orientation [expr {$inner_orientation eq "MY" ? "R0" : "MY"}]
    set upper [matching [dict get $map_macros $north]]
    set lower [matching [dict get $map_macros $south]]
    set banks [matching [dict get $exposure_macros $side]]
    if {[llength $upper] != 4 || [llength $lower] != 4 || [llength $banks] != 5} {
        error "$side field: [llength $upper] + [llength $lower] map macros and [llength $banks] exposure banks, expected 4 + 4 and 5"
    }
    place [lindex $upper 0] $inner_x [lindex $slot_y 0] $inner_orientation
    place [lindex $upper 1] $inner_x [lindex $slot_y 1] $inner_orientation
    place [lindex $lower 0] $inner_x [lindex $slot_y 3] $inner_orientation
    place [lindex $lower 1] $inner_x [lindex $slot_y 4] $inner_orientation
    place [lindex $upper 2] $next_x [lindex $slot_y 0] $next_orientation
    place [lindex $upper 3] $next_x [lindex $slot_y 1] $next_orientation
    place [lindex $banks 0] $next_x [lindex $slot_y 2] $next_orientation
    place [lindex $lower 2] $next_x [lindex $slot_y 3] $next_orientation
    place [lindex $lower 3] $next_x [lindex $slot_y 4] $next_orientation
    foreach bank [lrange $banks 1 end] slot {0 1 3 4} {
        place $bank $outer_x [lindex $slot_y $slot] $inner_orientation
    }
}

# row-sum regfiles, stacked at mid-height
set regfiles [instances_of $regfile_master]
set stack_height [expr {[llength $regfiles] * $regfile_height + ([llength $regfiles] - 1) * $slot_gap}]
set y [expr {$middle_y + $stack_height / 2 - $regfile_height}]
foreach inst $regfiles {
    place [$inst getName] $regfile_x $y R0
    set y [expr {$y - $regfile_height - $slot_gap}]
}

# accumulate loop
# Its registers, the file registers and every gate that serves only them are
# fenced west of the regfiles' pin edge, centred on the stack. The fence is
# sized below full, so that repair buffers and the next stepping's saturation
# logic (about 60 cells) find free sites inside it.
set loop_members [get_cells [list $loop_registers $loop_inputs]]
set loop_set [dict create]
foreach cell $loop_members {
    dict set loop_set [get_full_name $cell] 1
}
set cone [get_fanin -to [get_pins -of_objects [get_cells $loop_registers] -filter "name == D"] -flat -only_cells]
set cone_set $loop_set
foreach cell $cone {
    if {![get_property $cell is_sequential]} {
        dict set cone_set [get_full_name $cell] 1
    }
}
foreach cell $cone {
    set name [get_full_name $cell]
    if {[get_property $cell is_sequential] || [dict exists $loop_set $name]} {
        continue
    }
    set inst [[block] findInst $name]
    set serves_loop 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            set serves_loop 0
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![dict exists $cone_set [[$load getInst] getName]]} {
                set serves_loop 0
            }
        }
    }
    if {$serves_loop} {
        dict set loop_set $name 1
    }
}

set loop_area 0.0
foreach name [dict keys $loop_set] {
    set master [[[block] findInst $name] getMaster]
    set loop_area [expr {$loop_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set loop_x1 [on_grid [expr {$regfile_x - $macro_halo}] $site_width]
set loop_x0 [on_grid [expr {$loop_x1 - $loop_region_width}] $site_width]
set loop_height [expr {ceil($loop_area / $loop_region_utilization / ($loop_x1 - $loop_x0) / $row_height) * $row_height}]
set loop_y0 [on_grid [expr {$middle_y - $loop_height / 2}] $row_height]
set loop_y1 [expr {$loop_y0 + $loop_height}]
set region [odb::dbRegion_create [block] accumulate_loop]
odb::dbBox_create $region [dbu $loop_x0] [dbu $loop_y0] [dbu $loop_x1] [dbu $loop_y1]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region accumulate_loop]
foreach name [dict keys $loop_set] {
    $group addInst [[block] findInst $name]
}
puts [format "loop region: %d cells, %.1f um2 in %.2f %.2f %.2f %.2f" \
    [dict size $loop_set] $loop_area $loop_x0 $loop_y0 $loop_x1 $loop_y1]

# units at the edges
# The intake, the readout with the dose port, and the ring stop stand at the
# edges of their pins, so that a ready input reaches its port stage within the
# port budget and the units' own loops stay short. Each unit's registers are
# confined to a box at its edge, centred where the pins are; other cells may
# share the box.
set spans [dict create \
    west  [list $core_x0 [expr {$middle_y - $port_region_span / 2}] [expr {$core_x0 + $port_region_depth}] [expr {$middle_y + $port_region_span / 2}]] \
    east  [list [expr {$core_x1 - $port_region_depth}] [expr {$middle_y - $port_region_span / 2}] $core_x1 [expr {$middle_y + $port_region_span / 2}]] \
    north [list [expr {($core_x0 + $core_x1 - $ring_region_span) / 2}] [expr {$core_y1 - $port_region_depth}] [expr {($core_x0 + $core_x1 + $ring_region_span) / 2}] $core_y1]]
foreach {edge patterns} $port_regions {
    set members {}
    foreach inst [[block] getInsts] {
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend members $inst
                break
            }
        }
    }
    if {![llength $members]} {
        error "port region $edge: no register matches $patterns"
    }
    lassign [dict get $spans $edge] x0 y0 x1 y1
    set region [odb::dbRegion_create [block] port_$edge]
    # The legalizer places no cell in regions that overlap, so a port region
    # is cut around the loop's fence.
    if {$x0 < $loop_x1 && $loop_x0 < $x1 && $y0 < $loop_y1 && $loop_y0 < $y1} {
        set boxes [list \
            [list $x0 $y0 $x1 $loop_y0] [list $x0 $loop_y1 $x1 $y1] \
            [list $x0 $loop_y0 $loop_x0 $loop_y1] [list $loop_x1 $loop_y0 $x1 $loop_y1]]
    } else {
        set boxes [list [list $x0 $y0 $x1 $y1]]
    }
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 > $bx0 && $by1 > $by0} {
            odb::dbBox_create $region [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
        }
    }
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region port_$edge]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "port region %s: %d registers in %.1f %.1f %.1f %.1f" $edge [llength $members] $x0 $y0 $x1 $y1]
}

# band regions
# The stages that cross west to east stand in thirds of the north and south
# bands, so that each hop of a crossing is about a third of its way. A member
# is named by a regular expression, and by the range of its last index where
# one array holds registers of several places. The legalizer keeps every
# other cell out of a region, so only stages with little logic of their own
# are placed this way, in boxes that never overlap.
set third [expr {($array_x1 - $array_x) / 3}]
set x_spans [dict create \
    array_west   [list $array_x [expr {$array_x + $third}]] \
    array_middle [list [expr {$array_x + $third}] [expr {$array_x1 - $third}]] \
    array_east   [list [expr {$array_x1 - $third}] $array_x1]]
set y_spans [dict create \
    north_band [list $array_y1 $core_y1] \
    south_band [list $core_y0 $array_y]]

proc region_member {name members} {
    foreach member $members {
        lassign $member pattern low high
        if {![regexp $pattern $name]} {
            continue
        }
        if {$low eq {}} {
            return 1
        }
        if {[regexp {\[(\d+)\][^\[]*$} $name -> index] && $index >= $low && $index <= $high} {
            return 1
        }
    }
    return 0
}

foreach {name spans members} $band_regions {
    lassign $spans x_span y_span
    lassign [dict get $x_spans $x_span] x0 x1
    lassign [dict get $y_spans $y_span] y0 y1
    set found {}
    foreach inst [[block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[region_member [string map {\\ {}} [$inst getName]] $members]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "band region $name: no register matches"
    }
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $found {
        $group addInst $inst
    }
    puts [format "band region %s: %d registers in %.1f %.1f %.1f %.1f" $name [llength $found] $x0 $y0 $x1 $y1]
}

save_checkpoint 2_3_macros
