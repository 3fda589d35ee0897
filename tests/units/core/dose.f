rtl/common/clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_L.v
rtl/top/dose_lane.sv
rtl/top/dose_update.sv
tests/units/core/dose_tb.sv
