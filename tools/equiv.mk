# Equivalence of each level's last netlist with its RTL, by eqcheck

EQUIV_TOOL := eqcheck
EQUIV_DIR := build/equiv/$(LEVEL)
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900
EQUIV_MEMORY ?= 16

# the layout stage whose netlist is proved: 3_3_place, or 6_1_finish once the
# level is routed
EQUIV_STAGE ?= 3_3_place
# the synthesized netlist of the RTL, golden of the layout step
EQUIV_SYNTH ?= $(B)/1_synth.v

# clocks and held inputs by level
# At the top the engines' scan_in pins come straight from the scan_in ports,
# where the RTL ties them to zero, so those ports are held at zero as well.
EQUIV_CLOCKS_tile_engine := clk
EQUIV_HELD_tile_engine := scan_en
EQUIV_CLOCKS_fec := clk ring_clk
EQUIV_HELD_fec := scan_en scan_in

# resets, active low, named so that both designs are compared from the state
# that the reset gives: at the top the search found no relation between the
# routed netlist's registers and the RTL's from any power-up state
EQUIV_RESET_tile_engine :=
EQUIV_RESET_fec := rst_n ring_rst_n

# held for the core reset's minimum of 64 cycles (Interface, Clocks and resets)
EQUIV_RESET_CYCLES := 64

# The tool refuses a path through a symbolic link, and build/ is one.
EQUIV_LIBS = $(foreach lib,$(SLOW_LIBS) $(MACRO_SLOW_LIBS),$(or $(realpath $(lib)),$(error missing library $(lib))))

# job file for the folder $(1): golden $(2) and candidate $(3) below it, hints
# folder $(4) and the reference's findings $(5) (either may be empty), with the
# level's resets named, or none where $(6) is "free"
equiv_job = EQUIV_TOP='$(TOP)' EQUIV_LIBS='$(EQUIV_LIBS)' EQUIV_CLOCKS='$(EQUIV_CLOCKS_$(LEVEL))' \
	EQUIV_HELD='$(EQUIV_HELD_$(LEVEL))' EQUIV_RESET='$(if $(filter free,$(6)),,$(EQUIV_RESET_$(LEVEL)))' EQUIV_RESET_CYCLES='$(EQUIV_RESET_CYCLES)' \
	EQUIV_WALL='$(EQUIV_WALL)' EQUIV_MEMORY='$(EQUIV_MEMORY)' EQUIV_THREADS='$(EQUIV_THREADS)' \
	EQUIV_GOLDEN='$(2)' EQUIV_CANDIDATE='$(3)' EQUIV_HINTS='$(4)' EQUIV_FINDINGS='$(5)' tools/equiv/job.sh $(1)

# Runs the job in folder $(1) and prints the verdict. The status is the tool's
# own: 0 equivalent, 1 not equivalent, 2 no answer, 3 and 4 refused, 5 and up
# a crash. The outer time-out catches a hang past the tool's own budget.
define equiv_run
	cd "$$(realpath $(1))" || exit 1; \
	    rm -f eqcheck.log report.json run.log; \
	    timeout -k 30 $$(( $(EQUIV_WALL) + 120 )) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -h 'Verdict:' run.log | tail -1 | sed 's/.*Verdict: //'); \
	    echo "equiv $(LEVEL)$(2): exit $$status, $${verdict:-no verdict line}"
endef

