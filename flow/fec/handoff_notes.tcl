# README.txt of a hand-off folder, from the results of its own run

lassign $argv readme work

proc contents {file} {
    set input [open $file]
    set text [string trimright [read $input] \n]
    close $input
    return $text
}

set output [open $readme w]
puts $output "fec hand-off views, $::env(REVISION) revision"
puts $output ""
puts $output "Written by 'make handoff REVISION=$::env(REVISION)' from the final layout in"
puts $output "$::env(HANDOFF_LAYOUT) and the engine's views in $::env(HANDOFF_ENGINE)."
puts $output ""
puts $output [format "%-18s %s" File Contents]
foreach {file text} {
    fec.gds            "final layout with the cells and the four engines"
    fec.v              "final netlist, with tile_engine as a hardened block"
    fec.lef            "abstract of fec, every used layer blocked over the die"
    fec_slow.lib       "timing model at SS"
    fec_typical.lib    "timing model at TT"
    fec_fast.lib       "timing model at FF"
    fec_slow.spef      "parasitics for SS"
    fec_typical.spef   "parasitics for TT"
    fec_fast.spef      "parasitics for FF"
    fec_func.sdc       "mission mode constraints, standing alone"
    fec_shift.sdc      "scan shift constraints, standing alone"
} {
    puts $output [format "%-18s %s" $file $text]
}
puts $output ""
puts $output "The three SPEF files are one and the same extraction, the one the flow made"
puts $output "at its finish stage. The kit has a single set of RC rules, so the parasitics"
puts $output "do not change with the corner. Sign-off extracts again with the same rules,"
puts $output "so its figures can differ a little from those timed on these files."
puts $output ""
puts $output "Each timing model comes from a session that loads only its own corner, with"
puts $output "the engines' model of that corner. They are timed with the layout's"
puts $output "constraints (constraints/fec.sdc, scan_en free) without the port driving"
puts $output "cells, because a model counts the driver into every arc and the chip adds"
puts $output "its own."
puts $output ""
puts $output "Port delays in the layout's constraints count from the mean clock arrival at"
puts $output "the port registers. The SDC files fix that as a -reference_pin, chosen with"
puts $output "all three corners loaded, so it is the register nearest the mean at every"
puts $output "corner. Sign-off times one corner a session and picks the register for that"
puts $output "corner alone, so its budgets can differ a little from these. The tables give"
puts $output "each reference register's arrival, midway between early and late, against"
puts $output "the mean of each corner (ps). The early and late arrivals of two registers"
puts $output "can differ by more, because their clock paths are derated apart."
foreach mode {func shift} {
    puts $output ""
    puts $output "$mode mode"
    puts $output [format "%-9s %-8s %9s %9s %7s  %s" clock corner mean reference offset register]
    foreach line [split [contents $work/${mode}_reference.txt] \n] {
        lassign $line clock pin corner mean arrival
        puts $output [format "%-9s %-8s %9.1f %9.1f %7.1f  %s" $clock $corner $mean $arrival \
            [expr {$arrival - $mean}] $pin]
    }
}
puts $output ""
puts $output "Each SDC file was read again in a fresh timing session without the sign-off"
puts $output "helper. It read without a message and gave the same worst slack in every"
puts $output "path group, at every corner, as the original constraints in the same timer"
puts $output "(ps, tolerance 0.01 ps; groups is the number of path groups compared). Both"
puts $output "sessions check recovery and removal, as sign-off does. Written out again,"
puts $output "each file gave exactly the constraints it came from. Warnings of the timer"
puts $output "are listed with the session that gave them."
foreach mode {func shift} {
    puts $output ""
    puts $output "$mode mode"
    puts $output [contents $work/${mode}_compared.txt]
}

# warnings of the sessions that wrote the views
set warnings {}
foreach log [lsort [glob -nocomplain $work/logs/handoff_model_*.log]] {
    set input [open $log]
    foreach line [split [read $input] \n] {
        if {[string match -nocase *warning* $line] && $line ni $warnings} {
            lappend warnings $line
        }
    }
    close $input
}
if {[llength $warnings]} {
    puts $output ""
    puts $output "Warnings of the timing view sessions:"
    foreach line $warnings {
        puts $output "  $line"
    }
}
close $output
