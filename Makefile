# FEC build: synthesis and layout of both levels
#
#   make synth LEVEL=tile_engine      netlist of one level
#   make floorplan LEVEL=fec          outline, macros, pins, taps and grid
#   make place LEVEL=fec              scan-stitched, placed and repaired
#   make cts LEVEL=tile_engine        clock tree, setup and hold repair at both corners
#   make route LEVEL=tile_engine      global and detailed route, repair on the routed database
#   make finish LEVEL=tile_engine     fillers, final DEF, netlist and SPEF
#   make gds LEVEL=fec                the final layout merged with its cells' layouts
#   make ir LEVEL=fec                 static IR drop estimate of the placed level
#   make early LEVEL=fec              sign-off's early checks on the placed level
#   make ci-flow                      both levels as far as the flow goes
#   make eco                          the overflow ECO revision from the routed top (eco/)
#   make handoff REVISION=base        hand-off views of a revision under build/handoff/
#   make signoff                      both levels and the ECO revision to GDS, sign-off, the project's own checks

LEVEL ?= tile_engine
FINISH_FROM := 5_3_eco
THREADS ?= 8
# The engine is built with a thread count of its own, so that the top always
# reads the same engine, the one that its own sign-off run judged.
ENGINE_THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow
B ?= build/flow/$(LEVEL)
PICTURE ?= runs/$(LEVEL)_placed.png

include flow/settings/platform.mk
include flow/settings/$(LEVEL).mk
include tools/tools.mk
-include tools/equiv.mk
-include eco/function.mk
-include eco/eco.mk
include tests/scan_shift/scan.mk
include tests/reset_x/reset_x.mk
include scripts/checks/checks.mk
-include tests/proofs/proofs.mk

export LEVEL TOP FLOW_HOME TECH_LEF CELL_LEF MACRO_LEF SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_SLOW_LIBS \
       MACRO_TYPICAL_LIBS MACRO_FAST_LIBS SDC RC_TCL RC_RULES TRACKS_TCL DONT_USE PNR_HOOKS
export BUILD_DIR := $(B)
export FINISH_FROM

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route finish gds abstract flow ci ci-flow own-checks check-floorplan check-floorplan-bad picture \
        final-picture ir early signoff signoff-levels signoff-own clean-level FORCE

# A stage is redone when the content of its inputs changes. Its stamp holds
# the hashes of its inputs and settings, and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@) $(B)/logs
	@new=$@.new.$$$$; { echo '$(strip $(2))'; sha256sum $(1); } > $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

