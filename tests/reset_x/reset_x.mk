# Four-state reset check on a level's netlist: make reset-x-gate, make reset-x-gate-bad
# The netlists are those of the scan shift run (SCAN_STAGE), with every cell on the
# kit's models, which the simulator hook runs without their timing.

RESET_X_GATE_DIR = build/reset_x/$(notdir $(SCAN_DIR))_gate
reset_x_gate = RESET_X_OUT=$(1) RESET_X_NETLIST="$(SCAN_DIR)/good/netlist.v $(SCAN_DIR)/good/engine.v" \
	RESET_X_MODELS="$(SCAN_MODELS)" bash tests/reset_x/run.sh

.PHONY: reset-x-gate reset-x-gate-bad

reset-x-gate: scan-sim
	@$(call reset_x_gate,$(RESET_X_GATE_DIR))

reset-x-gate-bad: scan-sim
	@if $(call reset_x_gate,$(RESET_X_GATE_DIR)_bad) +skip_reset; then \
	    echo "reset-x-gate-bad: FAIL, the netlist passed without its resets"; exit 1; \
	else echo "reset-x-gate-bad: PASS, the check failed without the resets"; fi
