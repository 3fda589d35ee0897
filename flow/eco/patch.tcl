# Overflow ECO, the patch: saturating sum, sticky overflow flag and its path
# to the status snapshot, made by hand over the base's own nets. The fan-in
# cones of the changed registers in the patched RTL's netlist hold 834 cells
# (the whole select and adder), far past the ECO's 200, so the base's adder
# stays and only the saturation is added to it.

source flow/eco/common.tcl
load_eco_checkpoint $base_dir/6_1_finish.odb
read_spef $base_dir/final.spef

set before [timing_figures $report_dir/eco_2_patch.loop_before]
puts [format "loop setup slack before the patch: %.1f ps" [dict get $before loop_setup_slow]]
set output [open $build_dir/eco_2_patch.timing w]
puts $output $before
close $output

# the base as it stands, for the counts of the report
set output [open $build_dir/eco_2_patch.base_cells w]
foreach inst [[block] getInsts] {
    if {[is_fill $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $output "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getOrient]"
}
close $output
set base_nets [dict create]
foreach net [[block] getNets] {
    dict set base_nets [$net getName] 1
}

set group [[block] findGroup $loop_group]
set region [$group getRegion]
set fence [lindex [$region getBoundaries] 0]
set changed_nets [dict create]
set new_cells {}

proc changed {net} {
    dict set ::changed_nets [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    changed $net
    return $net
}

# New cells start at a point and are legalized later. Those of the loop
# join its fence.
proc new_cell {master name point reason {fenced 0}} {
    set inst [odb::dbInst_create [block] [find_master $master] $name]
    if {$inst eq "NULL"} {
        error "instance $name exists"
    }
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
    if {$fenced} {
        $::group addInst $inst
    }
    lappend ::new_cells [list $name $master $reason]
    return $inst
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on [$inst getName]"
    }
    if {[$iterm getNet] ne "NULL"} {
        changed [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    changed $net
}

# of the candidate nets, the one whose driver stands nearest a point
proc nearest_net {candidates point} {
    set best {}
    foreach net $candidates {
        set driver [driver_of $net]
        set d [distance [location [$driver getInst]] $point]
        if {$best eq {} || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# 1. Sum bits. Each root driver of new_sum[bit] (the first cell behind the
# sum register's D that is not a buffer, and the same for the sum input of
# both write-data gates) gets an OR with the carry on its output, so that
# every load behind it takes the saturated value. Repair cloned some roots,
# so a bit can have two.
set sum_registers {}
set write_gates {}
for {set bit 0} {$bit < 40} {incr bit} {
    set register [find_inst "u_intake.u_loop.sum_q\[$bit\]\$_DFF_P_"]
    lappend sum_registers $register
    foreach pair {0 1} {
        set write [find_inst "u_intake.u_loop.write_data\[[expr {$bit + 40 * $pair}]\]\$_DFF_P_"]
        set gate [[driver_of [root_net [[$write findITerm D] getNet]]] getInst]
        lappend write_gates [list $bit $pair $gate]
    }
}

# The write enable of a pair is the input root that all 40 of its gates share;
# the other input is the sum bit.
set input_roots [dict create]
foreach entry $write_gates {
    lassign $entry bit pair gate
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend input_roots "$pair [[root_net [$iterm getNet]] getName]" $bit
        }
    }
}
set enables [dict create]
dict for {key bits} $input_roots {
    if {[llength $bits] == 40} {
        dict set enables [lindex $key 0] [lindex $key 1]
    }
}
if {[dict size $enables] != 2} {
    error "write gates: no single enable for each pair ([dict keys $enables])"
}

set consumers [dict create]
foreach register $sum_registers {
    regexp {sum_q\\?\[(\d+)\\?\]} [$register getName] -> bit
    dict lappend consumers $bit [$register findITerm D]
}
foreach entry $write_gates {
    lassign $entry bit pair gate
    set inputs [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 2 || ![string match AND2* [[$gate getMaster] getName]]} {
        error "write gate [$gate getName] of bit $bit is no two-input AND"
    }
    set sum_inputs [lmap iterm $inputs {expr {[[root_net [$iterm getNet]] getName] ne [dict get $enables $pair] ? $iterm : [continue]}}]
    if {[llength $sum_inputs] != 1} {
        error "write gate [$gate getName]: no single sum input"
    }
    dict lappend consumers $bit [lindex $sum_inputs 0]
}

set carry_loads {}
set root39 {}
set saturated 0
for {set bit 0} {$bit < 40} {incr bit} {
    set roots [dict create]
    foreach iterm [dict get $consumers $bit] {
        set root [root_net [$iterm getNet]]
        dict set roots [$root getName] $root
    }
    set index 0
    dict for {name root} $roots {
        # every load behind the root must be one of this bit's consumers
        foreach load [loads_through_buffers $root] {
            if {$load ni [dict get $consumers $bit]} {
                error "sum bit $bit: root $name also drives [pin_name $load]"
            }
        }
        set driver [driver_of $root]
        set driver_inst [$driver getInst]
        set suffix [expr {[dict size $roots] > 1 ? "${bit}_$index" : $bit}]
        set raw [new_net ${eco_net_prefix}sum_raw_$suffix]
        changed $root
        $driver disconnect
        $driver connect $raw
        set gate [new_cell OR2x2_ASAP7_75t_SL ${eco_prefix}saturate_$suffix [location $driver_inst] \
            "saturation OR of sum bit $bit" [expr {[$driver_inst getGroup] eq $group}]]
        attach $gate A $raw
        attach $gate Y $root
        lappend carry_loads [$gate findITerm B]
        if {$bit == 39 && $root39 eq {}} {
            set root39 $driver_inst
        }
        incr index
        incr saturated
    }
}
puts "saturation: $saturated OR gates on the roots of 40 sum bits"

# 2. Carry out of bit 39. The sum root of bit 39 is an XNOR of p = a ^ b
# and the adder's own carry into bit 39, inverted (~c). The carry out is
# majority(a, b, c), and with the inputs inverted that is
# ~(~a & ~b | ~c & (~a | ~b)), one AOI21 behind ~c. Taking ~c rather than
# the sum bit saves the XNOR on the loop's longest path. p comes from an XOR
# of ~b (the add_area[39] register's QN) and ~a (old_sum[39] inverted, one
# net of the select). That structure is checked here; the function of ~a was
# checked on the base netlist before the patch was written. The adder's last
# gates stand east of the regfiles, outside the loop's fence, so the carry
# and the ORs are placed beside them and stay out of the fence.
if {![string match XNOR2* [[$root39 getMaster] getName]]} {
    error "bit 39: sum root [$root39 getName] is no XNOR2"
}
set area39 [find_inst "u_intake.u_loop.add_area\[39\]\$_DFF_P_"]
set not_b39 [[$area39 findITerm QN] getNet]
set not_a39 {}
set not_c39 {}
foreach pin {A B} {
    set net [[$root39 findITerm $pin] getNet]
    set propagate [driver_of [root_net $net]]
    set propagate_inst [expr {$propagate eq {} ? {} : [$propagate getInst]}]
    if {$propagate_inst ne {} && [string match XOR2* [[$propagate_inst getMaster] getName]]} {
        set inputs [lmap input {A B} {root_net [[$propagate_inst findITerm $input] getNet]}]
        set other [lsearch -all -inline -not -exact $inputs $not_b39]
        if {[llength $other] == 1 && $not_b39 in $inputs} {
            set not_a39 [lindex $other 0]
            set old_sum_gate [[driver_of $not_a39] getInst]
            continue
        }
    }
    set not_c39 $net
}
if {$not_a39 eq {} || $not_c39 eq {}} {
    error "bit 39: no XOR of add_area\[39\] and old_sum\[39\] before the sum root [$root39 getName]"
}
puts "carry: ~a39 is [$not_a39 getName] ([[$old_sum_gate getMaster] getName] [$old_sum_gate getName]),\
 ~b39 is [$not_b39 getName], ~c39 is [$not_c39 getName] at [$root39 getName]"

set point39 [location $root39]
set either [new_cell OR2x2_ASAP7_75t_SL ${eco_prefix}carry_either $point39 "a39 or b39, inverted" 0]
attach $either A $not_a39
attach $either B $not_b39
set either_net [new_net ${eco_net_prefix}carry_either]
attach $either Y $either_net
set both [new_cell AND2x2_ASAP7_75t_SL ${eco_prefix}carry_both $point39 "a39 and b39, inverted" 0]
attach $both A $not_a39
attach $both B $not_b39
set both_net [new_net ${eco_net_prefix}carry_both]
attach $both Y $both_net
set carry_gate [new_cell AOI21x1_ASAP7_75t_SL ${eco_prefix}carry_out $point39 "carry out of bit 39" 0]
attach $carry_gate A1 $not_c39
attach $carry_gate A2 $either_net
attach $carry_gate B $both_net
set carry_out [new_net ${eco_net_prefix}carry_out]
attach $carry_gate Y $carry_out

# one strong buffer beside the carry gate drives every OR
set buffer [new_cell BUFx12f_ASAP7_75t_SL ${eco_prefix}carry $point39 "carry to the saturation ORs" 0]
attach $buffer A $carry_out
set carry [new_net ${eco_net_prefix}carry]
attach $buffer Y $carry
foreach load $carry_loads {
    attach [$load getInst] B $carry
}

# 3. Sticky overflow flag: set by add_valid and the carry, cleared by the
# core reset and frame_start, as synthesis built it (AO32 of
# reset_n & ~frame_start with add_valid & carry and with the flag).
set add_valid [find_inst "u_intake.u_loop.add_valid\$_DFF_P_"]
set core_reset [find_inst "u_core_reset.sync_reset_n\$_DFF_P_"]
set frame_start [find_inst "u_ring_cdc.u_core_side.frame_start\$_DFF_P_"]

proc inverted_copies {flop} {
    set nets {}
    foreach load [loads_through_buffers [[$flop findITerm QN] getNet]] {
        set inst [$load getInst]
        if {[string match INV* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    return $nets
}

proc buffered_copies {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend nets {*}[buffered_copies [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}

set flag_point [location $add_valid]
set reset_n [nearest_net [inverted_copies $core_reset] $flag_point]
set add_valid_net [nearest_net [inverted_copies $add_valid] $flag_point]
set not_frame_start [nearest_net [buffered_copies [[$frame_start findITerm QN] getNet]] $flag_point]
foreach {name net} [list reset_n $reset_n add_valid $add_valid_net ~frame_start $not_frame_start] {
    if {$net eq {}} {
        error "sticky flag: no net holds $name"
    }
    puts "sticky flag: $name from [$net getName]"
}

set clear_n [new_cell NAND2x1_ASAP7_75t_SL ${eco_prefix}overflow_clear_n $flag_point "overflow clear, inverted" 1]
attach $clear_n A $reset_n
attach $clear_n B $not_frame_start
set kept_n [new_net ${eco_net_prefix}overflow_keep_n]
attach $clear_n Y $kept_n
set keep [new_cell INVx1_ASAP7_75t_R ${eco_prefix}overflow_keep $flag_point "overflow hold, reset_n and not frame_start" 1]
attach $keep A $kept_n
set kept [new_net ${eco_net_prefix}overflow_keep]
attach $keep Y $kept

set flop [new_cell SDFHx1_ASAP7_75t_L $overflow_flop $flag_point "the sticky overflow register" 1]
set overflow_n [new_net ${eco_net_prefix}overflow_n]
attach $flop QN $overflow_n
set flag [new_cell INVx1_ASAP7_75t_R ${eco_prefix}overflow $flag_point "overflow flag" 1]
attach $flag A $overflow_n
set overflow [new_net ${eco_net_prefix}overflow]
attach $flag Y $overflow

set next [new_cell AO32x1_ASAP7_75t_L ${eco_prefix}overflow_next $flag_point "overflow next state" 1]
attach $next A1 $kept
attach $next A2 $carry
attach $next A3 $add_valid_net
attach $next B1 $kept
attach $next B2 $overflow
set next_state [new_net ${eco_net_prefix}overflow_next]
attach $next Y $next_state
attach $flop D $next_state

# 4. The snapshot's reserved bit takes the flag where it took 0. Its D gate
# in the base is an AND of its own output and ~status_take; an OR with
# overflow & status_take goes after it, beside the snapshot register.
set snapshot [find_inst "u_ring_cdc.u_core_side.snapshot_reserved\$_DFFE_PP_"]
set snapshot_d [[$snapshot findITerm D] getNet]
set hold_gate [[driver_of [root_net $snapshot_d]] getInst]
if {![string match AND2* [[$hold_gate getMaster] getName]]} {
    error "snapshot_reserved: D gate [$hold_gate getName] is no AND2"
}
set own_copies [inverted_copies $snapshot]
set own_inputs 0
set not_take {}
foreach pin {A B} {
    set net [[$hold_gate findITerm $pin] getNet]
    if {[root_net $net] in $own_copies} {
        incr own_inputs
    } else {
        set not_take $net
    }
}
if {$own_inputs != 1 || $not_take eq {}} {
    error "snapshot_reserved: D gate [$hold_gate getName] is not its own output and one other input"
}
puts "snapshot: hold gate [$hold_gate getName], ~status_take on [$not_take getName]"

set snapshot_point [location $snapshot]
set take [new_cell NOR2x1_ASAP7_75t_R ${eco_prefix}snapshot_take $snapshot_point "overflow and status_take" 0]
set load [new_cell OR2x2_ASAP7_75t_R ${eco_prefix}snapshot_load $snapshot_point "snapshot_reserved next state" 0]
set taken [new_net ${eco_net_prefix}snapshot_take]
attach $take B $not_take
attach $take Y $taken
attach $load A $snapshot_d
attach $load B $taken
set loaded [new_net ${eco_net_prefix}snapshot_d]
attach $load Y $loaded
attach $snapshot D $loaded

# The flag's complement runs about 500 um from the fence to the snapshot:
# a repeater beside the register, since its QN is weak, and the others at
# most repeater_step apart along an L from the fence north, then east.
set repeater_step [dbu 100.0]
set start $flag_point
set corner [list [lindex $start 0] [lindex $snapshot_point 1]]
set rise [expr {abs([lindex $corner 1] - [lindex $start 1])}]
set length [expr {$rise + [distance $corner $snapshot_point]}]
set count [expr {int(ceil(double($length) / $repeater_step))}]
set net $overflow_n
for {set index 0} {$index < $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= $rise} {
        set sign [expr {[lindex $corner 1] >= [lindex $start 1] ? 1 : -1}]
        set point [list [lindex $start 0] [expr {[lindex $start 1] + $sign * $along}]]
    } else {
        set sign [expr {[lindex $snapshot_point 0] >= [lindex $corner 0] ? 1 : -1}]
        set point [list [expr {[lindex $corner 0] + $sign * ($along - $rise)}] [lindex $corner 1]]
    }
    set repeater [new_cell BUFx4f_ASAP7_75t_L ${eco_prefix}overflow_repeater_[expr {$index + 1}] $point \
        "overflow to the status snapshot" 0]
    attach $repeater A $net
    set net [new_net ${eco_net_prefix}overflow_far_[expr {$index + 1}]]
    attach $repeater Y $net
}
attach $take A $net
puts "overflow: [expr {$length / 1000.0}] um to the snapshot, $count repeaters"

# 5. Placement. Fill is taken out where new cells may go (the fence, and a
# box around each other new cell), every other cell is locked, and the new
# cells are legalized into the free sites. The fill that was taken out is
# written down, so that the finish puts back each piece that still fits.
set fill_boxes [list [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]]
set reach [dbu 8.0]
foreach entry $new_cells {
    set inst [find_inst [lindex $entry 0]]
    if {[$inst getGroup] eq $group} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend fill_boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
}
set fill_record [open $build_dir/eco_2_patch.fill w]
set removed_fill 0
foreach inst [[block] getInsts] {
    if {![is_fill $inst]} {
        continue
    }
    set box [$inst getBBox]
    foreach area $fill_boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lassign [$inst getLocation] x y
            puts $fill_record "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getOrient]"
            odb::dbInst_destroy $inst
            incr removed_fill
            break
        }
    }
}
close $fill_record
puts "fill: $removed_fill cells taken out of [llength $fill_boxes] boxes"

set new_names [dict create]
foreach entry $new_cells {
    dict set new_names [lindex $entry 0] 1
}
set locked {}
foreach inst [[block] getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# 6. Clock and scan. The flag's register takes the clock leaf of the
# nearest loop register, and joins that register's chain after it.
set flop_point [location $flop]
set neighbour {}
foreach inst [$group getInsts] {
    if {$inst eq $flop || ![string match $loop_registers [$inst getName]] || [$inst findITerm CLK] eq "NULL"
        || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    set d [distance [location $inst] $flop_point]
    if {$neighbour eq {} || $d < $neighbour_distance} {
        set neighbour $inst
        set neighbour_distance $d
    }
}
set clock_net [[$neighbour findITerm CLK] getNet]
if {![dict exists $base_nets [$clock_net getName]]} {
    error "clock net [$clock_net getName] is not a net of the base"
}
attach $flop CLK $clock_net

set chains [open $base_dir/scan_chains.tsv]
set header [gets $chains]
set rows {}
while {[gets $chains line] >= 0} {
    lappend rows [split $line "\t"]
}
close $chains
set neighbour_name [$neighbour getName]
set at [lsearch -exact -index 5 $rows $neighbour_name]
if {$at < 0} {
    error "scan: [$neighbour getName] is on no chain"
}
lassign [lindex $rows $at] chain domain scan_in scan_out position
set successor_row [lindex $rows [expr {$at + 1}]]
if {[lindex $successor_row 0] ne $chain} {
    error "scan: [$neighbour getName] ends chain $chain"
}
set successor [find_inst [lindex $successor_row 5]]
set shift_net [[$successor findITerm SI] getNet]
set enable_net [[$successor findITerm SE] getNet]
attach $flop SI $shift_net
attach $flop SE $enable_net
attach $successor SI $overflow_n

set output [open $build_dir/scan_chains.tsv w]
puts $output $header
set index 0
foreach row $rows {
    lassign $row row_chain row_domain row_in row_out row_position row_instance
    if {$row_chain eq $chain && $row_position > $position} {
        set row_position [expr {$row_position + 1}]
    }
    puts $output [join [list $row_chain $row_domain $row_in $row_out $row_position $row_instance] "\t"]
    if {$index == $at} {
        puts $output [join [list $chain $domain $scan_in $scan_out [expr {$position + 1}] [$flop getName]] "\t"]
    }
    incr index
}
close $output
set length [llength [lsearch -all -exact -index 0 $rows $chain]]
puts "overflow register: clock [$clock_net getName] (leaf of [$neighbour getName]),\
 chain $chain position [expr {$position + 1}] of [expr {$length + 1}], after [$neighbour getName], before [$successor getName]"

# 7. Setup on the new wires, estimated. The saturation makes every sum bit
# as late as the carry, so the gates behind the sum roots, sized for early
# bits in the base, are swapped to a lower threshold voltage here before
# the route. The swap keeps each cell's footprint, so no cell has to move,
# and repair adds no buffers, moves no pins and leaves the clock tree. (A
# cell of a larger size took the place of a neighbour, and the legalizer
# moved it.)
set estimate [loop_setup_report $report_dir/eco_2_patch.loop_estimate]
puts [format "loop setup slack with the patch, new wires estimated: %.1f ps" $estimate]

set masters [dict create]
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $eco_patch_setup_margin -sequence {vt_swap} -skip_last_gasp
set resized [dict create]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set resized $name [list [dict get $masters $name] [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                changed [$iterm getNet]
            }
        }
    }
}
puts "repair: [dict size $resized] cells resized"
check_placement -verbose
set repaired [loop_setup_report $report_dir/eco_2_patch.loop_repaired]
puts [format "loop setup slack after resizing, new wires estimated: %.1f ps" $repaired]

set output [open $build_dir/eco_2_patch.resized w]
dict for {name change} $resized {
    puts $output "$name\t[join $change \t]"
}
close $output

# 8. Routing of every net whose pins changed, on new guides
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set output [open $build_dir/eco_2_patch.nets w]
puts $output [join [lsort [dict keys $changed_nets]] "\n"]
close $output
set output [open $build_dir/eco_2_patch.cells w]
foreach entry $new_cells {
    set inst [find_inst [lindex $entry 0]]
    lassign [$inst getLocation] x y
    puts $output "[join $entry "\t"]\t[microns $x]\t[microns $y]"
}
close $output
puts "patch: [llength $new_cells] new cells, [dict size $changed_nets] nets to route"


save_checkpoint eco_2_patch
