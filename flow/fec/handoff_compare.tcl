# Slack tables of the original and the handed-over constraints, compared

lassign $argv original handed_over result
set tolerance 0.01

# Every line must be a corner, a table header or rule, a group's slack or a
# warning of the timer. A warning that only the original session gives is
# listed; one that only the handed-over constraints give fails.
proc read_slacks {file} {
    set slacks {}
    set warnings {}
    set corner {}
    set tables 0
    set input [open $file]
    foreach line [split [read $input] \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line]} {
            continue
        }
        if {[regexp {^Warning \d+: } $line]} {
            if {$line ni $warnings} {
                lappend warnings $line
            }
            continue
        }
        if {[regexp {^corner (\S+)$} $line -> corner]} {
            set tables 0
            continue
        }
        if {[regexp {^Group\s+Slack$} $line]} {
            incr tables
            continue
        }
        if {$corner ne "" && $tables in {1 2} && [regexp {^(.+?)\s+(-?\d+\.\d+)$} $line -> group slack]} {
            set side [lindex {setup hold} [expr {$tables - 1}]]
            if {[dict exists $slacks $corner $side $group]} {
                error "$file: $group appears twice at $corner $side"
            }
            dict set slacks $corner $side $group $slack
            continue
        }
        error "$file: line not understood: $line"
    }
    close $input
    if {[dict size $slacks] != 3} {
        error "$file: [dict size $slacks] corners, not 3"
    }
    return [list $slacks $warnings]
}

lassign [read_slacks $original] before warnings_before
lassign [read_slacks $handed_over] after warnings_after
set failed 0
foreach line $warnings_after {
    if {$line ni $warnings_before} {
        puts "only with the handed-over constraints: $line"
        set failed 1
    }
}
set output [open $result w]
puts $output [format "%-8s %-6s %12s %12s %8s" corner check original handed_over groups]
foreach corner {slow typical fast} {
    foreach side {setup hold} {
        if {![dict exists $before $corner $side] || ![dict exists $after $corner $side]} {
            puts "no $side slacks at $corner"
            set failed 1
            continue
        }
        set groups_before [dict get $before $corner $side]
        set groups_after [dict get $after $corner $side]
        if {[lsort [dict keys $groups_before]] ne [lsort [dict keys $groups_after]]} {
            puts "$corner $side: path groups [dict keys $groups_before] against [dict keys $groups_after]"
            set failed 1
            continue
        }
        dict for {group slack} $groups_before {
            set other [dict get $groups_after $group]
            if {abs($slack - $other) > $tolerance} {
                puts "$corner $side $group: $slack with the original constraints, $other handed over"
                set failed 1
            }
        }
        set worst_before [tcl::mathfunc::min {*}[dict values $groups_before]]
        set worst_after [tcl::mathfunc::min {*}[dict values $groups_after]]
        puts $output [format "%-8s %-6s %12.2f %12.2f %8d" $corner $side $worst_before $worst_after [dict size $groups_before]]
    }
}
foreach line $warnings_before {
    puts $output "[expr {$line in $warnings_after ? {both} : {original only}}]: $line"
}
close $output
if {$failed} {
    file delete $result
    exit 1
}
