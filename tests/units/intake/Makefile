# Unit bench of the intake, built with Verilator; cases come from the reference model
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/units_intake
THREADS ?= 4
PYTHON ?= python3

SOURCES := \
  $(ROOT)/rtl/fec_pkg.sv \
  $(ROOT)/sim/cells/DFFASRHQNx1_ASAP7_75t_L.v \
  $(ROOT)/sim/macros/fakeregfile_128x64.v \
  $(ROOT)/rtl/common/reset_sync.sv \
  $(ROOT)/rtl/common/regfile_128x64.sv \
  $(ROOT)/rtl/top/shot_skid.sv \
  $(ROOT)/rtl/top/shot_area.sv \
  $(ROOT)/rtl/top/accumulate_loop.sv \
  $(ROOT)/rtl/top/row_flush.sv \
  $(ROOT)/rtl/top/intake.sv \
  intake_tb.sv

TESTS := cases reset
SEEDS := 1 2 3

VERILATOR_FLAGS := --binary --timing -j $(THREADS) --top-module intake_tb -Wno-fatal -Wno-lint -Wno-style

.PHONY: all run random clean

all: run random

$(BUILD)/cases/cases.hex: make_cases.py $(ROOT)/model/fec_model.py
	$(PYTHON) make_cases.py $(BUILD)/cases

$(BUILD)/plain/Vintake_tb: $(SOURCES)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/plain $(SOURCES) > $(BUILD)/plain.log 2>&1 || (tail -40 $(BUILD)/plain.log; false)

# every flop and memory starts at a random value before the reset acts
$(BUILD)/random/Vintake_tb: $(SOURCES)
	verilator $(VERILATOR_FLAGS) --x-initial unique --x-assign unique -Mdir $(BUILD)/random $(SOURCES) > $(BUILD)/random.log 2>&1 || (tail -40 $(BUILD)/random.log; false)

run: $(BUILD)/plain/Vintake_tb $(BUILD)/cases/cases.hex
	@for test in $(TESTS); do \
	  $(BUILD)/plain/Vintake_tb +cases=$(BUILD)/cases +test=$$test > $(BUILD)/$$test.log 2>&1; \
	  printf '%-12s %s\n' $$test "$$(grep BENCH $(BUILD)/$$test.log | tail -1)"; \
	done

random: $(BUILD)/random/Vintake_tb $(BUILD)/cases/cases.hex
	@for seed in $(SEEDS); do \
	  $(BUILD)/random/Vintake_tb +verilator+rand+reset+2 +verilator+seed+$$seed +cases=$(BUILD)/cases +test=reset > $(BUILD)/random_$$seed.log 2>&1; \
	  printf 'random %-5s %s\n' $$seed "$$(grep BENCH $(BUILD)/random_$$seed.log | tail -1)"; \
	done

clean:
	rm -rf $(BUILD)
