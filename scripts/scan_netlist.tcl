# Netlist and scan flop positions of a placed level, for the scan shift simulation

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# cells with no signal pin (taps, fill)
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# placed centre of every flop, in microns
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set file [open $::env(SCAN_POSITIONS) w]
puts $file "instance\tmaster\tx\ty"
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $file [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
close $file
puts "scan netlist: [llength [$block getInsts]] instances, left out [join $physical {, }]"
