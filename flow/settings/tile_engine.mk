# tile_engine: the hardened partition

TOP := tile_engine
RTL := rtl/fec_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
BLACKBOXES :=

MACRO_LEF := $(LEF_DIR)/fakeram_256x128.lef
MACRO_SLOW_LIBS := $(LIB_DIR)/fakeram_256x128.lib
MACRO_TYPICAL_LIBS := $(LIB_DIR)/fakeram_256x128.lib
MACRO_FAST_LIBS := $(LIB_DIR)/fakeram_256x128.lib

SDC := constraints/tile_engine.sdc
MODE_SDC := constraints/tile_engine_func.sdc constraints/tile_engine_shift.sdc
