#!/usr/bin/env bash
# Every check of a landing. Each step runs even when an earlier one failed,
# and the script fails if any step failed.
set -u
threads=${THREADS:-8}
failed=()
started=$SECONDS

step() {
  local name=$1
  shift
  echo "=== $name (at $((SECONDS - started)) s)"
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
  echo "=== $name, must fail (at $((SECONDS - started)) s)"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name: FAIL, the check passed a bad input ($((SECONDS - start)) s)"
    failed+=("$name")
  else
    echo "=== $name: pass, the check failed as it should ($((SECONDS - start)) s)"
  fi
}

# A flow stage after a failed one would only build the failed stage again,
# so it fails unrun.
step_after() {
  local needed=$1 name=$2
  shift 2
  if printf '%s\n' "${failed[@]}" | grep -qxF "$needed"; then
    echo "=== $name: FAIL, not run since '$needed' failed"
    failed+=("$name")
  else
    step "$name" "$@"
  fi
}

# A lane runs a function's steps in order beside the foreground. Its log is
# printed, and its failed steps are counted, where finish_lanes is called.
lanes=()
lane_file() {
  echo "build/ci/$(echo "$1" | tr -c 'A-Za-z0-9_\n' '_')"
}

lane() {
  local name=$1
  shift
  local file
  file=$(lane_file "$name")
  mkdir -p build/ci
  rm -f "$file.failed"
  echo "=== lane $name: started (at $((SECONDS - started)) s)"
  (
    failed=()
    lane_start=$SECONDS
    "$@"
    echo "=== lane $name: ended ($((SECONDS - lane_start)) s)"
    printf '%s\n' "${failed[@]}" > "$file.failed"
  ) > "$file.log" 2>&1 &
  lanes+=("$!|$name|$file")
}

# in a lane, waits for an earlier lane to end, so that the two share one thread
await_lane() {
  local entry pid name file
  for entry in "${lanes[@]}"; do
    IFS='|' read -r pid name file <<< "$entry"
    if [ "$name" = "$1" ]; then
      while [ ! -f "$file.failed" ] && kill -0 "$pid" 2>/dev/null; do
        sleep 5
      done
    fi
  done
}

finish_lanes() {
  local entry pid name file step_name
  for entry in "${lanes[@]}"; do
    IFS='|' read -r pid name file <<< "$entry"
    wait "$pid"
    cat "$file.log"
    if [ ! -f "$file.failed" ]; then
      echo "=== lane $name: FAIL, it stopped before its last step"
      failed+=("lane $name")
      continue
    fi
    while read -r step_name; do
      if [ -n "$step_name" ]; then
        failed+=("$step_name")
      fi
    done < "$file.failed"
  done
  lanes=()
}

# The engine is always built with its own thread count, since the stamps
# hold it and the top rebuilds an engine built otherwise.
engine_threads=${ENGINE_THREADS:-6}
function_threads=${FUNCTION_THREADS:-3}

# A make call in a lane takes the databases that it reads as built (-o), so
# that it never checks the stage stamps while the foreground's make may be
# writing them.
engine_placed=(-o build/flow/tile_engine/3_3_place.odb)
engine_routed=(-o build/flow/tile_engine/6_1_finish.odb)
top_placed=(-o build/flow/fec/3_3_place.odb)
top_routed=(-o build/flow/fec/6_1_finish.odb)

# sign-off's function checks on the RTL, one lane a level
function_checks() {
  step "signoff $1 lock,design,bench,mutants,coverage" \
    signoff run "signoff/$1.toml" --only lock,design,bench,mutants,coverage --out "build/signoff/ci_$1" -j "$function_threads"
}

# the ECO revision's bench on the patched RTL, and on the base RTL, where its
# status run (which ends with the overflow sequence) must fail
eco_function_checks() {
  step "eco bench" make --no-print-directory eco-bench ECO_THREADS=2
  step "eco bench, four-state" make --no-print-directory eco-bench-four-state
  step "eco four-state reset check" make --no-print-directory eco-reset-x
  step_fails "eco bench on the base RTL" make --no-print-directory eco-bench-four-state \
    ECO_DIR=build/eco_base ECO_PATCHES=eco/bench.patch
}

# the engine's checks on its placed database, while the engine is routed
engine_placed_checks() {
  step "early signoff tile_engine" \
    signoff run signoff/tile_engine.toml --early build/flow/tile_engine/3_3_place.def --out build/signoff/ci_early_tile_engine -j 1
  step "scan shift with planted faults, tile_engine" make --no-print-directory scan-sim-bad LEVEL=tile_engine \
    SCAN_DIR=build/scan_shift/tile_engine_placed
  step "floorplan check on a wrong engine floorplan" make --no-print-directory check-floorplan-bad LEVEL=tile_engine \
    "${engine_placed[@]}"
}

