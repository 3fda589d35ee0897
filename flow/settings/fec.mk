# fec: the top level, with the four engines as a hardened block

TOP := fec
RTL := rtl/fec_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) \
       $(sort $(wildcard rtl/top/*.sv)) rtl/fec.sv
BLACKBOXES := tile_engine

# the STATUS fix made after the netlist froze, and the stage that takes it
# into the routed base
FREEZE_PATCH := flow/fec/status_fix.patch
FREEZE_DIR := build/freeze
FINISH_FROM := 5_4_status_fix

ENGINE_DIR := build/flow/tile_engine
ENGINE_VIEWS := $(ENGINE_DIR)/tile_engine.lef $(ENGINE_DIR)/tile_engine_slow.lib $(ENGINE_DIR)/tile_engine_typical.lib \
                $(ENGINE_DIR)/tile_engine_fast.lib

MACRO_GDS := $(ENGINE_DIR)/final.gds
MACRO_LEF := $(LEF_DIR)/fakeram7_256x256.lef $(LEF_DIR)/fakeregfile_128x64.lef $(ENGINE_DIR)/tile_engine.lef
MACRO_SLOW_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_128x64.lib $(ENGINE_DIR)/tile_engine_slow.lib
MACRO_TYPICAL_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_128x64.lib $(ENGINE_DIR)/tile_engine_typical.lib
MACRO_FAST_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_128x64.lib $(ENGINE_DIR)/tile_engine_fast.lib

SDC := constraints/fec.sdc
SYNTHESIS_SDC := constraints/fec_synth.sdc
MARGIN_SDC := constraints/fec_loop_margin.sdc
MODE_SDC := constraints/fec_func.sdc constraints/fec_shift.sdc
