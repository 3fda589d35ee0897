#!/bin/sh
# Writes tests/cases/frame_cycles.txt from the FRAME lines of the bench runs in build/bench/zero
# (make -f tests/bench.mk bench). Record it again only after a change that is meant to move the
# schedule, and say so in the commit. Run from the repository root.
set -e
logs=build/bench/zero
out=tests/cases/frame_cycles.txt
runs="workload accumulate sizes ring backpressure core_reset ring_reset ring_reset_status both_resets drops status quadrants"

for run in $runs; do
  if [ ! -f $logs/$run.log ]; then
    echo "no log of the $run run in $logs"
    exit 1
  fi
done

{
  echo "# Latency of every frame of the bench runs, in clk cycles from the end-of-frame record"
  echo "# to the first dose beat: run, frame number in the run, case, cycles."
  echo "# Written by tests/probes/frame_cycles.sh from the bench's FRAME lines on the RTL."
  for run in $runs; do
    grep "^FRAME $run " $logs/$run.log | cut -d' ' -f2-
  done
} > $out
echo "$(grep -vc '^#' $out) frames in $out"