# The routed engine's checks beside the top's flow, once its placed checks
# are done. Sign-off's four checks are the lane's longest step, so the lane
# takes two threads. Synthesis run again inside the equivalence check takes
# the engine's thread count for about a minute.
engine_routed_checks() {
  await_lane "tile_engine placed checks"
  step "signoff tile_engine routed: slack, electrical, clocks, routing" \
    signoff run signoff/tile_engine.toml --only slack,electrical,clocks,routing --out build/signoff/ci_routed_tile_engine -j 2
  step "scan shift tile_engine, routed" make --no-print-directory scan-sim LEVEL=tile_engine SCAN_STAGE=6_1_finish
  step "port register skew tile_engine" make --no-print-directory check-port-skew LEVEL=tile_engine CHECK_THREADS=1
  step "SLVT share tile_engine" make --no-print-directory check-slvt LEVEL=tile_engine
  step "engine utilization" make --no-print-directory check-utilization
  step "equivalence tile_engine, routed" make --no-print-directory equiv LEVEL=tile_engine EQUIV_STAGE=6_1_finish \
    THREADS="$engine_threads" EQUIV_THREADS=2 "${engine_routed[@]}"
  step "equivalence check on a wrong routed engine netlist" make --no-print-directory equiv-bad LEVEL=tile_engine \
    EQUIV_STAGE=6_1_finish THREADS="$engine_threads" EQUIV_THREADS=2 "${engine_routed[@]}"
}

# the routed top's checks, on two threads, then the ECO revision's
# gate-level checks once it is built
top_routed_checks() {
  step "scan shift fec, routed" make --no-print-directory scan-sim LEVEL=fec SCAN_STAGE=6_1_finish
  step "four-state reset check, routed fec netlist" make --no-print-directory reset-x-gate LEVEL=fec SCAN_STAGE=6_1_finish
  step "four-state reset check on the routed netlist with the resets skipped, must fail" \
    make --no-print-directory reset-x-gate-bad LEVEL=fec SCAN_STAGE=6_1_finish
  step "flat timing, routed levels" make --no-print-directory check-flat-timing FLAT_STAGE=6_1_finish PENDING=signoff/pending
  step "port register skew fec" make --no-print-directory check-port-skew LEVEL=fec
  step "SLVT share fec" make --no-print-directory check-slvt LEVEL=fec
  step "engine array and channels" make --no-print-directory check-engine-array
  step "scan shift with planted faults, fec" make --no-print-directory scan-sim-bad LEVEL=fec SCAN_DIR=build/scan_shift/fec_placed
  await_lane "ECO revision"
  step "scan shift, ECO revision" make --no-print-directory eco-scan-sim -o eco
  step "four-state reset check, ECO netlist" make --no-print-directory eco-reset-x-gate -o eco
}

# The overflow ECO on the routed top, in a lane of its own once the top is
# finished. Its make checks the top's stage stamps beside the routed top's
# checks, which check them too; all are up to date by then, and the stamp
# rule writes through a temporary file of its own. Its equivalence check and
# its gate-level checks take the ECO as built (-o eco), so that no two makes
# check its own stamps at once.
eco_build() {
  step "ECO revision on the routed top" make --no-print-directory eco
  step "routed slack and router violations, ECO revision" \
    python3 scripts/check_slack.py fec_eco build/flow/fec_eco/reports/eco_5_finish.slack signoff/pending
}

eco_equivalence() {
  await_lane "ECO revision"
  step "equivalence, ECO netlist against the patched RTL" make --no-print-directory eco-equiv -o eco EQUIV_THREADS=4
}

# The top's GDS, its placed database's checks and the four-state reset
# check, on one thread. The IR run that must fail comes first, so that the
# good run's report is the one kept.
top_layout_checks() {
  step "fec to GDS" make --no-print-directory gds LEVEL=fec THREADS=1 "${top_routed[@]}" -o build/flow/tile_engine/final.gds
  step_fails "top IR estimate without the engine's power" make --no-print-directory ir LEVEL=fec ENGINE_POWER=/nonexistent \
    THREADS=1 "${top_placed[@]}"
  step "IR drop estimate fec" make --no-print-directory ir LEVEL=fec THREADS=1 "${top_placed[@]}"
  step "summed IR drop" make --no-print-directory check-ir-sum PENDING=signoff/pending
  step "floorplan check on a wrong top floorplan" make --no-print-directory check-floorplan-bad LEVEL=fec "${top_placed[@]}"
  step "four-state reset check" bash tests/reset_x/run.sh
  step_fails "four-state reset check with the resets skipped" bash tests/reset_x/run.sh +skip_reset
}

