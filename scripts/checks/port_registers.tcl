# Clock arrival at every register and at the registers that face the ports,
# written as a table for port_skew.py

set level $::env(LEVEL)
set source_dir $::env(SOURCE_DIR)
set output $::env(CHECK_OUTPUT)
set corner $::env(CHECK_CORNER)

# the latest checkpoint with a clock tree
set stage {}
foreach path [glob -nocomplain -directory $source_dir {[0-9]_[0-9]_*.odb}] {
    set name [file rootname [file tail $path]]
    if {[regexp {^(\d+)_(\d+)_} $name -> major minor] && $major * 100 + $minor >= 401} {
        lappend stages [list [expr {$major * 100 + $minor}] $name]
    }
}
if {[info exists stages]} {
    set stage [lindex [lsort -integer -index 0 $stages] end 1]
}
if {[file exists $source_dir/final.odb]} {
    set stage final
}
if {$stage eq {}} {
    puts "FAIL  port_registers: no checkpoint with a clock tree (4_1_cts or later) in $source_dir"
    exit 1
}

# views of the corner
switch $corner {
    slow { set libs [list {*}$::env(SLOW_LIBS) {*}$::env(MACRO_SLOW_LIBS)] }
    fast { set libs [list {*}$::env(FAST_LIBS) {*}$::env(MACRO_FAST_LIBS)] }
    default {
        puts "FAIL  port_registers: unknown corner $corner"
        exit 1
    }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $source_dir/$stage.odb

# The port budgets follow the built tree, as in the flow after its tree stage.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_TCL)
set spef {}
foreach candidate [list $source_dir/final.spef $source_dir/6_final.spef] {
    if {$spef eq {} && [file exists $candidate]} {
        set spef $candidate
    }
}
if {$spef ne {}} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set_propagated_clock [all_clocks]

# register clock pins of each clock, macros and clock gates left out
set register_clock {}
set file [open $output w]
puts $file "# level $level, corner $corner, checkpoint $source_dir/$stage.odb, parasitics $parasitics"
puts $file "kind\tclock\tport\tdirection\tregister\tarrival_ps"
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            puts "FAIL  port_registers: no clock arrival at [get_full_name $pin]"
            exit 1
        }
        dict set register_clock [get_full_name $cell] [list $name $arrival]
        puts $file "register\t$name\t-\t-\t[get_full_name $cell]\t$arrival"
    }
}

# first register on each input's paths, last one on each output's
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set ports 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set pins [get_fanout -from $port -endpoints_only]
    } elseif {$direction eq "output"} {
        set pins [get_fanin -to $port -startpoints_only]
    } else {
        continue
    }
    incr ports
    foreach pin $pins {
        set cell [get_full_name [$pin instance]]
        if {[dict exists $register_clock $cell]} {
            lassign [dict get $register_clock $cell] clock arrival
            puts $file "port\t$clock\t$name\t$direction\t$cell\t$arrival"
        }
    }
}
close $file
puts "port_registers: $ports ports of $level at the $corner corner, checkpoint $stage, parasitics $parasitics"
exit 0
