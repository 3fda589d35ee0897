# The flow's synthesis script, given as the first word, run with its stages
# kept beside the netlist as hints for the equivalence check. The same inputs
# give the same netlist, which the make target checks byte for byte.

rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages [file dirname $::env(SYNTH_OUTPUT)]/stages
}

source [lindex $argv 0]
