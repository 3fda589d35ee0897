rtl/fec_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sram_256x256.sv
sim/macros/fakeram7_256x256.v
sim/cells/ICGx1_ASAP7_75t_L.v
rtl/top/row_split.sv
rtl/top/exposure_address.sv
rtl/top/exposure_bank.sv
rtl/top/exposure_side.sv
rtl/top/exposure_collector.sv
rtl/top/exposure.sv
rtl/top/tile_reader.sv
rtl/top/map_quadrant.sv
rtl/top/map_scan.sv
rtl/top/map_ctrl.sv
rtl/top/dose_lane.sv
rtl/top/dose_update.sv
rtl/top/readout.sv
rtl/top/sequencer.sv
rtl/top/engine_port.sv
tests/units/core/engine_standin.sv
tests/units/core/core_tb.sv
