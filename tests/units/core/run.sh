#!/bin/sh
# Core unit bench: model vectors, one Verilator build, then every run below.
set -e
cd "$(dirname "$0")/../../.."
build=build/units_core
python3 tests/units/core/gen_core_vectors.py
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module core_tb -f tests/units/core/core.f --Mdir $build/obj_core -o core_tb > $build/build.log 2>&1 \
  || { tail -20 $build/build.log; exit 1; }

failed=0
run() {
  name=$1
  shift
  if $build/obj_core/core_tb "$@" > $build/$name.log 2>&1 && grep -q "^BENCH PASS" $build/$name.log && ! grep -q "BENCH FAIL\|%Error" $build/$name.log; then
    echo "pass  $name  $(grep -h FIGURE $build/$name.log | tr '\n' ' ')"
  else
    echo "FAIL  $name  (see $build/$name.log)"
    failed=1
  fi
}

vectors=$build/vectors
run one        +case=$vectors/one +ready=0
run two        +case=$vectors/two +ready=2 +seed=3
run three      +case=$vectors/three +ready=1 +stall=1
run full       +case=$vectors/full +ready=1
run saturate   +case=$vectors/saturate +ready=2 +stall=1 +seed=5
run throughput +case=$vectors/full +realistic=1
exit $failed
