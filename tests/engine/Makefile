# Unit bench of the tile engine, built with Verilator; vectors come from make_vectors.py
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/engine_sim
THREADS ?= 4

SOURCES := \
  $(ROOT)/rtl/fec_pkg.sv \
  $(ROOT)/rtl/common/clock_gate.sv \
  $(ROOT)/rtl/common/sram_256x128.sv \
  $(ROOT)/sim/macros/fakeram_256x128.v \
  $(ROOT)/sim/cells/ICGx1_ASAP7_75t_L.v \
  $(wildcard $(ROOT)/rtl/engine/*.sv) \
  $(ROOT)/tests/engine/tile_engine_tb.sv

RUNS := test=basic test=stalls,seed=1 test=stalls,seed=2 test=reset,seed=3 test=kernel_reset,seed=4
SEEDS := 1 2 3

VERILATOR_FLAGS := --binary --timing -j $(THREADS) --top-module tile_engine_tb -Wno-fatal -Wno-lint -Wno-style

.PHONY: all run random vectors clean

all: run random

$(BUILD)/plain/Vtile_engine_tb: $(SOURCES)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/plain $(SOURCES) > $(BUILD)/plain.log 2>&1 || (tail -40 $(BUILD)/plain.log; false)

# every flop starts at a random value before the reset acts
$(BUILD)/random/Vtile_engine_tb: $(SOURCES)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --x-initial unique --x-assign unique -Mdir $(BUILD)/random $(SOURCES) > $(BUILD)/random.log 2>&1 || (tail -40 $(BUILD)/random.log; false)

# the bench reads its vectors relative to the repository root
run: $(BUILD)/plain/Vtile_engine_tb
	@cd $(ROOT) && status=0; for run in $(RUNS); do \
	  $(BUILD)/plain/Vtile_engine_tb $$(echo +$$run | sed 's/,/ +/g') > $(BUILD)/$$run.log 2>&1; \
	  printf '%-22s %s\n' $$run "$$(grep BENCH $(BUILD)/$$run.log | tail -1)"; \
	  { [ "$$(grep BENCH $(BUILD)/$$run.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BUILD)/$$run.log; } || status=1; \
	done; exit $$status

random: $(BUILD)/random/Vtile_engine_tb
	@cd $(ROOT) && status=0; for test in reset kernel_reset; do for seed in $(SEEDS); do \
	  log=$(BUILD)/random_$${test}_$$seed.log; \
	  $(BUILD)/random/Vtile_engine_tb +verilator+rand+reset+2 +verilator+seed+$$seed +test=$$test +seed=$$seed > $$log 2>&1; \
	  printf 'random %-15s %s\n' $$test,$$seed "$$(grep BENCH $$log | tail -1)"; \
	  { [ "$$(grep BENCH $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; } || status=1; \
	done; done; exit $$status

vectors:
	cd $(ROOT) && python3 tests/engine/make_vectors.py

clean:
	rm -rf $(BUILD)/plain $(BUILD)/random $(BUILD)/*.log
