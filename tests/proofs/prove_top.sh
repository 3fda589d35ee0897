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

# the sequencer's half: both sequencers with the north-west engine's start, last beat and
# tile-done path, the exposure busy as drain_busy shows it; the refutation's output unit sends
# one row a tile
mutate sequencer.sv sequencer_drain.sv -e 's/^module sequencer (/module sequencer_drain (/' \
  -e "/^        TILE_LAUNCH: begin\$/,/^        end\$/s/wait_count <= 4'd0;/wait_count <= 4'd2;/"
mutate engine_output.sv engine_output_row.sv -e "s/done_q <= row_q == 6'd63;/done_q <= row_q == 6'd0;/" \
  -e "s/beat_row == 6'd63 \&\& beat_pair/beat_row == 6'd0 \&\& beat_pair/"
window_files="clock_gate.sv sequencer.sv sequencer_drain.sv tile_reader.sv engine_port.sv engine_control.sv"
formal_top drain_window drain_window - prove 4 proved drain_window.sv $window_files engine_output.sv
formal_top drain_window_bad drain_window '-G LAST=12 -G LAST_ROW=0' bmc 72 refuted drain_window.sv $window_files engine_output_row.sv
formal_top drain_window_late drain_window '-G ENTRY=7 -G LAST_ROW=0' bmc 72 refuted drain_window.sv $window_files engine_output_row.sv

# Schedule cones. The whole top is read at bit level with every macro's read data free, and the
# transitive fan-in of the roots is traced through every register. The claim is that it reaches
# no input port but the clocks, rst_n, scan_en and the cut nets, and no free macro output, so
# the roots are the same for every shot record, ring beat, dose_ready and memory content that
# leave the cut nets as they are. The cut nets are the map size, taken at frame start, and with
# "sequencer" also those inputs of the sequencer that it reads only outside the tile pass
# (tile_phase). An array read beyond its last entry is left undefined by the elaboration and is
# taken as 0 here: the collector's pointers never get there (pointer_range) and row_split's
# index has exactly 64 values. Any other undefined bit in the cone counts as free.
# name, expected, cut (sequencer or size), collector file, roots (Yosys selections)
cone_top() {
  name=$1
  expect=$2
  cut=$3
  collector=$4
  shift 4

  if [ -n "$PROOF_ONLY" ] && ! echo "$name" | grep -q -- "$PROOF_ONLY"; then
    printf '%-4s %-24s %-12s not run (PROOF_ONLY)\n' SKIP $name "cone"
    status=1
    return
  fi
  rm -rf $log/$name
  mkdir -p $log/$name

  ports='input logic [1:0] cut_tiles,'
  sequencer=''
  if [ "$cut" = sequencer ]; then
    ports="$ports input logic cut_frame_start, input logic cut_intake_written, input logic cut_dose_written,"
    ports="$ports input logic [15:0] cut_largest_change, input logic [15:0] cut_clamped_count,"
    ports="$ports input logic [15:0] cut_threshold, input logic [7:0] cut_iteration_limit,"
    ports="$ports input logic cut_readout_done, input logic cut_clear_done,"
    sequencer='s/(frame_start)/(cut_frame_start)/;s/(cfg_threshold)/(cut_threshold)/'
    sequencer="$sequencer;s/(cfg_iteration_limit)/(cut_iteration_limit)/;s/(clear_done)/(cut_clear_done)/"
    sequencer="$sequencer;s/(intake_written)/(cut_intake_written)/;s/(dose_written)/(cut_dose_written)/"
    sequencer="$sequencer;s/(largest_change)/(cut_largest_change)/;s/(clamped_count)/(cut_clamped_count)/"
    sequencer="$sequencer;s/(readout_done_stage)/(cut_readout_done)/"
  fi
  sed -e '/^  ring_cdc u_ring_cdc (/,/^  );/s/(cfg_tiles_minus_one)/(ring_tiles_unused)/' \
    -e "s/^  input  logic                   rst_n,\$/&\n  $ports/" \
    -e 's/^  ring_cdc u_ring_cdc (/  logic [1:0] ring_tiles_unused;\n  assign cfg_tiles_minus_one = cut_tiles;\n&/' \
    -e "/^  sequencer u_sequencer (/,/^  );/{$sequencer}" \
    $rtl/fec.sv > $log/$name/fec.sv

  files="$rtl/fec_pkg.sv"
  for file in rtl/common/*.sv rtl/top/*.sv rtl/engine/*.sv; do
    case $file in
      */exposure_collector.sv) files="$files $rtl/$collector" ;;
      *) files="$files $rtl/$(basename $file)" ;;
    esac
  done

  allowed="w:clk w:rst_n w:scan_en w:cut_* %u %u %u"
  leaves="@cone i:* %i $allowed %d @cone t:\$anyseq t:\$anyconst %u %i %u"
  {
    echo "read_verilog -sv $rtl/ICGx1_ASAP7_75t_L.v $rtl/DFFASRHQNx1_ASAP7_75t_L.v"
    echo "read_slang $files $log/$name/fec.sv $rtl/macro_stub.sv --top fec"
    echo "prep -top fec"
    echo "flatten"
    echo "chformal -remove"
    echo "setundef -zero a:src=*/exposure_collector*.sv:287.* a:src=*/exposure_collector*.sv:389.* a:src=*/row_split.sv:16.* %u %u"
    echo "setundef -anyconst"
    echo "setundef -undriven -anyseq"
    echo "memory_map"
    echo "opt -fast"
    echo "techmap"
    echo "opt -fast"
    echo "splitnets"
    echo "opt_clean"
    for root in "$@"; do echo "select -assert-min 1 $root"; done
    echo "select -set cone $* %ci*"
    echo "tee -o $log/$name/cone_size.txt select -count @cone"
    echo "tee -o $log/$name/leaves.txt select -list $leaves"
    echo "select -assert-none $leaves"
  } > $log/$name/cone.ys
  timeout $proof_time yosys -q -l $log/$name.log $log/$name/cone.ys > /dev/null 2>&1
  if grep -q "Assertion failed: selection is not empty" $log/$name.log; then found=refuted
  elif grep -q "^End of script" $log/$name.log && ! grep -q "^ERROR" $log/$name.log; then found=proved
  else found=error; fi
  if [ "$found" = "$expect" ]; then verdict=PASS; else verdict=FAIL; status=1; fi
  printf '%-4s %-24s %-12s %s (expected %s)\n' $verdict $name "cone" $found $expect
}