# The check is made in steps, each a job in a folder of its own, because at
# the routed top one job from the RTL to the routed netlist gave no answer
# (fec-eco-2), where each step alone gives one:
#   rtl_step     the RTL against the flow's synthesized netlist, with the
#                synthesis stages as hints and the level's resets named;
#   via_step     only where EQUIV_VIA names an earlier layout stage: the
#                synthesized netlist against that stage's netlist;
#   layout_step  the synthesized netlist, or the EQUIV_VIA stage's, against
#                the EQUIV_STAGE netlist.
# The netlist steps compare gate for gate, with no hints and no reset, so from
# any start state. The check passes only if every step is proved; together
# they give the stage's netlist equal to the RTL. At the routed top, the
# synthesized netlist against the routed one took 749 s on two threads, and
# through the placed netlist 57 s and 21 s. Each step's folder holds hard
# links to its inputs, one folder below it, as the tool asks.
EQUIV_VIA ?=
EQUIV_RTL_DIR = $(EQUIV_DIR)/rtl_step
EQUIV_VIA_DIR = $(EQUIV_DIR)/via_step
EQUIV_LAYOUT_DIR = $(EQUIV_DIR)/layout_step
EQUIV_LAYOUT_GOLDEN = $(if $(EQUIV_VIA),via.v,synth.v)
equiv_step_inputs = rm -rf $(1) && mkdir -p $(1)/inputs && cp -rl $(addprefix $(EQUIV_DIR)/inputs/,$(2)) $(1)/inputs/

# runs the job in folder $(1), named $(2), and fails unless it is proved
define equiv_step
	$(call equiv_run,$(1), $(2)); \
	    if [ $$status -ne 0 ] || [ "$${verdict#EQUIVALENT}" = "$$verdict" ]; then \
	        tail -5 run.log; echo "equiv $(LEVEL): FAIL at $(2)"; exit 1; \
	    fi
endef

# the netlist of stage $(3) (EQUIV_STAGE if none is given) without taps and
# scan outputs, into $(1), with the gate before the register of port $(2)
# swapped for the failing case
EQUIV_SCAN_OUTPUTS := scan_out\[*\]
equiv_netlist_log = $(patsubst %.v,%.log,$(subst /inputs/,/,$(1)))
equiv_netlist = mkdir -p $(dir $(1)) && \
	EQUIV_DATABASE=$(B)/$(or $(3),$(EQUIV_STAGE)).odb EQUIV_NETLIST=$(1) EQUIV_SCAN_OUTPUTS='$(EQUIV_SCAN_OUTPUTS)' EQUIV_SWAP_PORT='$(2)' \
	$(PNR_TOOL) -threads 1 -no_splash -exit -log $(call equiv_netlist_log,$(1)) tools/equiv/write_netlist.tcl > /dev/null 2>&1 \
	|| { tail -20 $(call equiv_netlist_log,$(1)); exit 1; }

# the reference: the RTL as word-level cells, macros and the engine as boxes
equiv_reference = mkdir -p $(EQUIV_DIR)/inputs && \
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	    --remove-port scan_out -o $(EQUIV_DIR)/inputs/ref.v --findings $(EQUIV_DIR)/inputs/ref.findings $(RTL) \
	    > $(EQUIV_DIR)/ref.log 2>&1 \
	|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# Synthesis is run again by the flow's own rule in a folder of its own, with