SETTINGS := flow/settings/platform.mk flow/settings/$(LEVEL).mk flow/settings/$(LEVEL).tcl $(wildcard flow/settings/$(LEVEL)_*.tcl) tools/tools.mk
STAMP_WORDS := $(LEVEL) $(THREADS) $(TOOL_VERSIONS)
LAYOUT_INPUTS := flow/common.tcl $(SETTINGS) $(SDC) $(MARGIN_SDC) $(wildcard $(PNR_HOOKS)/*.tcl)

# synthesis
ifeq ($(LEVEL),fec)
SYNTH_VIEWS := $(ENGINE_VIEWS)
# ENGINE_RTL gives the engine's sources where the top is built from an export
$(ENGINE_VIEWS) $(MACRO_GDS): FORCE
	@env -u MAKEFLAGS $(MAKE) --no-print-directory abstract gds LEVEL=tile_engine B=$(ENGINE_DIR) THREADS=$(ENGINE_THREADS) \
	    $(if $(ENGINE_RTL),RTL='$(ENGINE_RTL)')
endif

# The base top is laid out from the RTL as frozen for its netlist. RTL changes
# made since then (FREEZE_PATCH, a diff from the frozen RTL to rtl/) reach its
# routed database by a stage of their own, so the base's synthesis reads a copy
# of rtl/ with that diff taken out again. Other builds of the top (the ECO
# revision, equivalence, the RTL netlist for sign-off) read the RTL they are given.
ifneq ($(FREEZE_PATCH),)
ifeq ($(B),build/flow/fec)
LAYOUT_RTL := $(addprefix $(FREEZE_DIR)/,$(RTL))
$(B)/stamps/1_synth $(B)/1_synth.v: RTL := $(LAYOUT_RTL)
$(B)/stamps/1_synth: freeze-rtl
endif
endif

# The RTL's own netlist, synthesized as the base's, for sign-off's RTL and
# equivalence checks and for this project's equivalence check of the base
ifneq ($(FREEZE_PATCH),)
RTL_SYNTH_DIR := build/flow/$(LEVEL)_rtl
.PHONY: rtl-synth
rtl-synth:
	@env -u MAKEFLAGS $(MAKE) --no-print-directory LEVEL=$(LEVEL) B=$(RTL_SYNTH_DIR) THREADS=$(THREADS) $(RTL_SYNTH_DIR)/1_synth.v
ifeq ($(B),build/flow/$(LEVEL))
EQUIV_SYNTH := $(RTL_SYNTH_DIR)/1_synth.v
equiv-inputs equiv-bad: rtl-synth
gds: rtl-synth
endif
endif

FREEZE_SOURCES := $(RTL)
.PHONY: freeze-rtl
freeze-rtl:
	@rm -rf $(FREEZE_DIR).stage && mkdir -p $(FREEZE_DIR).stage $(FREEZE_DIR)
	@cp --parents $(FREEZE_SOURCES) $(FREEZE_DIR).stage/
	@patch -R -d $(FREEZE_DIR).stage -p1 --batch --no-backup-if-mismatch --reject-file=- < $(FREEZE_PATCH) > /dev/null \
	    || { echo "freeze-rtl: $(FREEZE_PATCH) does not take out of rtl/"; exit 1; }
	@rsync -rc --delete $(FREEZE_DIR).stage/ $(FREEZE_DIR)/ && rm -rf $(FREEZE_DIR).stage

$(B)/stamps/1_synth: $(SYNTH_VIEWS) FORCE
	$(call stamp,$(RTL) $(SDC) $(SYNTHESIS_SDC) $(MARGIN_SDC) $(SYNTH_SCRIPT) $(SETTINGS) $(SYNTH_VIEWS),$(STAMP_WORDS) $(RTL))

# A level may give synthesis an SDC of its own, with tighter bounds on top of
# the layout's constraints.
$(B)/1_synth.v: SDC := $(or $(SYNTHESIS_SDC),$(SDC))
$(B)/1_synth.v: $(B)/stamps/1_synth
	@echo "== $(LEVEL) 1_synth"
	@$(run_synthesis)

# layout stages: name, checkpoint before, script, further inputs
define layout_stage
$(B)/stamps/$(1): $(2) FORCE
	$$(call stamp,$(2) $(3) $(4) $$(LAYOUT_INPUTS),$$(STAMP_WORDS))

$(B)/$(1).odb: $(B)/stamps/$(1)
	@echo "== $$(LEVEL) $(1)"
	@$$(call run_layout,$(1),$(3))
endef

$(eval $(call layout_stage,2_1_floorplan,$(B)/1_synth.v,flow/$(LEVEL)/floorplan.tcl,$(SYNTH_VIEWS)))
$(eval $(call layout_stage,2_2_scan_swap,$(B)/2_1_floorplan.odb,flow/scan_swap.tcl))
$(eval $(call layout_stage,2_3_macros,$(B)/2_2_scan_swap.odb,flow/$(LEVEL)/macros.tcl))
$(eval $(call layout_stage,2_4_pins,$(B)/2_3_macros.odb,flow/$(LEVEL)/pins.tcl))
$(eval $(call layout_stage,2_5_taps,$(B)/2_4_pins.odb,flow/taps.tcl))
$(eval $(call layout_stage,2_6_pdn,$(B)/2_5_taps.odb,flow/$(LEVEL)/pdn.tcl))
$(eval $(call layout_stage,3_1_place_initial,$(B)/2_6_pdn.odb,flow/place_initial.tcl))
$(eval $(call layout_stage,3_2_scan_stitch,$(B)/3_1_place_initial.odb,flow/scan_stitch.tcl))
$(eval $(call layout_stage,3_3_place,$(B)/3_2_scan_stitch.odb,flow/place.tcl,$(wildcard flow/$(LEVEL)/place_reports.tcl)))
$(eval $(call layout_stage,4_1_cts,$(B)/3_3_place.odb,flow/cts.tcl,flow/backend.tcl $(wildcard flow/$(LEVEL)/cts_*.tcl)))
$(eval $(call layout_stage,5_1_grt,$(B)/4_1_cts.odb,flow/route_global.tcl,flow/backend.tcl))
$(eval $(call layout_stage,5_2_drt,$(B)/5_1_grt.odb,flow/route_detail.tcl,flow/backend.tcl))
$(eval $(call layout_stage,5_3_eco,$(B)/5_2_drt.odb,flow/eco.tcl,flow/backend.tcl))
ifneq ($(FREEZE_PATCH),)
$(eval $(call layout_stage,5_4_status_fix,$(B)/5_3_eco.odb,flow/$(LEVEL)/status_fix.tcl,flow/backend.tcl $(FREEZE_PATCH)))
endif
$(eval $(call layout_stage,6_1_finish,$(B)/$(FINISH_FROM).odb,flow/finish.tcl,flow/backend.tcl))

# the finish stage writes these beside its checkpoint
$(B)/final.def $(B)/final.v $(B)/final.spef: $(B)/6_1_finish.odb ;

# GDS: the final DEF with the layouts of the kit's cells and of the level's
# hardened blocks, by the open layout viewer
GDS_INPUTS := $(B)/final.def flow/gds.py $(LAYER_MAP) $(CELL_GDS) $(MACRO_GDS)
$(B)/stamps/6_2_gds: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS),$(LEVEL) $(EMPTY_CELLS))

$(B)/final.gds: $(B)/stamps/6_2_gds
	@echo "== $(LEVEL) 6_2_gds"
	@klayout -b -r flow/gds.py -rd def_file=$(B)/final.def -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF))" \
	    -rd gds_files="$(abspath $(CELL_GDS) $(MACRO_GDS))" -rd tech_file=$(LAYER_MAP) -rd empty_cells='$(EMPTY_CELLS)' \
	    -rd output=$@ > $(B)/logs/6_2_gds.log 2>&1 || { tail -20 $(B)/logs/6_2_gds.log; exit 1; }

# the engine's views for the top, from the final database: abstract and one
# timing view a corner, each in a session of its own
$(B)/stamps/abstract: $(B)/6_1_finish.odb $(B)/final.spef FORCE
	$(call stamp,$(B)/6_1_finish.odb $(B)/final.spef flow/tile_engine/abstract.tcl $(LAYOUT_INPUTS),$(STAMP_WORDS))

$(B)/tile_engine.lef $(B)/tile_engine_slow.lib: $(B)/stamps/abstract
	@echo "== $(LEVEL) abstract, slow"
	@$(call run_layout,4_abstract_slow,flow/tile_engine/abstract.tcl)

$(B)/tile_engine_typical.lib: $(B)/stamps/abstract
	@echo "== $(LEVEL) abstract, typical"
	@CORNER=typical $(call run_layout,4_abstract_typical,flow/tile_engine/abstract.tcl)

$(B)/tile_engine_fast.lib: $(B)/stamps/abstract
	@echo "== $(LEVEL) abstract, fast"
	@CORNER=fast $(call run_layout,4_abstract_fast,flow/tile_engine/abstract.tcl)

# targets
synth: $(B)/1_synth.v
floorplan: $(B)/2_6_pdn.odb
place: $(B)/3_3_place.odb
cts: $(B)/4_1_cts.odb
route: $(B)/5_3_eco.odb
finish: $(B)/6_1_finish.odb
gds: $(B)/final.gds
abstract: $(B)/tile_engine.lef $(B)/tile_engine_slow.lib $(B)/tile_engine_typical.lib $(B)/tile_engine_fast.lib

check-floorplan: $(B)/3_3_place.odb
	@$(call run_check,check_floorplan,scripts/check_floorplan.tcl); status=$$?; \
	    grep -E '^(FAIL|floorplan check)' $(B)/logs/check_floorplan.log || tail -5 $(B)/logs/check_floorplan.log; \
	    exit $$status

# The check must fail on a deliberately wrong floorplan, at each expected
# item: the engine's, or the top's loop fence.
BAD_CASE := tests/cases/floorplan_bad$(if $(filter fec,$(LEVEL)),/fec)
check-floorplan-bad: $(B)/3_3_place.odb
	@FLOORPLAN_CASE=$(BAD_CASE)/case.tcl $(call run_check,check_floorplan_bad,scripts/check_floorplan.tcl); \
	    if [ $$? -eq 0 ]; then echo "check-floorplan-bad: the check passed a wrong floorplan"; exit 1; fi; \
	    missed=0; while read -r item; do \
	        grep -q "^FAIL  $$item" $(B)/logs/check_floorplan_bad.log || { echo "not caught: $$item"; missed=1; }; \
	    done < $(BAD_CASE)/expected.txt; \
	    grep -E '^FAIL' $(B)/logs/check_floorplan_bad.log; \
	    [ $$missed -eq 0 ] && echo "check-floorplan-bad: every planted fault failed the check"
flow: place check-floorplan

# picture of the placed level for runs/, by the open layout viewer
picture: $(B)/3_3_place.odb
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/3_3_place.def PICTURE_PNG=$(PICTURE) PICTURE_WIDTH=600 \
	    openroad -exit -no_splash scripts/layout_picture.tcl > $(B)/logs/picture.log 2>&1 \
	    || { tail -5 $(B)/logs/picture.log; exit 1; }

# static IR drop estimate of the placed level; the tool's report lines go to
# reports/3_3_place.ir. The top draws the engine's power from the engine's
# own estimate, so the engine's ir runs first.
ENGINE_POWER ?= $(if $(ENGINE_DIR),$(ENGINE_DIR)/reports/3_3_place.power)
ir: $(B)/3_3_place.odb
	@ENGINE_POWER='$(ENGINE_POWER)' $(call run_layout,ir_estimate,flow/ir_estimate.tcl)
	@grep -E '^(Net|Supply voltage|Worstcase voltage|Worstcase IR drop|Percentage drop)' $(B)/logs/ir_estimate.log \
	    > $(B)/reports/3_3_place.ir && [ $$(grep -c '^Percentage drop' $(B)/reports/3_3_place.ir) -eq 2 ] \
	    || { echo "ir: no drop reported for both nets"; exit 1; }
	@cat $(B)/reports/3_3_place.ir

# sign-off's early checks (constraints and taps) on the placed level
early: $(B)/3_3_place.odb
	signoff run signoff/$(LEVEL).toml --early $(B)/3_3_place.def

# every check of a landing; the README's test command
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

ci-flow:
	$(MAKE) --no-print-directory flow LEVEL=tile_engine THREADS=$(ENGINE_THREADS)
	$(MAKE) --no-print-directory flow LEVEL=fec THREADS=$(THREADS)

# picture of the final layout
final-picture: $(B)/final.def
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/final.def PICTURE_PNG=$(PICTURE) PICTURE_WIDTH=600 \
	    openroad -exit -no_splash scripts/layout_picture.tcl > $(B)/logs/final_picture.log 2>&1 \
	    || { tail -5 $(B)/logs/final_picture.log; exit 1; }

# Sign-off of the whole design: each level is built to GDS in its own folder
# and signed off where it got there, the engine before the top that uses it,
# and the project's own checks follow. SIGNOFF_OWN names the make targets of
# those checks; each runs even where an earlier step failed, and any failure
# fails the target.
SIGNOFF_OWN ?= own-checks

# the project's own checks on each level's final layout
own-checks:
	@status=0; \
	for level in tile_engine fec; do \
	    $(MAKE) --no-print-directory scan-sim LEVEL=$$level SCAN_STAGE=6_1_finish || status=1; \
	    $(MAKE) --no-print-directory check-slvt LEVEL=$$level || status=1; \
	    $(MAKE) --no-print-directory check-port-skew LEVEL=$$level || status=1; \
	done; \
	for target in check-utilization check-engine-array check-ir-sum check-flat-timing; do \
	    $(MAKE) --no-print-directory $$target FLAT_STAGE=6_1_finish || status=1; \
	done; \
	bash tests/reset_x/run.sh || status=1; \
	$(MAKE) --no-print-directory equiv LEVEL=tile_engine EQUIV_STAGE=6_1_finish THREADS=$(ENGINE_THREADS) || status=1; \
	$(MAKE) --no-print-directory equiv LEVEL=fec EQUIV_STAGE=6_1_finish || status=1; \
	$(MAKE) --no-print-directory eco-scan-sim || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-levels THREADS=$(THREADS) || status=1; \
	for target in $(SIGNOFF_OWN); do \
	    echo "signoff: $$target start $$(date -u +%FT%TZ)"; \
	    $(MAKE) --no-print-directory $$target THREADS=$(THREADS) || { echo "signoff: $$target failed"; status=1; }; \
	    echo "signoff: $$target end $$(date -u +%FT%TZ)"; \
	done; \
	exit $$status

# The schedule: the engine's GDS and views first; then the engine's sign-off
# beside the top's build and the ECO revision's build, then the top's sign-off
# and the ECO revision's. A top sign-off holds over 20 GB in its own process
# and runs sessions of up to 15 GB, so no other sign-off runs beside it, and
# its power and levels checks read the engine's report. Each step prints its
# start and end.
ENGINE_SIGNOFF_JOBS ?= 6
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff-levels:
	@status=0; mkdir -p build/logs; \
	echo "signoff: engine build start $$(date -u +%FT%TZ)"; \
	if $(MAKE) --no-print-directory gds abstract LEVEL=tile_engine B=build/flow/tile_engine THREADS=$(ENGINE_THREADS); then \
	    echo "signoff: engine build end, engine sign-off start $$(date -u +%FT%TZ)"; \
	    ( signoff run signoff/tile_engine.toml -j $(ENGINE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/logs/signoff_tile_engine.log 2>&1; \
	      echo $$? > build/logs/signoff_tile_engine.rc ) & engine_pid=$$!; \
	else echo "signoff: the engine did not reach its GDS"; status=1; engine_pid=; fi; \
	echo "signoff: top build start $$(date -u +%FT%TZ)"; \
	if $(MAKE) --no-print-directory gds LEVEL=fec B=build/flow/fec THREADS=$(THREADS); then top=1; \
	else echo "signoff: the top did not reach its GDS"; status=1; top=0; fi; \
	echo "signoff: top build end $$(date -u +%FT%TZ)"; \
	eco=0; if [ $$top = 1 ]; then \
	    if $(MAKE) --no-print-directory eco; then eco=1; \
	    else echo "signoff: the ECO revision did not reach its GDS"; status=1; fi; \
	    echo "signoff: ECO build end $$(date -u +%FT%TZ)"; \
	fi; \
	if [ -n "$$engine_pid" ]; then \
	    wait $$engine_pid; cat build/logs/signoff_tile_engine.log; \
	    [ "$$(cat build/logs/signoff_tile_engine.rc)" = 0 ] || status=1; \
	    echo "signoff: engine sign-off end $$(date -u +%FT%TZ)"; \
	fi; \
	if [ $$top = 1 ]; then \
	    echo "signoff: top sign-off start $$(date -u +%FT%TZ)"; \
	    signoff run signoff/fec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	    echo "signoff: top sign-off end $$(date -u +%FT%TZ)"; \
	fi; \
	if [ $$eco = 1 ]; then \
	    echo "signoff: ECO sign-off start $$(date -u +%FT%TZ)"; \
	    signoff run signoff/fec_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	    echo "signoff: ECO sign-off end $$(date -u +%FT%TZ)"; \
	fi; \
	exit $$status

clean-level:
	rm -rf $(B)

include flow/handoff.mk
