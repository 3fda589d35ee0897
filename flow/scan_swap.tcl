# Scan flop swap: every flop takes its scan twin, with SE on scan_en

source flow/common.tcl
load_checkpoint 2_1_floorplan

# The kit's twins (DFFHQNxN to SDFHxN) share D, CLK and QN, but swapMaster
# wants the same pins, so each flop is made anew under its own name and wired
# as before. SI stays open until the chains are stitched by location. The reset
# synchronizers' first flops (DFFASRHQN) have no twin and stay off the chains.
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $twin $name]
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

set file [open $report_dir/scan_swap.txt w]
puts $file "scan_flops $swapped"
close $file

save_checkpoint 2_2_scan_swap
