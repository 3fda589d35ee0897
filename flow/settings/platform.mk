# ASAP7 views shared by both levels

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The kit's SRAMs have no layout and stay empty cells in the GDS.
EMPTY_CELLS := fakeram.*|fakeregfile.*

# Liberty by corner; LVT first, since it gives the flops and the clock cells
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)

RC_TCL := $(PLATFORM_DIR)/setRC.tcl
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cells kept out of synthesis and repair: the weak x1p/xp sizes, flops without a
# scan twin (DFFHQx4, DFFLQx4), latches, the scan flops and clock gates that the
# flow places itself, and flops other than LVT.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* DFFASRHQN* \
            DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
