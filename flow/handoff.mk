# Hand-off views of the top for one revision
#
#   make handoff                   base revision, from build/flow/fec
#   make handoff REVISION=eco      ECO revision, from build/flow/fec_eco

REVISION ?= base
HANDOFF_LAYOUT ?= build/flow/$(if $(filter eco,$(REVISION)),fec_eco,fec)
HANDOFF_ENGINE ?= build/flow/tile_engine
HANDOFF_DIR ?= build/handoff/$(REVISION)
HANDOFF_WORK ?= build/handoff/work/$(REVISION)
export REVISION HANDOFF_LAYOUT HANDOFF_ENGINE HANDOFF_DIR HANDOFF_WORK

.PHONY: handoff handoff-views

# The views are made by a make of their own at the top's settings, with the
# work folder as its build folder. The layout's files then have no rule there
# and are read as they stand, so no layout stage can run again. ENGINE_VIEWS
# is emptied for the same reason: it would remake the engine's views.
handoff:
	@case '$(REVISION)' in base|eco) ;; *) echo "handoff: REVISION is base or eco, not '$(REVISION)'"; exit 1;; esac
	@$(MAKE) --no-print-directory handoff-views LEVEL=fec B=$(HANDOFF_WORK) ENGINE_DIR=$(HANDOFF_ENGINE) ENGINE_VIEWS= \
	    THREADS=$(THREADS) REVISION=$(REVISION) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_WORK=$(HANDOFF_WORK)

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_FILES := fec.gds fec.v fec.lef $(foreach corner,$(HANDOFF_CORNERS),fec_$(corner).spef fec_$(corner).lib) \
                 $(foreach mode,$(HANDOFF_MODES),fec_$(mode).sdc) README.txt
handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

# layout, netlist and parasitics as the flow wrote them
$(HANDOFF_DIR)/fec.gds: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/fec.v: $(HANDOFF_LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

# One extraction with the kit's only set of RC rules serves every corner, so
# each corner's file is the same SPEF.
$(HANDOFF_DIR)/fec_%.spef: $(HANDOFF_LAYOUT)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# abstract and timing views, one corner a session
HANDOFF_DATABASE := $(HANDOFF_LAYOUT)/6_1_finish.odb $(HANDOFF_LAYOUT)/final.spef
HANDOFF_ENGINE_VIEWS := $(HANDOFF_ENGINE)/tile_engine.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE)/tile_engine_$(corner).lib)
HANDOFF_MODEL_INPUTS := $(HANDOFF_DATABASE) $(HANDOFF_ENGINE_VIEWS) flow/fec/handoff.tcl $(SDC) $(SETTINGS)

define handoff_model
$(HANDOFF_DIR)/fec_$(1).lib $(2) &: $(HANDOFF_MODEL_INPUTS)
	@echo "== handoff $(REVISION) timing view, $(1)"
	@mkdir -p $(HANDOFF_DIR) $(B)/logs
	@HANDOFF_STEP=model CORNER=$(1) $$(call run_layout,handoff_model_$(1),flow/fec/handoff.tcl)
endef
$(eval $(call handoff_model,slow,$(HANDOFF_DIR)/fec.lef))
$(eval $(call handoff_model,typical))
$(eval $(call handoff_model,fast))

# Each mode's constraints stand alone: read with the sign-off helper, as
# sign-off reads them, then written out resolved. The written file is read
# again in a fresh timing session, where the helper is not defined, and must
# read without a message and time every path group as the original does.
HANDOFF_TIMING_INPUTS := $(HANDOFF_LAYOUT)/final.v $(HANDOFF_LAYOUT)/final.spef $(HANDOFF_ENGINE_VIEWS) flow/fec/handoff_sdc.tcl
handoff_timing = HANDOFF_STEP=$(1) MODE=$(2) sta -no_init -no_splash -threads $(THREADS) -exit flow/fec/handoff_sdc.tcl \
	    > $(B)/logs/handoff_$(1)_$(2).log 2>&1 || { tail -20 $(B)/logs/handoff_$(1)_$(2).log; exit 1; }

$(HANDOFF_DIR)/fec_%.sdc $(HANDOFF_WORK)/%_resolve.slack $(HANDOFF_WORK)/%_reference.txt: \
        $(HANDOFF_TIMING_INPUTS) $(SDC) constraints/fec_%.sdc
	@echo "== handoff $(REVISION) constraints, $*"
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(B)/logs
	@$(call handoff_timing,resolve,$*)

$(HANDOFF_WORK)/%_check.slack: $(HANDOFF_DIR)/fec_%.sdc $(HANDOFF_TIMING_INPUTS)
	@echo "== handoff $(REVISION) constraints read alone, $*"
	@$(call handoff_timing,check,$*)
	@awk '/^handoff: read_sdc begin/ { reading = 1; next } /^handoff: read_sdc end/ { reading = 0; done = 1; next } \
	    reading { print; said = 1 } END { exit !(done && !said) }' $(B)/logs/handoff_check_$*.log \
	    || { echo "handoff: fec_$*.sdc did not read cleanly"; rm -f $@; exit 1; }

$(HANDOFF_WORK)/%_compared.txt: $(HANDOFF_WORK)/%_resolve.slack $(HANDOFF_WORK)/%_check.slack flow/fec/handoff_compare.tcl
	@tclsh flow/fec/handoff_compare.tcl $(HANDOFF_WORK)/$*_resolve.slack $(HANDOFF_WORK)/$*_check.slack $@

HANDOFF_NOTES_INPUTS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode)_compared.txt $(HANDOFF_WORK)/$(mode)_reference.txt)
$(HANDOFF_DIR)/README.txt: $(HANDOFF_NOTES_INPUTS) flow/fec/handoff_notes.tcl
	tclsh flow/fec/handoff_notes.tcl $@ $(HANDOFF_WORK)

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(addprefix $(HANDOFF_WORK)/$(mode)_,resolve.slack check.slack reference.txt compared.txt))
