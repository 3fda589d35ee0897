# Netlist of a level's latest checkpoint for flat timing, with its parasitics
# estimated from the placement where the back end has written no SPEF

set level $::env(LEVEL)
set source_dir $::env(SOURCE_DIR)
set output_dir $::env(CHECK_OUTPUT_DIR)
file mkdir $output_dir

set stage {}
foreach path [glob -nocomplain -directory $source_dir {[0-9]_[0-9]_*.odb}] {
    set name [file rootname [file tail $path]]
    if {[regexp {^(\d+)_(\d+)_} $name -> major minor] && $major * 100 + $minor >= 303} {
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
    puts "FAIL  flat_export: no placed checkpoint (3_3_place or later) in $source_dir"
    exit 1
}

foreach lib [list {*}$::env(SLOW_LIBS) {*}$::env(FLAT_SRAM_LIBS)] {
    read_liberty $lib
}
read_db $source_dir/$stage.odb
write_verilog $output_dir/$level.v

# The tree is built from 4_1_cts on; flat timing propagates clocks only where
# every level has one.
set built [expr {$stage eq "final" || [lindex [lsort -integer -index 0 $stages] end 0] >= 401}]

set spef {}
foreach candidate [list $source_dir/final.spef $source_dir/6_final.spef] {
    if {[file exists $candidate]} {
        set spef $candidate
        break
    }
}
if {$spef ne {}} {
    file copy -force $spef $output_dir/$level.spef
    set parasitics "extracted ($spef)"
} else {
    source $::env(RC_TCL)
    estimate_parasitics -placement -spef_file $output_dir/$level.spef
    set parasitics "estimated from the placement of $stage"
}

set file [open $output_dir/$level.source w]
puts $file "stage $stage"
puts $file "checkpoint $source_dir/$stage.odb"
puts $file "clock_tree [expr {$built ? "built" : "none"}]"
puts $file "parasitics $parasitics"
close $file
puts "flat_export: $level from $stage, parasitics $parasitics"
exit 0
