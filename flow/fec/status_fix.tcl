# STATUS fix on the routed base: CONVERGED reads 0 while BUSY reads 1, also
# after a ring reset that cleared the frame flag (flow/fec/status_fix.patch).
# The RTL masks the core's converged copy with BUSY, the frame flag or the
# core's busy copy. In the frozen netlist that copy is already masked with the
# frame flag, so only the core's busy copy is added: a STATUS read while it is
# 1 clears bit 1 of the answer at the exit register's D pin.
#
#   D = D_old & !(status_read & busy)
#   status_read: in_valid_q, response 0, write 0, address 0x1010
#
# The flops give QN only, so each term is taken from QN: the address's 1 bits,
# the valid bit and the busy copy must see QN low, the other 16 bits QN high.
# The new cells stand next to the exit register, and no other cell moves.

source flow/common.tcl
source flow/backend.tcl
source flow/settings/$level.tcl
load_routed_checkpoint 5_3_eco

# the routed base as it stands, the start of sign-off's frozen check
write_def $build_dir/5_3_eco.def

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "status fix: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "status fix: [$inst getName]/$pin is not connected"
    }
    return $net
}

set changed_nets [dict create]
set new_cells {}

proc new_cell {master name point} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "status fix: instance $name exists"
    }
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    if {$net eq "NULL"} {
        error "status fix: net $name exists"
    }
    dict set ::changed_nets $name $net
    return $net
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::changed_nets [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed_nets [$net getName] $net
}

# the terms, by the QN net of each register
set exit_register [find_inst {u_ring_stop.ring_out_data[1]$_DFF_P_}]
set busy_register [find_inst {u_ring_cdc.u_ring_side.ring_status_busy$_DFFE_PP_}]
set valid_register [find_inst {u_ring_stop.in_valid_q$_SDFF_PP0_}]

set low_terms [list [pin_net $valid_register QN] [pin_net $busy_register QN]]
set high_terms {}
# beat bits 49 (write), 48 (response) and 47:32 (address); the address is 0x1010
foreach bit {49 48 47 46 45 44 43 42 41 40 39 38 37 36 35 34 33 32} {
    set net [pin_net [find_inst "u_ring_stop.in_data_q\[$bit\]\$_DFF_P_"] QN]
    if {$bit == 44 || $bit == 36} {
        lappend low_terms $net
    } else {
        lappend high_terms $net
    }
}
if {[llength $low_terms] != 4 || [llength $high_terms] != 16} {
    error "status fix: [llength $low_terms] low and [llength $high_terms] high terms"
}

set box [$exit_register getBBox]
set point [list [$box xMin] [$box yMin]]

# the 16 high terms through four AND4 and one AND4, the low terms through OR4
set groups {}
for {set group 0} {$group < 4} {incr group} {
    set gate [new_cell AND4x1_ASAP7_75t_L status_fix_high_$group $point]
    foreach pin {A B C D} term [lrange $high_terms [expr {4 * $group}] [expr {4 * $group + 3}]] {
        attach $gate $pin $term
    }
    set net [new_net status_fix_net_high_$group]
    attach $gate Y $net
    lappend groups $net
}
set all_high [new_cell AND4x1_ASAP7_75t_L status_fix_high $point]
foreach pin {A B C D} net $groups {
    attach $all_high $pin $net
}
set all_high_net [new_net status_fix_net_high]
attach $all_high Y $all_high_net

set not_high [new_cell INVx2_ASAP7_75t_L status_fix_high_n $point]
attach $not_high A $all_high_net
set not_high_net [new_net status_fix_net_high_n]
attach $not_high Y $not_high_net

set any_low [new_cell OR4x1_ASAP7_75t_L status_fix_low $point]
foreach pin {A B C D} net $low_terms {
    attach $any_low $pin $net
}
set any_low_net [new_net status_fix_net_low]
attach $any_low Y $any_low_net

# D = (any_low | !all_high) & D_old
set old_data [pin_net $exit_register D]
set mask [new_cell OA21x2_ASAP7_75t_L status_fix_mask $point]
attach $mask A1 $any_low_net
attach $mask A2 $not_high_net
attach $mask B $old_data
set data [new_net status_fix_net_data]
attach $mask Y $data
attach $exit_register D $data
puts "status fix: [llength $new_cells] cells at the exit register, D was [$old_data getName]"

# legalize the new cells alone
set locked {}
foreach inst [[block] getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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

# route the changed nets again; every other net keeps its wires
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set route_limit {}
if {[info exists detailed_route_time_limit]} {
    set route_limit [list -droute_time_limit $detailed_route_time_limit]
}
detailed_route -output_drc $report_dir/5_4_status_fix.drc -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1 {*}$route_limit

set channel [open $report_dir/5_4_status_fix.drc]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
set unrouted {}
foreach net [dict values $changed_nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "status fix: $violations router violations, [dict size $changed_nets] nets routed again, [llength $unrouted] without wires"
if {$violations > 0 || [llength $unrouted] > 0} {
    error "status fix: the route is not clean"
}

set output [open $report_dir/5_4_status_fix.cells w]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $output "[$inst getName]\t[[$inst getMaster] getName]\t[expr {$x / 1000.0}]\t[expr {$y / 1000.0}]"
}
close $output
check_antennas -report_file $report_dir/5_4_status_fix.antenna
save_checkpoint 5_4_status_fix
