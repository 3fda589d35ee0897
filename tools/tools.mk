# Tool commands of the flow. The rest of the flow names its steps only.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1) $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)

# synthesis: tools/synth.tcl reads its inputs from these variables
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.15
SYNTH_SCRIPT := tools/synth.tcl
run_synthesis = env SYNTH_TOP='$(TOP)' SYNTH_OUTPUT='$@' SYNTH_THREADS='$(THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
	    SYNTH_DONT_USE='$(DONT_USE)' SYNTH_LIBERTY='$(SLOW_LIBS) $(MACRO_SLOW_LIBS)' \
	    SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_CELL_LEF='$(CELL_LEF) $(MACRO_LEF)' SYNTH_RC_TCL='$(RC_TCL)' \
	    SYNTH_BLACKBOXES='$(BLACKBOXES)' SYNTH_RTL='$(RTL)' SYNTH_SDC='$(SDC)' \
	    $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(B)/logs/1_synth.log 2>&1 || { tail -30 $(B)/logs/1_synth.log; exit 1; }

# place and route: one session a stage, from the project's root
PNR_HOOKS := tools/hooks
run_layout = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit -log $(B)/logs/$(1).log $(2) > /dev/null 2>&1 \
	    || { tail -30 $(B)/logs/$(1).log; exit 1; }

# checks that print their own verdict
run_check = $(PNR_TOOL) -threads 1 -no_splash -exit -log $(B)/logs/$(1).log $(2) > /dev/null 2>&1
