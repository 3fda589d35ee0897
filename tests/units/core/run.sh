#!/bin/sh
# Core unit bench: model vectors, one Verilator build, then every run below.
set -e
cd "$(dirname "$0")/../../.."
build=build/units_core
python3 tests/units/core/gen_core_vectors.py
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module core_tb -f tests/units/core/core.f --Mdir $build/obj_core -o core_tb > $build/build.log 2>&1 \
  || { tail -20 $build/build.log; exit 1; }

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module dose_tb -f tests/units/core/dose.f --Mdir $build/obj_dose -o dose_tb > $build/build_dose.log 2>&1 \
  || { tail -20 $build/build_dose.log; exit 1; }

failed=0
run() {
  name=$1
  bench=$2
  shift 2
  if $build/$bench "$@" > $build/$name.log 2>&1 && grep -q "^BENCH PASS" $build/$name.log && ! grep -q "BENCH FAIL\|%Error" $build/$name.log; then
    echo "pass  $name  $(grep -h FIGURE $build/$name.log | tr '\n' ' ')"
  else
    echo "FAIL  $name  (see $build/$name.log)"
    failed=1
  fi
}

vectors=$build/vectors
run dose       obj_dose/dose_tb +case=$vectors/dose
run one        obj_core/core_tb +case=$vectors/one +ready=0
run two        obj_core/core_tb +case=$vectors/two +ready=2 +seed=3
run three      obj_core/core_tb +case=$vectors/three +ready=1 +stall=1
run full       obj_core/core_tb +case=$vectors/full +ready=1
run saturate   obj_core/core_tb +case=$vectors/saturate +ready=2 +stall=1 +seed=5
run throughput obj_core/core_tb +case=$vectors/full +realistic=1
exit $failed
