#!/bin/sh
# Proves the lemmas in tests/proofs/lemmas.sv for the mutants' bits, and refutes each for a
# bit that matters, so that a proof that cannot fail is noticed. Run from the repository root.
log=build/proofs
mkdir -p $log
status=0

check() {
  module=$1
  bit=$2
  expect=$3
  yosys -p "read_verilog -sv tests/proofs/lemmas.sv; chparam -set BIT $bit $module; prep -top $module; \
    sat -prove same 1 -verify -show-ports $module" > $log/${module}_$bit.log 2>&1
  if [ $? -eq 0 ]; then result=proved; else result=refuted; fi
  if grep -q "SAT proof finished - no model found: SUCCESS" $log/${module}_$bit.log; then found=proved
  elif grep -q "SAT proof finished - model found: FAIL" $log/${module}_$bit.log; then found=refuted
  else found=error; fi
  if [ "$result" = "$expect" ] && [ "$found" = "$expect" ]; then verdict=PASS; else verdict=FAIL; status=1; fi
  printf '%-4s %-14s bit %-2s %s (expected %s)\n' $verdict $module $bit $found $expect
}

check rounding_sum 3 proved
check rounding_sum 13 refuted
check folded_pair 4 proved
check folded_pair 3 refuted
exit $status
