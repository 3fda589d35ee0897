# The project's own layout and timing checks (see runs/checks.rst)
#
# TOP_SOURCE and ENGINE_SOURCE name the build folders read, so that a kept
# run can be checked (TOP_SOURCE=build/flow/fec-10, say). With
# PENDING=signoff/pending a miss whose key that list holds is reported as open
# and does not fail the target; a check that could not run always fails.

include tools/checks.mk

TOP_SOURCE ?= build/flow/fec
ENGINE_SOURCE ?= build/flow/tile_engine
LEVEL_SOURCE = $(if $(filter fec,$(LEVEL)),$(TOP_SOURCE),$(ENGINE_SOURCE))
CHECK_DIR ?= build/checks/$(LEVEL)
FLAT_DIR ?= build/checks/flat
BAD_CASES := tests/cases/checks_bad
CHECK_LOG = build/checks/verdict
PENDING ?=

CHECK_LEFS = $(TECH_LEF) $(CELL_LEF) $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x256.lef \
             $(LEF_DIR)/fakeregfile_128x64.lef $(ENGINE_SOURCE)/tile_engine.lef
CHECK_PYTHON := python3 scripts/checks

.PHONY: check-slvt check-slvt-bad check-utilization check-utilization-bad check-engine-array check-engine-array-bad \
        check-ir-sum check-ir-sum-bad check-port-skew check-port-skew-bad check-flat-timing check-flat-timing-bad \
        check-routed check-routed-bad checks checks-bad

# the check's verdict, with a listed miss let through
define judged
	@$(2) > $(CHECK_LOG).$(1) 2>&1; status=$$?; cat $(CHECK_LOG).$(1); \
	    if [ $$status -ne 0 ] && [ -n "$(PENDING)" ] && ! grep -q 'could not run' $(CHECK_LOG).$(1) \
	        && grep -q '^$(1)[[:space:]]' $(PENDING); then \
	        echo "OPEN  $(1): the miss is listed in $(PENDING)"; status=0; \
	    fi; exit $$status
endef

# A bad case holds the check's arguments in args.txt (the kit's LEFs follow
# them) and the items that must fail in expected.txt. The check must exit
# non-zero and fail each of them.
define must_fail
	@mkdir -p build/checks/bad
	@$(CHECK_PYTHON)/$(1) $$(cat $(BAD_CASES)/$(2)/args.txt) $(3) > build/checks/bad/$(2).log 2>&1; status=$$?; \
	    cat build/checks/bad/$(2).log; \
	    if [ $$status -eq 0 ]; then echo "$@: the check passed a wrong input"; exit 1; fi; \
	    missed=0; while read -r item; do \
	        grep -q "^FAIL  $$item" build/checks/bad/$(2).log || { echo "$@: not caught: $$item"; missed=1; }; \
	    done < $(BAD_CASES)/$(2)/expected.txt; \
	    [ $$missed -eq 0 ] && echo "$@: every planted fault failed the check"
endef

# SLVT share
check-slvt:
	@mkdir -p build/checks
	$(call judged,slvt_share_$(LEVEL),$(CHECK_PYTHON)/slvt_share.py --level $(LEVEL) --def $(LEVEL_SOURCE) --lef $(CHECK_LEFS) \
	    $(if $(filter fec,$(LEVEL)),--engine-def $(ENGINE_SOURCE)))

check-slvt-bad:
	$(call must_fail,slvt_share.py,slvt,$(TECH_LEF) $(CELL_LEF))

# engine utilization
check-utilization:
	@mkdir -p build/checks
	$(call judged,engine_utilization,$(CHECK_PYTHON)/utilization.py --floorplan $(ENGINE_SOURCE)/2_6_pdn.def \
	    --final $(ENGINE_SOURCE) --lef $(CHECK_LEFS))

check-utilization-bad:
	$(call must_fail,utilization.py,utilization,$(TECH_LEF) $(CELL_LEF) $(LEF_DIR)/fakeram_256x128.lef)

# engine array and channels
check-engine-array:
	@mkdir -p build/checks
	$(call judged,engine_array,$(CHECK_PYTHON)/engine_array.py --def $(TOP_SOURCE) --lef $(TECH_LEF) $(ENGINE_SOURCE)/tile_engine.lef)

check-engine-array-bad:
	$(call must_fail,engine_array.py,engine_array)

# summed IR drop; sign-off's figures where its whole run has written them
check-ir-sum:
	@mkdir -p build/checks
	$(call judged,ir_sum,$(CHECK_PYTHON)/ir_sum.py --top-report build/signoff/fec/report.json \
	    --top-ir $(TOP_SOURCE)/reports/3_3_place.ir --engine-report build/signoff/tile_engine/report.json \
	    --engine-ir $(ENGINE_SOURCE)/reports/3_3_place.ir)

check-ir-sum-bad:
	$(call must_fail,ir_sum.py,ir_sum)

