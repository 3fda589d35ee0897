# Top-level testbench runs: make -f tests/bench.mk [bench|bench-random|bench-four-state|reset-x|proofs]
# from the repository root. Each run writes build/bench/NAME.log and ends in BENCH PASS or BENCH FAIL.

BENCH_DIR := build/bench
BENCH_THREADS ?= 4
PERIOD_NS ?= 0.7407
SEED ?= 1

# RTL assertions judge the random start state before reset; RANDOM_PLUSARGS=+verilator+noassert
# mirrors a netlist run, which has none
RANDOM_PLUSARGS ?=

BENCH_RUNS := workload accumulate sizes ring backpressure core_reset ring_reset ring_reset_status both_resets \
  drops status quadrants

BENCH_SOURCES := rtl/fec_pkg.sv \
  $(wildcard rtl/common/*.sv) \
  $(wildcard rtl/engine/*.sv) \
  $(wildcard rtl/top/*.sv) \
  rtl/fec.sv \
  $(wildcard sim/macros/*.v) \
  $(wildcard sim/cells/*.v) \
  $(wildcard tb/*.sv)

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module fec_tb --build-jobs $(BENCH_THREADS) -O2

.PHONY: bench bench-random bench-four-state reset-x proofs cases clean-bench

# two-state, every flop starting at 0
$(BENCH_DIR)/zero/Vfec_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/zero
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/zero $(BENCH_SOURCES) > $(BENCH_DIR)/zero/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/zero/build.log; exit 1)

# two-state, every flop and memory starting at random (run with +verilator+rand+reset+2)
$(BENCH_DIR)/random/Vfec_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/random
	$(VERILATOR) $(VERILATOR_FLAGS) --x-assign unique --x-initial unique --Mdir $(BENCH_DIR)/random \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/random/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/random/build.log; exit 1)

$(BENCH_DIR)/zero/%.log: $(BENCH_DIR)/zero/Vfec_tb
	/usr/bin/time -f "%U" -o $(BENCH_DIR)/zero/$*.time \
	  $< +test=$* +seed=$(SEED) +period_ns=$(PERIOD_NS) > $@ 2>&1 || true

$(BENCH_DIR)/random/%.log: $(BENCH_DIR)/random/Vfec_tb
	/usr/bin/time -f "%U" -o $(BENCH_DIR)/random/$*.time \
	  $< +verilator+rand+reset+2 +verilator+seed+$(SEED) $(RANDOM_PLUSARGS) +test=$* +seed=$(SEED) \
	  +period_ns=$(PERIOD_NS) > $@ 2>&1 || true

# CPU seconds a run, and their sum against the bench's budget of 40
define summary
	@for run in $(BENCH_RUNS); do \
	  printf "%-14s %-10s %s\n" $$run "$$(cat $(1)/$$run.time 2>/dev/null | tail -1) s" \
	    "$$(grep "^BENCH" $(1)/$$run.log | tail -1)"; \
	done
	@cat $(addprefix $(1)/,$(addsuffix .time,$(BENCH_RUNS))) | awk '{ total += $$1 } END { printf "%-14s %.2f s cpu\n", "total", total }'
	@! grep -L "^BENCH PASS" $(addprefix $(1)/,$(addsuffix .log,$(BENCH_RUNS))) | grep -q .
endef

bench:
	rm -f $(BENCH_DIR)/zero/*.log
	$(MAKE) -f tests/bench.mk -j $(BENCH_THREADS) $(addprefix $(BENCH_DIR)/zero/,$(addsuffix .log,$(BENCH_RUNS)))
	$(call summary,$(BENCH_DIR)/zero)

bench-random:
	rm -f $(BENCH_DIR)/random/*.log
	$(MAKE) -f tests/bench.mk -j $(BENCH_THREADS) $(addprefix $(BENCH_DIR)/random/,$(addsuffix .log,$(BENCH_RUNS)))
	$(call summary,$(BENCH_DIR)/random)

# the four-state simulator is a hook in tools/, called as HOOK FILELIST TOP PLUSARGS
-include tools/tools.mk

SIM_FOUR_STATE ?= tools/sim_four_state.sh

bench-four-state:
	@test -x "$(SIM_FOUR_STATE)" || command -v "$(SIM_FOUR_STATE)" > /dev/null \
	  || (echo "no four-state simulator hook ($(SIM_FOUR_STATE))"; exit 1)
	mkdir -p $(BENCH_DIR)/four_state
	printf "%s\n" $(BENCH_SOURCES) > $(BENCH_DIR)/four_state/files.f
	for run in $(BENCH_RUNS); do \
	  $(SIM_FOUR_STATE) $(BENCH_DIR)/four_state/files.f fec_tb +test=$$run +seed=$(SEED) \
	    +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/four_state/$$run.log 2>&1; \
	  printf "%-14s %s\n" $$run "$$(tail -1 $(BENCH_DIR)/four_state/$$run.log)"; \
	done
	@! grep -L "^BENCH PASS" $(addprefix $(BENCH_DIR)/four_state/,$(addsuffix .log,$(BENCH_RUNS))) | grep -q .

reset-x:
	SIM_FOUR_STATE=$(SIM_FOUR_STATE) tests/reset_x/run.sh

# the lemmas behind the mutants that no port shows (runs/mutants.rst)
proofs:
	tests/proofs/prove.sh

cases:
	python3 tests/gen_cases.py

clean-bench:
	rm -rf $(BENCH_DIR) build/reset_x