# Threads by phase on 15 cores: the engine's flow 6, the function checks
# 2 x 3 and the engine's lane 1 first; then the top's flow 8, the function
# checks 6 and the engine's lane 2; once the top is finished, its
# equivalence 4 (8 for the minute of its synthesis), the ECO revision's build
# 4, then the routed top's two lanes 3 and the ECO's equivalence 4, the
# engine's lane 2 and the function checks 6 while they last. The top's flow
# keeps all of its 8 threads busy only in parts of its stages, so the 16 of
# the middle phase overlap little.
for level in tile_engine fec; do
  lane "function checks $level" function_checks "$level"
done
lane "eco function checks" eco_function_checks
lane "mutant proofs" step "mutant proofs" make --no-print-directory proofs

# the ECO revision's sign-off configuration reads
step "ECO sign-off configuration" signoff validate signoff/fec_eco.toml

# the project's checks on bad inputs
step "layout and timing checks on wrong inputs" make --no-print-directory checks-bad
step_fails "slack check on a pending list without the slack rows" \
  python3 scripts/check_slack.py fec tests/cases/pending_bad/3_3_place.slack tests/cases/pending_bad/pending

# the engine at full size: placed, checked, then routed to its GDS and views
step "place tile_engine" make --no-print-directory place LEVEL=tile_engine THREADS="$engine_threads"
step "floorplan check tile_engine" make --no-print-directory check-floorplan LEVEL=tile_engine THREADS="$engine_threads"
step "placed slack tile_engine" \
  python3 scripts/check_slack.py tile_engine build/flow/tile_engine/reports/3_3_place.slack signoff/pending
lane "tile_engine placed checks" engine_placed_checks
step_after "place tile_engine" "tile_engine to GDS and views" \
  make --no-print-directory gds abstract LEVEL=tile_engine THREADS="$engine_threads"
step "routed slack tile_engine" \
  make --no-print-directory check-routed LEVEL=tile_engine ROUTED_STAGE=6_1_finish PENDING=signoff/pending
step "IR drop estimate tile_engine" make --no-print-directory ir LEVEL=tile_engine THREADS="$engine_threads"
lane "tile_engine routed checks" engine_routed_checks

# the top at full size through detailed routing and its repair
step "place fec" make --no-print-directory place LEVEL=fec THREADS="$threads"
step "floorplan check fec" make --no-print-directory check-floorplan LEVEL=fec THREADS="$threads"
step "placed slack fec" python3 scripts/check_slack.py fec build/flow/fec/reports/3_3_place.slack signoff/pending
step_after "place fec" "route fec" make --no-print-directory route LEVEL=fec THREADS="$threads"
step "routed slack fec, repair stage" \
  make --no-print-directory check-routed LEVEL=fec ROUTED_STAGE=5_3_eco PENDING=signoff/pending
step_after "route fec" "finish fec" make --no-print-directory finish LEVEL=fec THREADS="$threads"
step "routed slack fec, final" \
  make --no-print-directory check-routed LEVEL=fec ROUTED_STAGE=6_1_finish PENDING=signoff/pending

# the routed top's checks, with its GDS and equivalence beside them
lane "ECO revision" eco_build
lane "fec routed checks" top_routed_checks
lane "fec layout checks" top_layout_checks
lane "ECO equivalence" eco_equivalence
step "early signoff fec" \
  signoff run signoff/fec.toml --early build/flow/fec/3_3_place.def --out build/signoff/ci_early_fec -j 4

# The routed top's equivalence, in steps: the RTL against its own netlist, then
# that netlist against the routed one, which holds the STATUS fix as a patch
# (tools/README.rst, Equivalence).
step_after "finish fec" "equivalence fec, routed" \
  make --no-print-directory equiv LEVEL=fec EQUIV_STAGE=6_1_finish \
  THREADS="$threads" "${top_routed[@]}"

finish_lanes

echo "CI: total $((SECONDS - started)) s"
if [ ${#failed[@]} -gt 0 ]; then
  echo "CI: ${#failed[@]} step(s) failed:"
  printf '  %s\n' "${failed[@]}"
  exit 1
fi
echo "CI: every step passed"
