# Netlist of a placed level for the equivalence check

read_db $::env(EQUIV_DATABASE)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# the first cell behind a net that is not a buffer
proc logic_behind {net} {
    while {[set driver [driver_of $net]] ne {}} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc signal_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}

# The wrong netlist for the failing case: the gate that feeds the register
# behind an output port gets the opposite function (AND and OR, AO and OA,
# XOR and XNOR, INV and BUF) from a cell with the same pins.
if {[info exists ::env(EQUIV_SWAP_PORT)] && $::env(EQUIV_SWAP_PORT) ne ""} {
    set port [$block findBTerm $::env(EQUIV_SWAP_PORT)]
    if {$port eq "NULL"} {
        error "no port $::env(EQUIV_SWAP_PORT)"
    }
    set flop [logic_behind [$port getNet]]
    while {$flop ne {} && [$flop findITerm CLK] eq "NULL"} {
        set flop [logic_behind [[$flop findITerm A] getNet]]
    }
    if {$flop eq {}} {
        error "no register behind $::env(EQUIV_SWAP_PORT)"
    }
    set gate [logic_behind [[$flop findITerm D] getNet]]
    if {$gate eq {}} {
        error "no gate before [$flop getName]"
    }
    set master [$gate getMaster]
    if {![regexp {^([A-Z]+)(\d*)x\w+_ASAP7_75t_(\w+)$} [$master getName] -> function inputs flavour]} {
        error "unexpected cell [$master getName]"
    }
    set opposite [string map {AND OR OR AND NAND NOR NOR NAND XOR XNOR XNOR XOR AOI OAI OAI AOI AO OA OA AO INV BUF BUF INV} $function]
    if {$opposite eq $function} {
        error "no opposite function for [$master getName]"
    }
    set twin {}
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            if {[regexp "^${opposite}${inputs}x\\w+_ASAP7_75t_${flavour}\$" [$candidate getName]]
                && [signal_pins $candidate] eq [signal_pins $master]} {
                set twin $candidate
                break
            }
        }
        if {$twin ne {}} {
            break
        }
    }
    if {$twin eq {}} {
        error "no cell of the opposite function for [$master getName]"
    }
    $gate swapMaster $twin
    puts "equiv netlist: [$gate getName] before [$flop getName] swapped from [$master getName] to [$twin getName]"
}

# cells with no signal pin (taps, fill)
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $physical && [llength [signal_pins $master]] == 0} {
        lappend physical [$master getName]
    }
}
puts "equiv netlist: left out [join $physical {, }]"

# The stitched chains drive scan_out, which the RTL ties to zero, so these
# ports are left out here as they are left out of the reference.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match $::env(EQUIV_SCAN_OUTPUTS) [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
puts "equiv netlist: $removed scan outputs removed"

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
