#!/bin/sh
# Four-state reset check of fec: fails when a handshake output is unknown after reset.
# SIM_FOUR_STATE names the four-state simulator's hook (tools/), called as HOOK FILELIST TOP PLUSARGS.
# Extra arguments are passed on as plusargs, e.g. run.sh +skip_reset to see the check fail.
# RESET_X_NETLIST names gate-level netlists (fec and tile_engine, cells mapped to the kit's
# models) that stand in for the RTL, RESET_X_MODELS the cell models, and RESET_X_OUT the
# folder of the run.
set -u
cd "$(dirname "$0")/../.."

hook="${SIM_FOUR_STATE:-tools/sim_four_state.sh}"
if [ ! -x "$hook" ] && ! command -v "$hook" > /dev/null 2>&1; then
  echo "RESET_X FAIL: no four-state simulator hook ($hook)"
  exit 1
fi

out="${RESET_X_OUT:-build/reset_x}"
netlist="${RESET_X_NETLIST:-}"
models="${RESET_X_MODELS:-}"
mkdir -p "$out"
if [ -n "$netlist" ]; then
  if [ -z "$models" ]; then
    echo "RESET_X FAIL: a netlist needs its cell models"
    exit 1
  fi
  for file in $netlist $models; do
    if [ ! -f "$file" ]; then
      echo "RESET_X FAIL: no netlist $file"
      exit 1
    fi
  done
  {
    echo rtl/fec_pkg.sv
    ls $models
    ls sim/macros/*.v
    ls $netlist
    echo tests/reset_x/reset_x_tb.sv
  } > "$out/files.f"
else
  {
    echo rtl/fec_pkg.sv
    ls rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv
    echo rtl/fec.sv
    ls sim/macros/*.v sim/cells/*.v
    echo tests/reset_x/reset_x_tb.sv
  } > "$out/files.f"
fi

gate_level=0
if [ -n "$netlist" ]; then
  gate_level=1
fi
SIM_GATE_LEVEL=$gate_level "$hook" "$out/files.f" reset_x_tb "$@" > "$out/sim.log" 2>&1
status=$?
tail -25 "$out/sim.log"

if [ $status -ne 0 ]; then
  echo "RESET_X FAIL: simulator exit code $status"
  exit 1
fi
if grep -q "RESET_X FAIL" "$out/sim.log"; then
  exit 1
fi
if ! tail -5 "$out/sim.log" | grep -q "^RESET_X PASS"; then
  echo "RESET_X FAIL: no verdict in the log"
  exit 1
fi
exit 0
