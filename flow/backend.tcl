# Slow and fast corners in one session, for the stages behind the clock tree

proc read_corner_views {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        set libs [list {*}$::env([string toupper $corner]_LIBS) {*}$::env(MACRO_[string toupper $corner]_LIBS)]
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::env(DONT_USE)
}

# The SDC is read with the tree built, so that the port budgets count from
# the mean arrival at the registers.
proc load_routed_checkpoint {name {corners {slow fast}}} {
    read_corner_views $corners
    read_db $::build_dir/$name.odb
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

proc report_corners {stage} {
    set file $::report_dir/$stage.rpt
    set slack $::report_dir/$stage.slack
    file delete $file
    report_worst_slack -max > $slack
    report_worst_slack -min >> $slack
    report_tns >> $slack
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} >> $file
        report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
        set output [open $slack a]
        puts $output "corner $corner"
        close $output
        report_checks -corner $corner -path_delay min_max -format slack_only >> $slack
    }
    report_design_area >> $slack
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/$stage.drv
}

# The scan enable is held by case analysis in both of sign-off's modes, so its
# paths are never timed there. Its buffer tree from placement is kept out of
# setup and hold repair, which would otherwise split it or pad it with hold
# buffers that no mode needs; only its slew and load are repaired.
proc scan_enable_tree {} {
    set cells {}
    set nets {}
    set frontier [list [[[block] findBTerm scan_en] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        }
    }
    return [list $cells $nets]
}

proc hold_scan_enable_tree {held} {
    lassign [scan_enable_tree] cells nets
    foreach object [concat $cells $nets] {
        $object setDoNotTouch $held
    }
    return [llength $cells]
}

# rising clock edge at a pin of one corner, midway between early and late
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2}]
}

proc feeding_clock_pins {inst} {
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set pins {}
    foreach register [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {[llength $clock_pin]} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

# SRAM clock pins against the earliest register that feeds them, each corner
proc report_sram_clocks {file pattern pin_names} {
    set output [open $file w]
    puts $output [format "%-64s %-8s %8s %8s %8s" "SRAM clock pin" corner arrival feeder lead]
    foreach inst [instances_of $pattern] {
        set feeders [feeding_clock_pins $inst]
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {$name ni $pin_names || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/$name]
            foreach corner [lmap scene [sta::scenes] {$scene name}] {
                set arrival [rise_arrival $pin $corner]
                set earliest [tcl::mathfunc::min {*}[lmap feeder $feeders {rise_arrival $feeder $corner}]]
                puts $output [format "%-64s %-8s %8.1f %8.1f %8.1f" [get_full_name $pin] $corner \
                    $arrival $earliest [expr {$earliest - $arrival}]]
            }
        }
    }
    close $output
}