# its stages kept as hints that lead the search through the flow's steps.
# Without them the search at the top ended with no answer. The hints serve
# only if the netlist is the flow's, byte for byte.
EQUIV_SYNTH_DIR := $(EQUIV_DIR)/synth
equiv_stages = $(MAKE) --no-print-directory $(EQUIV_SYNTH_DIR)/1_synth.v LEVEL=$(LEVEL) THREADS=$(THREADS) \
	    B=$(EQUIV_SYNTH_DIR) SYNTH_SCRIPT='tools/equiv/synth_stages.tcl $(SYNTH_SCRIPT)' || exit 1; \
	test -f $(EQUIV_SYNTH_DIR)/stages/hints.lec \
	|| { echo "equiv $(LEVEL): no hints in $(EQUIV_SYNTH_DIR)/stages"; exit 1; }; \
	cmp -s $(EQUIV_SYNTH_DIR)/1_synth.v $(EQUIV_SYNTH) \
	|| { echo "equiv $(LEVEL): synthesis run again differs from $(EQUIV_SYNTH), so its hints do not fit"; exit 1; }; \
	cp -rl $(EQUIV_SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages

.PHONY: equiv equiv-bad equiv-all equiv-inputs

# the synthesized netlist, without the scan outputs, as the reference is
EQUIV_SCAN_PORT := scan_out
equiv-inputs: $(B)/$(EQUIV_STAGE).odb $(if $(EQUIV_VIA),$(B)/$(EQUIV_VIA).odb)
	@rm -rf $(EQUIV_DIR)/inputs
	@$(call equiv_netlist,$(EQUIV_DIR)/inputs/netlist.v)
	@$(if $(EQUIV_VIA),$(call equiv_netlist,$(EQUIV_DIR)/inputs/via.v,,$(EQUIV_VIA)))
	@$(equiv_reference)
	@$(equiv_stages)
	@python3 tools/equiv/drop_port.py $(EQUIV_SCAN_PORT) $(EQUIV_SYNTH) $(EQUIV_DIR)/inputs/synth.v

equiv: equiv-inputs
	@$(call equiv_step_inputs,$(EQUIV_RTL_DIR),ref.v ref.v.boxes ref.findings stages synth.v)
	@$(call equiv_job,$(EQUIV_RTL_DIR),inputs/ref.v,inputs/synth.v,inputs/stages,inputs/ref.findings)
	@$(call equiv_step,$(EQUIV_RTL_DIR),RTL against the synthesized netlist)
ifneq ($(EQUIV_VIA),)
	@$(call equiv_step_inputs,$(EQUIV_VIA_DIR),ref.v.boxes synth.v via.v)
	@$(call equiv_job,$(EQUIV_VIA_DIR),inputs/synth.v,inputs/via.v,,,free)
	@$(call equiv_step,$(EQUIV_VIA_DIR),synthesized netlist against the $(EQUIV_VIA) netlist)
endif
	@$(call equiv_step_inputs,$(EQUIV_LAYOUT_DIR),ref.v.boxes $(EQUIV_LAYOUT_GOLDEN) netlist.v)
	@$(call equiv_job,$(EQUIV_LAYOUT_DIR),inputs/$(EQUIV_LAYOUT_GOLDEN),inputs/netlist.v,,,free)
	@$(call equiv_step,$(EQUIV_LAYOUT_DIR),$(if $(EQUIV_VIA),$(EQUIV_VIA),synthesized) netlist against the $(EQUIV_STAGE) netlist)
	@echo "equiv $(LEVEL): PASS, the $(EQUIV_STAGE) netlist equals the RTL in every step"

# A copy of the netlist with one gate of the opposite function must be found
# not equivalent (exit 1). Any other outcome fails this target. The gate sits
# before an output register, where a difference shows within a few cycles.
EQUIV_SWAP_PORT_tile_engine := out_valid
EQUIV_SWAP_PORT_fec := ring_out_data[0]
EQUIV_BAD_DIR := $(EQUIV_DIR)/bad
# The wrong netlist stands in the layout step, the step that reads it.
equiv-bad: equiv-inputs
	@$(call equiv_step_inputs,$(EQUIV_BAD_DIR),ref.v.boxes $(EQUIV_LAYOUT_GOLDEN))
	@$(call equiv_netlist,$(EQUIV_BAD_DIR)/inputs/netlist.v,$(EQUIV_SWAP_PORT_$(LEVEL)))
	@grep 'swapped' $(EQUIV_BAD_DIR)/netlist.log
	@$(call equiv_job,$(EQUIV_BAD_DIR),inputs/$(EQUIV_LAYOUT_GOLDEN),inputs/netlist.v,,,free)
	@$(call equiv_run,$(EQUIV_BAD_DIR), with a swapped gate); \
	    if [ $$status -ne 1 ] || [ "$${verdict#NOT-EQUIVALENT}" = "$$verdict" ]; then \
	        tail -5 run.log; echo "equiv-bad $(LEVEL): FAIL, the wrong netlist was not refuted"; exit 1; \
	    fi; \
	    echo "equiv-bad $(LEVEL): PASS, the wrong netlist was found not equivalent"

equiv-all:
	$(MAKE) --no-print-directory equiv LEVEL=tile_engine THREADS=$(THREADS)
	$(MAKE) --no-print-directory equiv LEVEL=fec THREADS=$(THREADS)
