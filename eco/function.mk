# Overflow ECO: a patched copy of the RTL, bench, cases, models and design file under
# build/eco/src, and the bench run on it. From the repository's root:
#   make eco-src                  the copy, with every eco/*.patch applied and the ECO cases
#   make eco-bench                the patched bench on the patched RTL, two-state
#   make eco-bench-four-state     the same runs in the four-state simulator

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAGE := $(ECO_DIR)/stage
ECO_BENCH_DIR := $(abspath $(ECO_DIR)/bench)
ECO_COPY := rtl tb tests sim model designs
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_THREADS ?= 2
ECO_FOUR_STATE ?= tools/sim_four_state.sh

.PHONY: eco-src eco-bench eco-bench-four-state eco-reset-x

# The copy is built in a stage and then synchronized by content, so that a file that did not
# change keeps its time stamp and the bench is rebuilt only when one of its sources changed.
eco-src:
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE) $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_STAGE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -d $(ECO_STAGE) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "eco-src: $$patch did not apply"; exit 1; }; \
	done
	@python3 $(ECO_STAGE)/tests/gen_cases.py --revision eco > $(ECO_DIR)/cases.log 2>&1 \
	  && python3 eco/cases.py $(ECO_STAGE) >> $(ECO_DIR)/cases.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/cases.log; echo "eco-src: the ECO cases were not written"; exit 1; }
	@grep -E "^(overflow|sizes_0|status_shift)|changes" $(ECO_DIR)/cases.log
	rsync -rc --delete $(ECO_STAGE)/ $(ECO_SRC)/
	python3 eco/design.py $(ECO_SRC)

eco-bench: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tests/bench.mk bench BENCH_DIR=$(ECO_BENCH_DIR) \
	  BENCH_THREADS=$(ECO_THREADS)

# The base target prints each run's last line; a run passes only on BENCH PASS.
eco-bench-four-state: eco-src
	rm -rf $(ECO_BENCH_DIR)/four_state
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tests/bench.mk bench-four-state BENCH_DIR=$(ECO_BENCH_DIR) \
	  SIM_FOUR_STATE=$(abspath $(ECO_FOUR_STATE))
	@failed=0; \
	runs=$$($(MAKE) -s --no-print-directory -C $(ECO_SRC) -f tests/bench.mk --eval 'eco-runs: ; @echo $$(BENCH_RUNS)' eco-runs); \
	for run in $$runs; do \
	  log=$(ECO_BENCH_DIR)/four_state/$$run.log; \
	  if grep -q "^BENCH PASS" $$log 2>/dev/null && ! grep -q "^BENCH FAIL" $$log; then echo "$$run passed"; \
	  else echo "$$run failed"; failed=1; fi; \
	done; \
	exit $$failed

# the four-state reset check on the patched RTL, where OVERFLOW must read known and clear
eco-reset-x: eco-src
	SIM_FOUR_STATE=$(abspath $(ECO_FOUR_STATE)) bash $(ECO_SRC)/tests/reset_x/run.sh
