# fec, synthesis: the layout constraints and the accumulate loop's margin

source constraints/fec.sdc
source constraints/fec_loop_margin.sdc
