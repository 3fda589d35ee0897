# Overflow ECO on the routed top: make eco, make eco-equiv

ECO_BASE := build/flow/fec
ECO_BUILD := build/flow/fec_eco
ECO_LAYOUT_THREADS ?= 4
ECO_SYNTH_THREADS ?= 2

ECO_RTL_FILES := rtl/fec_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) \
                 $(sort $(wildcard rtl/top/*.sv)) rtl/fec.sv
ECO_RTL := $(addprefix build/eco/src/,$(ECO_RTL_FILES))

# Where the ECO's sub-makes build, so that each finds its own files under B
ECO_MAKE = env -u MAKEFLAGS $(MAKE) --no-print-directory LEVEL=fec B=$(ECO_BUILD) RTL='$(ECO_RTL)'

.PHONY: eco eco-base eco_1_synth eco-layout eco-equiv eco-equiv-bad eco-scan-sim eco-reset-x-gate

# the base's routed top, by its own rules and thread count
eco-base:
	@env -u MAKEFLAGS $(MAKE) --no-print-directory LEVEL=fec B=$(ECO_BASE) finish

# eco_1_synth: the patched RTL (eco-src, eco/function.mk) by the flow's own
# synthesis rule and settings
eco_1_synth: eco-src eco-base
	@$(ECO_MAKE) THREADS=$(ECO_SYNTH_THREADS) $(ECO_BUILD)/1_synth.v
	@grep -o '\\u_intake\.u_loop\.overflow[^ ]*' $(ECO_BUILD)/1_synth.v | sed 's/^\\//' > $(ECO_BUILD)/eco_1_synth.flop
	@test -s $(ECO_BUILD)/eco_1_synth.flop || { echo "eco_1_synth: no overflow register in $(ECO_BUILD)/1_synth.v"; exit 1; }
	@echo "eco_1_synth: new register $$(cat $(ECO_BUILD)/eco_1_synth.flop)"

eco: eco_1_synth
	@$(ECO_MAKE) THREADS=$(ECO_LAYOUT_THREADS) eco-layout
	@$(ECO_MAKE) -o $(ECO_BUILD)/6_1_finish.odb $(ECO_BUILD)/final.gds

# layout stages on the base's routed database, each a session of its own
ECO_LAYOUT_INPUTS = flow/eco/common.tcl $(LAYOUT_INPUTS)
eco_layout = BUILD_DIR=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) ECO_FLOP='$(shell cat $(ECO_BUILD)/eco_1_synth.flop 2>/dev/null)' \
	$(call run_layout,$(1),$(2))

# what the patch writes beside its database: the nets it changed, for the
# route, and the base's cells, the new cells and the timing, for the report
ECO_PATCH_RECORDS := $(addprefix $(ECO_BUILD)/eco_2_patch.,base_cells cells timing)
$(ECO_BUILD)/eco_2_patch.nets $(ECO_PATCH_RECORDS): $(ECO_BUILD)/eco_2_patch.odb ;

# the router's violations after the patch and after any repair round
ECO_ROUTE_RECORDS := $(ECO_BUILD)/eco_3_route.violations $(ECO_BUILD)/eco_4_repair.rounds
$(ECO_BUILD)/eco_3_route.violations: $(ECO_BUILD)/eco_3_route.odb ;
$(ECO_BUILD)/eco_4_repair.rounds: $(ECO_BUILD)/eco_4_repair.odb ;

# name, files before, script
define eco_stage
$(ECO_BUILD)/stamps/$(1): $(2) FORCE
	$$(call stamp,$(2) $(3) $$(ECO_LAYOUT_INPUTS),$(LEVEL) $(ECO_LAYOUT_THREADS) $$(TOOL_VERSIONS))

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/stamps/$(1)
	@echo "== fec overflow ECO $(1)"
	@$$(call eco_layout,$(1),$(3))
endef

$(eval $(call eco_stage,eco_2_patch,$(ECO_BASE)/6_1_finish.odb $(ECO_BASE)/final.spef $(ECO_BASE)/scan_chains.tsv $(ECO_BUILD)/eco_1_synth.flop,flow/eco/patch.tcl))
$(eval $(call eco_stage,eco_3_route,$(ECO_BUILD)/eco_2_patch.odb $(ECO_BUILD)/eco_2_patch.nets,flow/eco/route.tcl))
$(eval $(call eco_stage,eco_4_repair,$(ECO_BUILD)/eco_3_route.odb,flow/eco/repair.tcl))
$(eval $(call eco_stage,eco_5_finish,$(ECO_BUILD)/eco_4_repair.odb $(ECO_PATCH_RECORDS) $(ECO_ROUTE_RECORDS),flow/eco/finish.tcl))

eco-layout: $(ECO_BUILD)/eco_5_finish.odb
ifneq ($(B),$(ECO_BUILD))
	@echo "eco-layout: run it by make eco, which builds it with B=$(ECO_BUILD)"; exit 1
endif

# Equivalence of the ECO's final netlist with the patched RTL, by the same
# rules as the base's, with the stages of the patched RTL's synthesis as
# hints. That synthesis is run again with the ECO's own thread count, so that
# it gives the same netlist.
ECO_EQUIV = $(ECO_MAKE) THREADS=$(ECO_SYNTH_THREADS) EQUIV_STAGE=eco_5_finish EQUIV_DIR=build/equiv/fec_eco \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_MEMORY=$(EQUIV_MEMORY) EQUIV_WALL=$(EQUIV_WALL) -o $(ECO_BUILD)/eco_5_finish.odb

eco-equiv: eco
	@$(ECO_EQUIV) equiv

eco-equiv-bad: eco
	@$(ECO_EQUIV) equiv-bad

# scan shift and capture through every chain of the ECO's final netlist
eco-scan-sim: eco
	@env -u MAKEFLAGS $(MAKE) --no-print-directory scan-sim LEVEL=fec B=$(ECO_BUILD) SCAN_STAGE=6_1_finish \
	    SCAN_DIR=build/scan_shift/fec_eco

# the four-state reset check on the ECO's final netlist, after its scan shift run
eco-reset-x-gate: eco
	@env -u MAKEFLAGS $(MAKE) --no-print-directory reset-x-gate LEVEL=fec B=$(ECO_BUILD) SCAN_STAGE=6_1_finish \
	    SCAN_DIR=build/scan_shift/fec_eco
