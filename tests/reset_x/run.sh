#!/bin/sh
# Four-state reset check of fec: fails when a handshake output is unknown after reset.
# SIM_FOUR_STATE names the four-state simulator's hook (tools/), called as HOOK FILELIST TOP PLUSARGS.
# Extra arguments are passed on as plusargs, e.g. run.sh +skip_reset to see the check fail.
set -u
cd "$(dirname "$0")/../.."

hook="${SIM_FOUR_STATE:-tools/sim_four_state.sh}"
if [ ! -x "$hook" ] && ! command -v "$hook" > /dev/null 2>&1; then
  echo "RESET_X FAIL: no four-state simulator hook ($hook)"
  exit 1
fi

out=build/reset_x
mkdir -p "$out"
{
  echo rtl/fec_pkg.sv
  ls rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv
  echo rtl/fec.sv
  ls sim/macros/*.v sim/cells/*.v
  echo tests/reset_x/reset_x_tb.sv
} > "$out/files.f"

"$hook" "$out/files.f" reset_x_tb "$@" > "$out/sim.log" 2>&1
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
