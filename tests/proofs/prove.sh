#!/bin/sh
# Proves the lemmas behind the mutants that no port shows (runs/mutants.rst), and refutes each
# for a neighbouring wrong statement, so that a proof that cannot fail is noticed. A proof that
# ends undecided, in an error or in a time-out counts as failed. Run from the repository root.
log=build/proofs
mkdir -p $log
status=0
proof_time=${PROOF_TIME:-900}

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
  printf '%-4s %-24s %-12s %s (expected %s)\n' $verdict $module "bit $bit" $found $expect
}

check rounding_sum 3 proved
check rounding_sum 13 refuted
check folded_pair 4 proved
check folded_pair 3 refuted

# Sequential lemmas. The RTL is read without its concurrent assertions, as the mutant check
# reads it, and the kit's clock gate from its simulation model; the gated registers then
# become registers with an enable.
rtl=$log/rtl
rm -rf $rtl
mkdir -p $rtl
for file in rtl/fec_pkg.sv rtl/common/*.sv rtl/top/*.sv rtl/engine/*.sv; do
  sed '/assert property/d' $file > $rtl/$(basename $file)
done
cp sim/cells/ICGx1_ASAP7_75t_L.v tests/proofs/*.sv $rtl/

# mutated copies that a harness compares with the RTL; a substitution that matches nothing
# stops the run
mutate() {
  source=$1
  copy=$2
  shift 2
  sed "$@" $rtl/$source > $rtl/$copy
  if cmp -s $rtl/$source $rtl/$copy; then
    echo "FAIL $copy: the substitution changed nothing"
    status=1
  fi
}

mutate readout.sv readout_open.sv -e 's/^module readout (/module readout_open (/' \
  -e 's/(running || start || !reset_n)/(1'"'"'b1)/'
mutate engine_read.sv engine_read_lower.sv -e 's/^module engine_read (/module engine_read_lower (/' \
  -e '/^      PASS_ROWS: begin$/a\        lower_macro = {1'"'"'b1, time_q[4]};' \
  -e '/^      PASS_COLUMNS: begin$/a\        lower_macro = {1'"'"'b1, time_q[4]};'
mutate engine_read.sv engine_read_wrong.sv -e 's/^module engine_read (/module engine_read_wrong (/' \
  -e '/^      PASS_ROWS: begin$/a\        lower_macro = {1'"'"'b1, !time_q[4]};' \
  -e '/^      PASS_COLUMNS: begin$/a\        lower_macro = {1'"'"'b1, !time_q[4]};'
mutate readout.sv readout_late.sv -e 's/^module readout (/module readout_late (/' \
  -e 's/(running || start || !reset_n)/(running || !reset_n)/'

# name, harness, setting (a parameter, -G NAME=VALUE, or a define, -D NAME=VALUE) or -, mode,
# depth, expected, RTL files
formal() {
  name=$1
  top=$2
  setting=$3
  mode=$4
  depth=$5
  expect=$6
  shift 6
  if [ "$setting" = - ]; then setting=""; fi

  # PROOF_ONLY=PATTERN runs only the matching proofs while a harness is written; the others
  # are reported as skipped and the run fails
  if [ -n "$PROOF_ONLY" ] && ! echo "$name" | grep -q -- "$PROOF_ONLY"; then
    printf '%-4s %-24s %-12s not run (PROOF_ONLY)\n' SKIP $name "$mode $depth"
    status=1
    return
  fi
  rm -rf $log/$name
  {
    echo "[options]"
    echo "mode $mode"
    echo "depth $depth"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_verilog -sv ICGx1_ASAP7_75t_L.v"
    echo "read_slang fec_pkg.sv $* --top $top $setting"
    echo "prep -top $top"
    echo "flatten"
    echo "setundef -undriven -anyseq"
    echo "formalff -declockgate"
    echo "memory_map"
    echo "opt_clean"
    echo
    echo "[files]"
    echo "$rtl/ICGx1_ASAP7_75t_L.v"
    echo "$rtl/fec_pkg.sv"
    for file in "$@"; do echo "$rtl/$file"; done
  } > $log/$name.sby
  timeout $proof_time sby -f $log/$name.sby > $log/$name.log 2>&1
  if grep -q "DONE (PASS" $log/$name.log; then found=proved
  elif grep -q "DONE (FAIL" $log/$name.log; then found=refuted
  else found=error; fi
  if [ "$found" = "$expect" ]; then verdict=PASS; else verdict=FAIL; status=1; fi
  printf '%-4s %-24s %-12s %s (expected %s)\n' $verdict $name "$mode $depth" $found $expect
}

# tile_engine survivors of the second draw. The input unit's own assertion sits on its gated
# clock, which the formal flow cannot take, so its copy goes without it; busy_port asserts
# the same.
mutate engine_input.sv engine_input_plain.sv -e '/assert (!(pending_q \&\& word_ready))/,/else \$error/d'
formal busy_port busy_port_open - prove 4 proved clock_gate.sv engine_control.sv engine_input_plain.sv engine_read.sv engine_write.sv multiplier_16x16.sv busy_port.sv
formal busy_port_bad busy_port_open '-G REQUEST_FREE=1' bmc 40 refuted clock_gate.sv engine_control.sv engine_input_plain.sv engine_read.sv engine_write.sv multiplier_16x16.sv busy_port.sv

# resets that reload during the reset
formal readout_done readout_done_reload - prove 6 proved clock_gate.sv readout.sv reset_reload.sv
formal readout_done_bad readout_done_reload '-G SETTLE=2' bmc 8 refuted clock_gate.sv readout.sv reset_reload.sv
formal readout_request readout_request_reload - prove 6 proved clock_gate.sv readout.sv reset_reload.sv
formal readout_request_bad readout_request_reload '-G SETTLE=2' bmc 8 refuted clock_gate.sv readout.sv reset_reload.sv
formal port_valid port_valid_reload - prove 6 proved clock_gate.sv engine_output.sv engine_port.sv reset_reload.sv
formal port_valid_bad port_valid_reload '-G SETTLE=3' bmc 8 refuted clock_gate.sv engine_output.sv engine_port.sv reset_reload.sv

# the lower point's macro where the point is cleared
formal read_lower read_lower_pair '-D COPY=engine_read_lower' prove 8 proved engine_read.sv engine_read_lower.sv engine_read_wrong.sv read_lower.sv
formal read_lower_bad read_lower_pair '-D COPY=engine_read_wrong' bmc 12 refuted engine_read.sv engine_read_lower.sv engine_read_wrong.sv read_lower.sv

# a crossing's returning credit in the quiet flag
formal credit_quiet credit_quiet - prove 10 proved clock_gate.sv engine_port.sv row_split.sv exposure_address.sv exposure_collector.sv exposure_bank.sv exposure_side.sv exposure.sv sram_256x256.sv macro_stub.sv credit_quiet.sv
formal credit_quiet_bad credit_quiet '-G WAIT=6' bmc 32 refuted clock_gate.sv engine_port.sv row_split.sv exposure_address.sv exposure_collector.sv exposure_bank.sv exposure_side.sv exposure.sv sram_256x256.sv macro_stub.sv credit_quiet.sv

# the kernel multiplier's clock gate held open
formal kernel_clock kernel_clock_open - prove 8 proved clock_gate.sv engine_control.sv engine_write.sv multiplier_16x16.sv kernel_multiplier.sv kernel_clock.sv
formal kernel_clock_bad kernel_clock_open '-G EVERY_PASS=1' bmc 50 refuted clock_gate.sv engine_control.sv engine_write.sv multiplier_16x16.sv kernel_multiplier.sv kernel_clock.sv

# the output unit's done flag without its reset
formal output_done output_done_reset - prove 6 proved clock_gate.sv engine_control.sv engine_output.sv output_done.sv
formal output_done_bad output_done_reset '-G ALWAYS=1' bmc 8 refuted clock_gate.sv engine_control.sv engine_output.sv output_done.sv

# buffer A's macro 3 data register loading in every cycle
formal buffer_data buffer_data_open - prove 8 proved clock_gate.sv engine_control.sv engine_read.sv engine_output.sv tile_buffers.sv sram_256x128.sv macro_stub.sv buffer_data.sv
formal buffer_data_bad buffer_data_open '-G EARLY=1' bmc 56 refuted clock_gate.sv engine_control.sv engine_read.sv engine_output.sv tile_buffers.sv sram_256x128.sv macro_stub.sv buffer_data.sv

# the row count stepping at slot time 31 without a write
formal rows_count rows_count_open - prove 4 proved clock_gate.sv engine_control.sv engine_read.sv engine_write.sv rows_count.sv
formal rows_count_bad rows_count_open '-G EVERY_PASS=1' bmc 80 refuted clock_gate.sv engine_control.sv engine_read.sv engine_write.sv rows_count.sv

# clock gates held open
formal readout_gate readout_gate_open '-D COPY=readout_open' prove 8 proved clock_gate.sv readout.sv readout_open.sv readout_late.sv readout_gate.sv
formal readout_gate_bad readout_gate_open '-D COPY=readout_late' bmc 10 refuted clock_gate.sv readout.sv readout_open.sv readout_late.sv readout_gate.sv

# the kernel store's data register loading in every cycle
formal kernel_data kernel_data_open - prove 10 proved clock_gate.sv kernel_store.sv sram_256x128.sv macro_stub.sv kernel_data.sv
formal kernel_data_bad kernel_data_open '-G LEAD=3' bmc 12 refuted clock_gate.sv kernel_store.sv sram_256x128.sv macro_stub.sv kernel_data.sv
formal kernel_read kernel_data_open '-G READ_ALWAYS=1' prove 10 proved clock_gate.sv kernel_store.sv sram_256x128.sv macro_stub.sv kernel_data.sv
formal kernel_read_bad kernel_data_open '-G READ_ALWAYS=1 -G LEAD=3' bmc 12 refuted clock_gate.sv kernel_store.sv sram_256x128.sv macro_stub.sv kernel_data.sv

# the top level's survivors
. tests/proofs/prove_top.sh

exit $status
