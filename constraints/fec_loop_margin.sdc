# fec, accumulate loop margin for synthesis and placement repair only

# The next stepping puts the sum's saturation (about 100 ps) into the loop,
# which must keep 130 ps of placed slack at SS. Synthesis and repair spend any
# spare time on area and leakage, so the loop's data pins get a bound of
# 500 ps while the netlist is built and placed. Repair stops well short of
# such a bound while other paths still miss the clock, and 500 ps is what
# left the loop above 130 ps. Sign-off's mode files never read it, and the
# placed slack is reported against the clock alone.
set margin_pins [get_pins {u_intake.u_loop.*/D}]
set_max_delay 500 -to $margin_pins
