# Scan shift and capture simulation through every chain of a level: make scan-sim, make scan-sim-bad

SCAN_SIM_HOOK ?= tools/scan_sim.sh
SCAN_STAGE ?= 3_3_place
SCAN_DIR = build/scan_shift/$(LEVEL)
SCAN_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_MACROS = $(wildcard sim/macros/*.v)
SCAN_FAULTS_tile_engine := cut cross swap enable settle strobe
SCAN_FAULTS_fec := cut cross swap domains sync enable settle strobe

# At the top the engines run from their own netlist, and their chains reach
# the top's ports from the bases in the flow's settings.
SCAN_ENGINE_tile_engine :=
SCAN_ENGINE_fec = --engine-netlist $(SCAN_DIR)/engine.v --engine-record $(ENGINE_DIR)/scan_chains.tsv \
	--engine-settings flow/settings/fec.tcl --intake u_intake.

.PHONY: scan-sim scan-sim-bad scan-netlist

# The netlist comes from the database of SCAN_STAGE, which the flow must have
# built. It is not a prerequisite, so that the check never starts the flow, and
# a missing database fails the check.
scan-netlist:
	@mkdir -p $(SCAN_DIR)
	@for file in $(B)/$(SCAN_STAGE).odb $(B)/scan_chains.tsv $(if $(filter fec,$(LEVEL)),$(ENGINE_DIR)/$(SCAN_STAGE).odb $(ENGINE_DIR)/scan_chains.tsv); do \
	    test -f $$file || { echo "scan-sim $(LEVEL): FAIL, no $$file"; exit 1; }; \
	done
	@$(SCAN_SIM_HOOK) netlist $(B)/$(SCAN_STAGE).odb $(SCAN_DIR)/placed.v $(SCAN_DIR)/positions.tsv $(SCAN_DIR)/netlist.log \
	    || { tail -20 $(SCAN_DIR)/netlist.log; echo "scan-sim $(LEVEL): FAIL, no netlist"; exit 1; }
ifeq ($(LEVEL),fec)
	@$(SCAN_SIM_HOOK) netlist $(ENGINE_DIR)/$(SCAN_STAGE).odb $(SCAN_DIR)/engine.v $(SCAN_DIR)/engine_positions.tsv \
	    $(SCAN_DIR)/engine_netlist.log \
	    || { tail -20 $(SCAN_DIR)/engine_netlist.log; echo "scan-sim $(LEVEL): FAIL, no engine netlist"; exit 1; }
endif

# trace and simulate into folder $(1), with fault $(2) planted if given
define scan_run
	python3 scripts/scan_chains.py prepare --out $(1) --netlist $(SCAN_DIR)/placed.v --record $(B)/scan_chains.tsv \
	    --positions $(SCAN_DIR)/positions.tsv $(SCAN_ENGINE_$(LEVEL)) --models $(SCAN_MODELS) --macros $(SCAN_MACROS) \
	    --testbench tests/scan_shift/scan_shift_tb.sv $(if $(2),--fault $(2)) > $(1).prepare.log 2>&1 \
	    || { cat $(1).prepare.log; echo "scan-sim $(LEVEL): FAIL, the trace did not run"; exit 1; }; \
	cat $(1).prepare.log; \
	$(SCAN_SIM_HOOK) sim $(1)/files.f $(1)/sim.log $$(cat $(1)/defines.txt) -- +expected=$(1)/expected.txt \
	    $$(cat $(1)/plusargs.txt); \
	echo "simulator exit $$?" >> $(1)/sim.log
endef

scan-sim: scan-netlist
	@rm -rf $(SCAN_DIR)/good
	@$(call scan_run,$(SCAN_DIR)/good)
	@python3 scripts/scan_chains.py judge --out $(SCAN_DIR)/good --log $(SCAN_DIR)/good/sim.log

# Each fault is planted by the trace script in a copy of the real netlist and
# must fail the chains it touches. A cut or a crossing must fail in the shift
# itself. Two swapped neighbours keep every length and polarity, so they must
# fail the order check, and a crossing of the two clock domains or a chain that
# ends on a synchronizer's first stage must fail the trace by name. Flops whose
# scan enable is tied high must fail the capture check. The settle and strobe
# runs keep the netlist and break the capture protocol, and the testbench's
# monitor must name the rule.
scan-sim-bad: scan-netlist
	@status=0; for fault in $(SCAN_FAULTS_$(LEVEL)); do \
	    rm -rf $(SCAN_DIR)/bad_$$fault; \
	    { $(call scan_run,$(SCAN_DIR)/bad_$$fault,$$fault); } || exit 1; \
	    python3 scripts/scan_chains.py judge --out $(SCAN_DIR)/bad_$$fault --log $(SCAN_DIR)/bad_$$fault/sim.log --must-fail \
	        || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "scan-sim-bad $(LEVEL): PASS, every planted fault failed the check" \
	    || { echo "scan-sim-bad $(LEVEL): FAIL, a planted fault was not caught"; exit 1; }