# port register skew, one session a corner
check-port-skew:
	@mkdir -p $(CHECK_DIR)
	@for corner in slow fast; do \
	    LEVEL=$(LEVEL) SOURCE_DIR=$(LEVEL_SOURCE) CHECK_CORNER=$$corner CHECK_OUTPUT=$(CHECK_DIR)/port_registers.$$corner.tsv \
	        $(call check_session,$(CHECK_DIR)/port_registers.$$corner.log,scripts/checks/port_registers.tcl) \
	        || { grep -E '^(FAIL|Error|\[ERROR)' $(CHECK_DIR)/port_registers.$$corner.log | head -5; \
	             echo "port register skew of $(LEVEL): FAIL, no table at the $$corner corner"; exit 1; }; \
	done
	$(call judged,port_skew_$(LEVEL),$(CHECK_PYTHON)/port_skew.py --level $(LEVEL) \
	    $(CHECK_DIR)/port_registers.slow.tsv $(CHECK_DIR)/port_registers.fast.tsv)

check-port-skew-bad:
	$(call must_fail,port_skew.py,port_skew)

# flat timing: both levels' netlists and parasitics, then each mode at each
# corner in a session of its own
FLAT_SRAM_LIBS = $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x128.lib
FLAT_RUNS := func.slow func.fast shift.slow shift.fast

# The export takes each level's latest checkpoint. FLAT_STAGE=6_1_finish holds
# both levels to their routed database, so that a level whose later stages
# failed is never timed from its placement instead. A routed stage must also
# bring the extracted SPEF.
FLAT_STAGE ?=

check-flat-timing:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@for level in fec tile_engine; do \
	    source=$$([ $$level = fec ] && echo $(TOP_SOURCE) || echo $(ENGINE_SOURCE)); \
	    LEVEL=$$level SOURCE_DIR=$$source CHECK_OUTPUT_DIR=$(FLAT_DIR) FLAT_SRAM_LIBS='$(FLAT_SRAM_LIBS)' \
	        $(call check_session,$(FLAT_DIR)/export.$$level.log,scripts/checks/flat_export.tcl) \
	        || { grep -E '^(FAIL|Error|\[ERROR)' $(FLAT_DIR)/export.$$level.log | head -5; \
	             echo "flat timing: FAIL, no netlist of $$level"; exit 1; }; \
	    if [ -n "$(FLAT_STAGE)" ]; then \
	        grep -qx 'stage $(FLAT_STAGE)' $(FLAT_DIR)/$$level.source \
	        || { echo "flat timing: FAIL, $$level read from $$(sed -n 's/^stage //p' $(FLAT_DIR)/$$level.source), not $(FLAT_STAGE)"; exit 1; }; \
	        case $(FLAT_STAGE) in 5_*|6_*) grep -q '^parasitics extracted' $(FLAT_DIR)/$$level.source \
	            || { echo "flat timing: FAIL, $$level has no extracted parasitics at $(FLAT_STAGE)"; exit 1; };; esac; \
	    fi; \
	    sed "s/^/flat timing: $$level /" $(FLAT_DIR)/$$level.source; \
	done
	@for run in $(FLAT_RUNS); do \
	    mode=$${run%.*}; corner=$${run#*.}; \
	    CHECK_OUTPUT_DIR=$(FLAT_DIR) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=constraints/fec_$$mode.sdc \
	        FLAT_SRAM_LIBS='$(FLAT_SRAM_LIBS)' \
	        $(call check_session,$(FLAT_DIR)/$$run.log,scripts/checks/flat_timing.tcl) \
	        || { grep -E '^(Error|\[ERROR)' $(FLAT_DIR)/$$run.log | head -5; }; \
	done
	$(call judged,flat_timing,$(CHECK_PYTHON)/flat_timing.py $(addprefix $(FLAT_DIR)/,$(addsuffix .summary,$(FLAT_RUNS))))

check-flat-timing-bad:
	$(call must_fail,flat_timing.py,flat_timing)

# routed slack and router violations of a level's stage (5_3_eco or
# 6_1_finish), and the same check on a wrong routed stage, which must fail at
# every planted fault
ROUTED_STAGE ?= 6_1_finish
ROUTED_CASE := tests/cases/routed_bad
check-routed:
	@python3 scripts/check_slack.py $(LEVEL) $(LEVEL_SOURCE)/reports/$(ROUTED_STAGE).slack $(or $(PENDING),/dev/null)

check-routed-bad:
	@mkdir -p build/checks/bad
	@python3 scripts/check_slack.py fec $(ROUTED_CASE)/6_1_finish.slack $(ROUTED_CASE)/pending > build/checks/bad/routed.log 2>&1; \
	    status=$$?; cat build/checks/bad/routed.log; \
	    if [ $$status -eq 0 ]; then echo "$@: the check passed a wrong input"; exit 1; fi; \
	    missed=0; while read -r item; do \
	        grep -q "^FAIL  $$item:" build/checks/bad/routed.log || { echo "$@: not caught: $$item"; missed=1; }; \
	    done < $(ROUTED_CASE)/expected.txt; \
	    [ $$missed -eq 0 ] && echo "$@: every planted fault failed the check"

checks: check-slvt check-utilization check-engine-array check-ir-sum check-port-skew check-flat-timing
checks-bad: check-slvt-bad check-utilization-bad check-engine-array-bad check-ir-sum-bad check-port-skew-bad \
            check-flat-timing-bad check-routed-bad
