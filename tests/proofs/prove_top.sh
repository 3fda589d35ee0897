# Proofs for the top level's survivors, sourced by prove.sh after its own proofs, with $rtl,
# $log, $proof_time, mutate() and status set there. These harnesses read units whose own
# immediate assertions sit on gated clocks, so every check outside the harness is removed
# after elaboration, as the mutant check reads the RTL without its assertions.

# name, harness module, settings (-G NAME=VALUE ...) or -, mode, depth, expected, harness
# files (one word, several joined by commas), RTL files; the harness files keep their checks
formal_top() {
  name=$1
  top=$2
  setting=$3
  mode=$4
  depth=$5
  expect=$6
  harness=$(echo $7 | tr , ' ')
  shift 7
  kept=""
  for file in $harness; do kept="$kept a:src=$file:* %d"; done
  if [ "$setting" = - ]; then setting=""; fi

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
    echo "read_slang fec_pkg.sv $* $harness --top $top $setting"
    echo "prep -top $top"
    echo "chformal -remove a:src=*$kept"
    echo "flatten"
    echo "setundef -undriven -anyseq"
    echo "formalff -declockgate"
    echo "memory_map"
    echo "opt_clean"
    echo
    echo "[files]"
    echo "$rtl/ICGx1_ASAP7_75t_L.v"
    echo "$rtl/fec_pkg.sv"
    for file in "$@" $harness; do echo "$rtl/$file"; done
  } > $log/$name.sby
  timeout $proof_time sby -f $log/$name.sby > $log/$name.log 2>&1
  if grep -q "DONE (PASS" $log/$name.log; then found=proved
  elif grep -q "DONE (FAIL" $log/$name.log; then found=refuted
  else found=error; fi
  if [ "$found" = "$expect" ]; then verdict=PASS; else verdict=FAIL; status=1; fi
  printf '%-4s %-24s %-12s %s (expected %s)\n' $verdict $name "$mode $depth" $found $expect
}

# two-row tiles for the refutations that need a whole tile
mutate tile_reader.sv tile_reader_short.sv -e "s/LAST_ROW = 6'd43;/LAST_ROW = 6'd1;/"
mutate engine_input.sv engine_input_short.sv -e 's/ROWS = 44;/ROWS = 2;/'

# the south-west engine's pixel hold
formal_top pixel_hold_loaded pixel_hold_mutant '-G MUTANT=135' prove 8 proved pixel_hold.sv clock_gate.sv tile_reader.sv engine_port.sv engine_control.sv engine_input.sv multiplier_16x16.sv
formal_top pixel_hold_loaded_bad pixel_hold_mutant '-G MUTANT=135 -G EVERY_CYCLE=1 -G TILE_ROWS=2' bmc 80 refuted pixel_hold.sv clock_gate.sv tile_reader_short.sv engine_port.sv engine_control.sv engine_input_short.sv multiplier_16x16.sv
formal_top pixel_hold_state pixel_hold_mutant '-G MUTANT=152' prove 8 proved pixel_hold.sv clock_gate.sv tile_reader.sv engine_port.sv engine_control.sv engine_input.sv multiplier_16x16.sv
formal_top pixel_hold_state_bad pixel_hold_mutant '-G MUTANT=152 -G EARLY=1 -G TILE_ROWS=2' bmc 80 refuted pixel_hold.sv clock_gate.sv tile_reader_short.sv engine_port.sv engine_control.sv engine_input_short.sv multiplier_16x16.sv

# The south-east engine's out_pair in cycles without a beat, in three parts: the collector's
# valid outputs agree, a side uses no request that is not valid, and a remote request always
# finds room, which the side's part assumes.
formal_top collector_pair collector_pair - prove 3 proved collector_pair.sv,collector_order.sv clock_gate.sv row_split.sv exposure_address.sv exposure_collector.sv
formal_top collector_pair_bad collector_pair '-G NEIGHBOUR=1' bmc 12 refuted collector_pair.sv,collector_order.sv clock_gate.sv row_split.sv exposure_address.sv exposure_collector.sv
formal_top side_pair_west side_pair '-G SIDE=0' prove 3 proved side_pair.sv clock_gate.sv exposure_address.sv bank_stub.sv exposure_side.sv
formal_top side_pair_east side_pair '-G SIDE=1' prove 3 proved side_pair.sv clock_gate.sv exposure_address.sv bank_stub.sv exposure_side.sv
formal_top side_pair_bad side_pair '-G SIDE=0 -G NEIGHBOUR=1' bmc 12 refuted side_pair.sv clock_gate.sv exposure_address.sv bank_stub.sv exposure_side.sv
exposure_files="clock_gate.sv row_split.sv exposure_address.sv exposure_collector.sv exposure_bank.sv exposure_side.sv exposure.sv sram_256x256.sv macro_stub.sv"
formal_top remote_room remote_room - prove 3 proved remote_room.sv,collector_order.sv $exposure_files
formal_top remote_room_bad remote_room '-G CREDITS=3' bmc 4 refuted remote_room.sv,collector_order.sv $exposure_files

# the exposure unit stays busy after a north-west beat, for the drain of sequencer.sv:169
formal_top drain_busy drain_busy - prove 14 proved drain_busy.sv,collector_order.sv $exposure_files
formal_top drain_busy_bad drain_busy '-G FIRST=4' bmc 16 refuted drain_busy.sv,collector_order.sv $exposure_files