cp sim/cells/DFFASRHQNx1_ASAP7_75t_L.v $rtl/
sed '/assert property/d' rtl/fec.sv > $rtl/fec.sv

# the south-west collector's start of a group
cone_top start_cone_sw proved sequencer exposure_collector.sv 'w:u_exposure.g_collector[2].u_collector.pop'
cone_top start_cone_sw_bad refuted size exposure_collector.sv 'w:u_exposure.g_collector[2].u_collector.pop'

# what the cones take: the sequencer reads its cut inputs only outside the tile pass, and the
# collectors' array reads stay within their entries
formal_top tile_phase tile_phase - bmc 3 proved tile_phase.sv sequencer.sv
formal_top tile_phase_bad tile_phase '-G DECIDE=1' bmc 3 refuted tile_phase.sv sequencer.sv
formal_top pointer_range pointer_range - prove 4 proved pointer_range.sv clock_gate.sv row_split.sv exposure_address.sv exposure_collector.sv
formal_top pointer_range_bad pointer_range '-G LAST=18' bmc 40 refuted pointer_range.sv clock_gate.sv row_split.sv exposure_address.sv exposure_collector.sv

# the south-west collector's local queue taking every group: the exposure's schedule stays
# free of the data with the mutation too
mutate exposure_collector.sv exposure_collector_local.sv \
  -e 's/(pop \&\& to_local \&\& /(pop \&\& (to_local || (QUADRANT_ROW == 1 \&\& QUADRANT_COLUMN == 0)) \&\& /' \
  -e 's/finish \&\& to_local}/finish \&\& (to_local || (QUADRANT_ROW == 1 \&\& QUADRANT_COLUMN == 0))}/' \
  -e 's/if (finish \&\& to_local) begin/if (finish \&\& (to_local || (QUADRANT_ROW == 1 \&\& QUADRANT_COLUMN == 0))) begin/'
cone_top schedule_cone_local_sw proved sequencer exposure_collector_local.sv 'w:u_exposure.idle' 'w:u_exposure.out_hold*' 'w:u_exposure.g_collector*.u_collector.pop'
cone_top schedule_cone_local_sw_bad refuted size exposure_collector_local.sv 'w:u_exposure.idle' 'w:u_exposure.out_hold*' 'w:u_exposure.g_collector*.u_collector.pop'

# what an exposure side keeps from earlier tile passes: the remote FIFOs' pointers and stale
# entries change no grant, credit or busy flag
formal_top history_side history_side - prove 2 proved history_side.sv clock_gate.sv exposure_address.sv exposure_bank.sv sram_256x256.sv macro_stub.sv exposure_side.sv
formal_top history_side_bad history_side '-G WORD=1' bmc 12 refuted history_side.sv clock_gate.sv exposure_address.sv exposure_bank.sv sram_256x256.sv macro_stub.sv exposure_side.sv
