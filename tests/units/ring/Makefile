# Unit bench of the ring stop and the crossings, built with Verilator
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/units_ring
THREADS ?= 4

SOURCES := \
  $(ROOT)/rtl/fec_pkg.sv \
  $(ROOT)/sim/cells/DFFASRHQNx1_ASAP7_75t_L.v \
  $(ROOT)/rtl/common/reset_sync.sv \
  $(ROOT)/rtl/common/sync_bit.sv \
  $(ROOT)/rtl/top/ring_regs.sv \
  $(ROOT)/rtl/top/ring_stop.sv \
  $(ROOT)/rtl/top/ring_cdc_ring.sv \
  $(ROOT)/rtl/top/ring_cdc_core.sv \
  $(ROOT)/rtl/top/ring_cdc.sv \
  ring_tb.sv

TESTS := registers pass first kernel start core_reset ring_reset lag
SLOW_CORE_HALF_PS := 3000
SEEDS := 1 2 3

VERILATOR_FLAGS := --binary --timing -j $(THREADS) --top-module ring_tb -Wno-fatal -Wno-lint -Wno-style

.PHONY: all run random clean

all: run random

$(BUILD)/plain/Vring_tb: $(SOURCES)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/plain $(SOURCES) > $(BUILD)/plain.log 2>&1 || (tail -40 $(BUILD)/plain.log; false)

# every flop and memory starts at a random value before the resets act
$(BUILD)/random/Vring_tb: $(SOURCES)
	verilator $(VERILATOR_FLAGS) --x-initial unique --x-assign unique -Mdir $(BUILD)/random $(SOURCES) > $(BUILD)/random.log 2>&1 || (tail -40 $(BUILD)/random.log; false)

run: $(BUILD)/plain/Vring_tb
	@for test in $(TESTS); do \
	  $(BUILD)/plain/Vring_tb +test=$$test > $(BUILD)/$$test.log 2>&1; \
	  printf '%-12s %s\n' $$test "$$(grep BENCH $(BUILD)/$$test.log | tail -1)"; \
	done
	@$(BUILD)/plain/Vring_tb +test=kernel +core_half_ps=$(SLOW_CORE_HALF_PS) > $(BUILD)/kernel_slow.log 2>&1; \
	  printf '%-12s %s\n' kernel_slow "$$(grep BENCH $(BUILD)/kernel_slow.log | tail -1)"

random: $(BUILD)/random/Vring_tb
	@for seed in $(SEEDS); do \
	  $(BUILD)/random/Vring_tb +verilator+rand+reset+2 +verilator+seed+$$seed +test=all > $(BUILD)/random_$$seed.log 2>&1; \
	  printf 'random %-5s %s\n' $$seed "$$(grep BENCH $(BUILD)/random_$$seed.log | tail -1)"; \
	done

clean:
	rm -rf $(BUILD)
