#!/usr/bin/env bash
# Every check of a landing, in order. Each step runs even when an earlier one
# failed; the script fails if any step failed.
set -u
threads=${THREADS:-8}
failed=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
    failed+=("$name")
  fi
}

# a step that must fail: a check seen to fail on a bad input
step_fails() {
  local name=$1
  shift
  echo "=== $name (must fail)"
  if "$@"; then
    echo "=== $name: FAIL, the check passed a bad input"
    failed+=("$name")
  else
    echo "=== $name: pass, the check failed as it should"
  fi
}

# A step that runs beside the others, on threads of its own; its log is
# printed and judged where finish_background is called.
background=()
step_background() {
  local name=$1
  shift
  mkdir -p build/ci
  local log="build/ci/$(echo "$name" | tr -c 'A-Za-z0-9_\n' '_').log"
  echo "=== $name (started beside the others)"
  ( start=$SECONDS; "$@"; status=$?; echo "elapsed $((SECONDS - start)) s"; exit $status ) > "$log" 2>&1 &
  background+=("$!|$name|$log")
}

finish_background() {
  local entry pid name log
  for entry in "${background[@]}"; do
    IFS='|' read -r pid name log <<< "$entry"
    if wait "$pid"; then
      cat "$log"
      echo "=== $name: pass ($(tail -1 "$log"))"
    else
      cat "$log"
      echo "=== $name: FAIL ($(tail -1 "$log"))"
      failed+=("$name")
    fi
  done
  background=()
}

# sign-off's function checks on the RTL, beside the flow
function_threads=${FUNCTION_THREADS:-3}
for level in tile_engine fec; do
  step_background "signoff $level lock,design,bench,mutants" \
    signoff run signoff/$level.toml --only lock,design,bench,mutants --out build/signoff/ci_$level -j "$function_threads"
done

# The engine is always built with its own thread count, since the stamps
# hold it and the top rebuilds an engine built otherwise.
engine_threads=${ENGINE_THREADS:-6}

# the engine at full size: placed, checked, then routed to its GDS and views
step "flow tile_engine" make --no-print-directory flow LEVEL=tile_engine THREADS="$engine_threads"
step "placed slack tile_engine" \
  python3 scripts/check_slack.py tile_engine build/flow/tile_engine/reports/3_3_place.slack signoff/pending
step "early signoff tile_engine" \
  signoff run signoff/tile_engine.toml --early build/flow/tile_engine/3_3_place.def --out build/signoff/ci_early_tile_engine -j "$threads"
step "tile_engine to GDS and views" make --no-print-directory gds abstract LEVEL=tile_engine THREADS="$engine_threads"
step "signoff tile_engine routed: slack, electrical, clocks, routing" \
  signoff run signoff/tile_engine.toml --only slack,electrical,clocks,routing --out build/signoff/ci_routed_tile_engine -j "$threads"
step "equivalence tile_engine, routed" make --no-print-directory equiv LEVEL=tile_engine EQUIV_STAGE=6_1_finish THREADS="$engine_threads"
step "scan shift tile_engine, routed" make --no-print-directory scan-sim LEVEL=tile_engine SCAN_STAGE=6_1_finish
step "port register skew tile_engine" make --no-print-directory check-port-skew LEVEL=tile_engine

# the top at full size through placement
step "flow fec" make --no-print-directory flow LEVEL=fec THREADS="$threads"
step "placed slack fec" python3 scripts/check_slack.py fec build/flow/fec/reports/3_3_place.slack signoff/pending
step "early signoff fec" \
  signoff run signoff/fec.toml --early build/flow/fec/3_3_place.def --out build/signoff/ci_early_fec -j "$threads"
step "equivalence fec" make --no-print-directory equiv LEVEL=fec THREADS="$threads"
step "scan shift fec" make --no-print-directory scan-sim LEVEL=fec

# the project's layout and timing checks; a miss listed in signoff/pending reads OPEN
step "SLVT share tile_engine" make --no-print-directory check-slvt LEVEL=tile_engine
step "SLVT share fec" make --no-print-directory check-slvt LEVEL=fec
step "engine utilization" make --no-print-directory check-utilization
step "engine array and channels" make --no-print-directory check-engine-array
step "IR drop estimate tile_engine" make --no-print-directory ir LEVEL=tile_engine THREADS="$engine_threads"
step "IR drop estimate fec" make --no-print-directory ir LEVEL=fec THREADS="$threads"
step "summed IR drop" make --no-print-directory check-ir-sum PENDING=signoff/pending
step "flat timing" make --no-print-directory check-flat-timing PENDING=signoff/pending

finish_background

# four-state reset check: no handshake output unknown after reset
step "four-state reset check" bash tests/reset_x/run.sh

# the project's own checks on bad inputs
step "scan shift with planted faults, tile_engine" make --no-print-directory scan-sim-bad LEVEL=tile_engine
step "scan shift with planted faults, fec" make --no-print-directory scan-sim-bad LEVEL=fec
step "layout and timing checks on wrong inputs" make --no-print-directory checks-bad
step "floorplan check on a wrong engine floorplan" make --no-print-directory check-floorplan-bad LEVEL=tile_engine
step "floorplan check on a wrong top floorplan" make --no-print-directory check-floorplan-bad LEVEL=fec
step_fails "top IR estimate without the engine's power" make --no-print-directory ir LEVEL=fec ENGINE_POWER=/nonexistent THREADS="$threads"
step "equivalence check on a wrong routed engine netlist" make --no-print-directory equiv-bad LEVEL=tile_engine EQUIV_STAGE=6_1_finish THREADS="$engine_threads"
step_fails "four-state reset check with the resets skipped" bash tests/reset_x/run.sh +skip_reset
step_fails "slack check on a pending list without the slack rows" \
  python3 scripts/check_slack.py fec tests/cases/pending_bad/3_3_place.slack tests/cases/pending_bad/pending

if [ ${#failed[@]} -gt 0 ]; then
  echo "CI: ${#failed[@]} step(s) failed:"
  printf '  %s\n' "${failed[@]}"
  exit 1
fi
echo "CI: every step passed"
