# laypnr, before timing-driven placement
# Setup repair otherwise stops at the worst end once the clock is out of reach,
# and leaves the ends with margin bounds (the top's accumulate loop) short of
# them. It goes on here and closes every end within reach.
set_opt_config -close_reachable 1
