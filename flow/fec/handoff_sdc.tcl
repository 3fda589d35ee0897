# fec constraints of one mode, written out resolved or read back alone

proc helper_defined {} {
    expr {[llength [info commands *mean_arrival]] || [namespace exists ::clock_arrival]}
}

set step $::env(HANDOFF_STEP)
set mode $::env(MODE)
set layout $::env(HANDOFF_LAYOUT)
set work $::env(HANDOFF_WORK)
set handed_over $::env(HANDOFF_DIR)/fec_$mode.sdc
if {$step eq "check" && [helper_defined]} {
    puts "handoff: the sign-off helper is defined before the constraints are read"
    exit 1
}

# All three corners in one session, so that each clock's reference register
# is the one nearest the mean arrival at every corner.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    set corner_name [string toupper $corner]
    foreach lib [list {*}$::env(${corner_name}_LIBS) {*}$::env(MACRO_${corner_name}_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_verilog $layout/final.v
link_design fec
read_spef $layout/final.spef
sta::set_recovery_removal_checks_enabled 1

# The resolve step reads the mode's SDC with the sign-off helper, as sign-off
# does. The check step reads the written file in a fresh session, where the
# helper must not exist and the file must read without a message.
if {$step eq "resolve"} {
    set ::clock_tree_built 1
    read_sdc constraints/fec_$mode.sdc
} else {
    puts "handoff: read_sdc begin"
    read_sdc $handed_over
    puts "handoff: read_sdc end"
    if {[helper_defined]} {
        puts "handoff: the handed-over constraints define the sign-off helper"
        exit 1
    }
}
set_propagated_clock [all_clocks]

set slacks $work/${mode}_$step.slack
file delete $slacks
foreach corner $corners {
    set output [open $slacks a]
    puts $output "corner $corner"
    close $output
    report_checks -scenes $corner -path_delay max -format slack_only >> $slacks
    report_checks -scenes $corner -path_delay min -format slack_only >> $slacks
}
# Written out again, the handed-over constraints must give the very file that
# the resolve step wrote, so that every command of the original survived.
proc body {file} {
    set input [open $file]
    set lines [lsearch -all -inline -not -regexp [split [read $input] \n] {^#}]
    close $input
    return $lines
}
if {$step eq "check"} {
    write_sdc -no_timestamp -digits 4 $work/${mode}_rewritten.sdc
    if {[body $work/${mode}_rewritten.sdc] ne [body $work/${mode}_written.sdc]} {
        puts "handoff: fec_$mode.sdc written out again differs from the constraints it came from"
        exit 1
    }
    exit
}

# reference registers against each corner's mean arrival
set offsets [open $work/${mode}_reference.txt w]
foreach clock {clk ring_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    foreach corner $corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $reference]
        if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            error "no rising clock arrival at [get_full_name $reference] at $corner"
        }
        puts $offsets [format "%s %s %s %.1f %.1f" $clock [get_full_name $reference] $corner \
            [mean_clock_arrival $clock $corner] [expr {($early + $late) / 2}]]
    }
}
close $offsets

# The written file names the slow library of the port drivers. That name is
# taken out, so that a session of any corner finds the cell in its own library.
write_sdc -no_timestamp -digits 4 $work/${mode}_written.sdc
set input [open $work/${mode}_written.sdc]
set written [read $input]
close $input
if {[regexp -line {^[^#]*(mean_arrival|source ).*$} $written line]} {
    error "the written constraints still call the sign-off helper: $line"
}
set sdc [open $handed_over w]
puts $sdc "# fec, $mode mode, $::env(REVISION) revision: constraints/fec_$mode.sdc as read on the"
puts $sdc "# final netlist with its parasitics at SS, TT and FF, written out resolved. Port"
puts $sdc "# delays count from the register nearest each clock's mean arrival at all three"
puts $sdc "# corners (-reference_pin), and the clocks are propagated."
foreach line [split [string trimright $written \n] \n] {
    if {[string match set_driving_cell* $line]} {
        regsub { -library \S+} $line {} line
    }
    puts $sdc $line
}
close $sdc
