#!/bin/sh
# Hand check of a mutant: builds the bench on a copy of the RTL with one mutation patch written
# in, outside the repository, and runs the given bench runs as sign-off's mutant runs do: every
# flop starting at 1 and no RTL assertion, since the mutants are drawn on the RTL without its
# assertions. With "none" for the patch the copy is the RTL itself.
# Run from the repository root: tests/probes/mutant.sh tests/probes/mutants/NAME.patch RUN...
set -e
root=$(pwd)
patch_file=$1
shift
name=$(basename "$patch_file" .patch)
work=${MUTANT_WORK:-/tmp/fec-mutants}/$name
threads=${THREADS:-2}
start=${START_STATE:-1}

rm -rf "$work"
mkdir -p "$work"
cp -r rtl sim tb tests "$work"
if [ "$patch_file" != none ]; then
  patch -s -d "$work" -p1 < "$root/$patch_file"
fi

cd "$work"
make -s -f tests/bench.mk build/bench/random/Vfec_tb BENCH_THREADS=$threads

# a run that ends without BENCH PASS counts as caught
caught=0
for run in "$@"; do
  build/bench/random/Vfec_tb +verilator+seed+1 +verilator+rand+reset+$start +verilator+noassert +test=$run \
    +period_ns=0.7407 > $run.log 2>&1 || true
  result=$(grep "^BENCH" $run.log | tail -1)
  [ "$result" = "BENCH PASS" ] || caught=$((caught + 1))
  printf '%-14s %s\n' "$run" "${result:-no BENCH line}"
  grep "^BENCH FAIL" $run.log | head -3 | sed 's/^/    /'
done
# a patch marks its target with a MUTANT line, so that a copy it never reached is noticed
if [ "$patch_file" != none ] && ! grep -q "^MUTANT in" $(for run in "$@"; do echo $run.log; done); then
  echo "$name: no run printed the patch's MUTANT line, so the mutation reached no instance"
  exit 1
fi
echo "$name: $caught of $# runs fail"
