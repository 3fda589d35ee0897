// Top-level testbench of fec, checked at the ports against the reference model's cases
module fec_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fec_pkg::*;

  localparam int CASE_WORDS = 65536;
  localparam int HEADER_WORDS = 16;
  localparam int KERNEL_WRITES = 545;
  localparam int RESET_CLOCKS = 64;
  localparam real RESET_MIN_NS = 40.0;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_FIRST_EDGE = 5;
  localparam int KERNEL_RETRY_LIMIT = 9;
  localparam int STATUS_LAG = 8;
  localparam int STATUS_LAG_LIMIT = 9;
  localparam logic [63:0] FILLER_SHOT = 64'h0000_0100_1001_00c8;

  // registers
  localparam logic [15:0] CONTROL = 16'h1000;
  localparam logic [15:0] MAP_SIZE = 16'h1001;
  localparam logic [15:0] DENSITY_SHIFT = 16'h1002;
  localparam logic [15:0] INITIAL_DOSE = 16'h1003;
  localparam logic [15:0] TARGET = 16'h1004;
  localparam logic [15:0] GAIN = 16'h1005;
  localparam logic [15:0] THRESHOLD = 16'h1006;
  localparam logic [15:0] ITERATION_LIMIT = 16'h1007;
  localparam logic [15:0] STATUS = 16'h1010;
  localparam logic [15:0] ITERATIONS = 16'h1011;
  localparam logic [15:0] LAST_CHANGE = 16'h1012;
  localparam logic [15:0] DROPPED = 16'h1013;
  localparam logic [15:0] CLAMPED = 16'h1014;
  localparam logic [15:0] KERNEL = 16'h1400;

  // write result codes
  localparam logic [31:0] DONE = 0;
  localparam logic [31:0] RETRY = 1;
  localparam logic [31:0] REFUSED = 2;

  // status bits
  localparam int BUSY_BIT = 0;
  localparam int CONVERGED_BIT = 1;
  localparam int KERNEL_PENDING_BIT = 2;
  localparam int START_PENDING_BIT = 3;
  localparam int CORE_RESET_BIT = 4;

  // ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b1;
  logic                   shot_valid = 1'b0;
  logic                   shot_ready;
  logic [63:0]            shot_data = '0;
  logic                   dose_valid;
  logic                   dose_ready = 1'b0;
  logic [63:0]            dose_data;
  logic                   ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]   ring_in_data = '0;
  logic                   ring_out_valid;
  logic [RING_BITS-1:0]   ring_out_data;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  fec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .shot_valid     (shot_valid),
    .shot_ready     (shot_ready),
    .shot_data      (shot_data),
    .dose_valid     (dose_valid),
    .dose_ready     (dose_ready),
    .dose_data      (dose_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run control
  string test_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  real period_ns = 0.7407;
  int period_ps = 741;
  int reset_clocks = RESET_CLOCKS;
  int errors = 0;
  bit checks_on = 1'b0;
  longint cycle = 0;
  int ring_tick = 0;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (at %0.3f ns, clk cycle %0d, ring cycle %0d)", test_name, message,
             $realtime, cycle, ring_tick);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopping after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // clocks; clk_slow stretches the clk period by CLK_STRETCH while a kernel loads
  localparam int CLK_STRETCH = 4;

  bit clk_slow = 1'b0;

  // Each delay statement keeps one value: the simulator missed time slots when the value of
  // one statement changed during a run.
  initial begin
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      if (!clk_slow) begin
        #(high_ps * 1ps) clk = 1'b1;
        #((period_ps - high_ps) * 1ps) clk = 1'b0;
      end
      else begin
        #(CLK_STRETCH * high_ps * 1ps) clk = 1'b1;
        #(CLK_STRETCH * (period_ps - high_ps) * 1ps) clk = 1'b0;
      end
    end
  end

  // the ring clock starts at an odd phase and drifts against clk
  initial begin
    #3.3ns;
    forever begin
      ring_clk = 1'b1;
      #5ns ring_clk = 1'b0;
      #5ns;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // reset bookkeeping
  int reset_epoch = 0;
  int ring_reset_epoch = 0;
  realtime core_reset_fall_time = 0;
  realtime core_reset_rise_time = 0;
  realtime ring_reset_rise_time = 0;
  int ring_edges = 1000;

  always @(posedge ring_clk)
    if (!ring_rst_n)
      ring_edges <= 0;
    else if (ring_edges < 1000)
      ring_edges <= ring_edges + 1;

  // ring_tick at edge 1 after the last release of either reset
  int release_tick = 0;

  always @(posedge ring_clk)
    if (ring_rst_n && ring_edges == 0)
      release_tick = ring_tick;

  // handshake outputs fall at once with their reset
  always @(negedge rst_n) begin
    reset_epoch++;
    core_reset_fall_time = $realtime;
    if (checks_on) begin
      #1ps;
      if (shot_ready !== 1'b0 || dose_valid !== 1'b0)
        fail("shot_ready or dose_valid not low 1 ps after rst_n fell");
    end
  end

  always @(posedge rst_n)
    core_reset_rise_time = $realtime;

  always @(negedge ring_rst_n) begin
    ring_reset_epoch++;
    if (checks_on) begin
      #1ps;
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid not low 1 ps after ring_rst_n fell");
    end
  end

  always @(posedge ring_rst_n)
    ring_reset_rise_time = $realtime;

  //--------------------------------------------------------------------------------------------
  // Case data
  //--------------------------------------------------------------------------------------------

  logic [63:0] case_words [0:CASE_WORDS-1];
  logic [31:0] kernel_words [0:KERNEL_WRITES-1];
  string case_name = "";
  int shot_count = 0;
  int beat_count = 0;
  int filler_count = 0;
  int frame_shots = 0;
  int expected_taken = 0;
  logic [31:0] case_config [0:6];
  logic [31:0] case_status [0:4];
  logic [15:0] history_change [$];
  logic [15:0] history_clamped [$];

  task automatic load_case(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < HEADER_WORDS; i++)
      case_words[i] = '0;
    $readmemh(path, case_words);
    shot_count = int'(case_words[0]);
    beat_count = int'(case_words[1]);
    filler_count = int'(case_words[15]);
    if (shot_count <= 0 || beat_count <= 0 || filler_count < 0 || case_words[9] == 0
        || HEADER_WORDS + shot_count + beat_count + int'(case_words[9]) > CASE_WORDS) begin
      fail($sformatf("case file %s is missing or malformed", path));
      finish_run();
    end
    for (int i = 0; i < 7; i++)
      case_config[i] = case_words[2 + i][31:0];
    for (int i = 0; i < 5; i++)
      case_status[i] = case_words[9 + i][31:0];
    expected_taken = int'(case_words[14]);
    frame_shots = shot_count + filler_count;
    history_change.delete();
    history_clamped.delete();
    for (int i = 0; i < int'(case_status[0]); i++) begin
      logic [63:0] word;
      word = case_words[HEADER_WORDS + shot_count + beat_count + i];
      history_change.push_back(word[15:0]);
      history_clamped.push_back(word[31:16]);
    end
    case_name = name;
  endtask

  // filler records go in before the last stored record
  function automatic logic [63:0] case_shot(int index);
    if (index < shot_count - 1)
      return case_words[HEADER_WORDS + index];
    if (index < shot_count - 1 + filler_count)
      return FILLER_SHOT;
    return case_words[HEADER_WORDS + index - filler_count];
  endfunction

  function automatic logic [63:0] case_beat(int index);
    return case_words[HEADER_WORDS + shot_count + index];
  endfunction

  task automatic load_kernel_file(string name);
    string path;
    path = {"tests/cases/kernel_", name, ".hex"};
    kernel_words[0] = 32'hdead_0001;
    kernel_words[KERNEL_WRITES-1] = 32'hdead_0002;
    $readmemh(path, kernel_words);
    if (kernel_words[0] == 32'hdead_0001 || kernel_words[KERNEL_WRITES-1] == 32'hdead_0002) begin
      fail($sformatf("kernel file %s is missing or short", path));
      finish_run();
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Frame tracking and start credits
  //--------------------------------------------------------------------------------------------

  typedef enum int {IDLE, INTAKE, WORK} frame_state_t;

  frame_state_t frame_state = IDLE;
  bit frame_loaded = 1'b0;
  int shot_next = 0;
  int beat_next = 0;
  int frames_opened = 0;
  int frames_done = 0;
  longint first_shot_cycle = 0;
  longint end_shot_cycle = 0;
  longint first_valid_cycle = 0;
  longint last_beat_cycle = 0;
  longint open_cycle = 0;
  int mismatches_reported = 0;

  // a START answered DONE is a credit for one frame; a core reset takes it back
  int start_credits = 0;
  int credit_epoch = 0;
  bit credit_uncertain = 1'b0;

  // the core may open the shot port before the START's answer reaches the bench
  bit unpaid_open = 1'b0;
  bit start_in_flight = 1'b0;

  // BUSY 1 from an accepted START until the frame ends
  bit busy_window = 1'b0;
  int busy_from_tick = 0;
  realtime busy_closed_time = 0;
  realtime frame_end_time = 0;

  // set while a run reads STATUS at every ring edge and judges it itself
  bit status_polled = 1'b0;

  // shot source
  int shot_gap_percent = 0;
  bit shot_poison = 1'b1;
  logic [63:0] poison_shot = 64'h01ff_ffff_ffff_0000;

  // dose sink
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_MIXED, READY_NEVER} ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int stall_left = 0;
  int stall_at_beat = -1;
  int stall_cycles = 0;
  bit hold_pending = 1'b0;
  logic [63:0] hold_data = '0;
  int hold_epoch = 0;
  int seen_epoch = 0;

  function automatic bit mixed_ready();
    // back-pressure patterns by position in the readout
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (beat_next < 64)
      return random_percent(50);
    if (beat_next == 64 && stall_at_beat != 64) begin
      stall_at_beat = 64;
      stall_left = 2000;
      return 1'b0;
    end
    if (beat_next < 200)
      return (cycle % 5) == 0;
    if (beat_next < 300)
      return cycle[0];
    if (beat_next == 300 && stall_at_beat != 300) begin
      stall_at_beat = 300;
      stall_left = 700;
      return 1'b0;
    end
    if (beat_next < 400)
      return (cycle % 9) == 4;
    return random_percent(80);
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return random_percent(ready_percent);
      READY_MIXED: return mixed_ready();
      default: return 1'b0;
    endcase
  endfunction

  // core ports, driven and sampled at the falling clk edge
  always @(negedge clk) begin : core_ports
    logic ready;
    logic valid;
    logic [63:0] data;
    bit take_dose;

    ready = shot_ready;
    valid = dose_valid;
    data = dose_data;

    // a core reset ends the frame and takes back every start
    if (seen_epoch != reset_epoch) begin
      seen_epoch = reset_epoch;
      frame_state = IDLE;
      hold_pending = 1'b0;
      unpaid_open = 1'b0;
      start_credits = 0;
      credit_uncertain = 1'b0;
      if (busy_window) begin
        busy_window = 1'b0;
        busy_closed_time = core_reset_fall_time;
      end
    end

    // shot port
    if (checks_on) begin
      if (!rst_n && ready !== 1'b0)
        fail("shot_ready high during core reset");
      if ($isunknown(ready))
        fail("shot_ready unknown");
      if (ready === 1'b1 && rst_n) begin
        if (frame_state == IDLE) begin
          if (start_credits > 0 && credit_epoch == reset_epoch) begin
            start_credits--;
            credit_uncertain = 1'b0;
          end
          else if (start_in_flight) begin
            unpaid_open = 1'b1;
          end
          else begin
            fail("shot_ready rose with no START taken since the last frame or reset");
          end
          frame_state = INTAKE;
          frames_opened++;
          open_cycle = cycle + 1;
          shot_next = 0;
          beat_next = 0;
          mismatches_reported = 0;
          if (!frame_loaded)
            fail("a frame opened that the bench did not prepare");
        end
        else if (frame_state == WORK) begin
          fail("shot_ready high after the end-of-frame record was taken");
        end
      end
    end

    shot_valid = 1'b0;
    if (ready === 1'b1 && frame_state == INTAKE && frame_loaded && shot_next < frame_shots) begin
      if (!random_percent(shot_gap_percent)) begin
        shot_valid = 1'b1;
        shot_data = case_shot(shot_next);
        if (shot_next == 0)
          first_shot_cycle = cycle + 1;
        shot_next++;
        if (shot_data[56]) begin
          frame_state = WORK;
          end_shot_cycle = cycle + 1;
          if (shot_next != expected_taken)
            fail($sformatf("%s: end bit taken with record %0d, expected record %0d", case_name,
                           shot_next, expected_taken));
        end
      end
    end
    else if (ready !== 1'b1 && shot_poison) begin
      // a record that would show in the map if taken without shot_ready
      shot_valid = 1'b1;
      shot_data = poison_shot;
    end
    else if (ready !== 1'b1 && frame_state == INTAKE && frame_loaded && shot_next < frame_shots) begin
      shot_valid = 1'b1;
      shot_data = case_shot(shot_next);
    end

    // dose port
    take_dose = 1'b0;
    if (checks_on) begin
      if ($isunknown(valid))
        fail("dose_valid unknown");
      if (!rst_n && valid !== 1'b0)
        fail("dose_valid high during core reset");
      if (hold_pending && hold_epoch == reset_epoch) begin
        if (valid !== 1'b1)
          fail("dose_valid fell before its beat was taken");
        else if (data !== hold_data)
          fail($sformatf("dose_data changed while waiting: %016h, then %016h", hold_data, data));
      end
    end
    hold_pending = 1'b0;
    dose_ready = next_ready();
    if (valid === 1'b1 && rst_n && checks_on) begin
      if (dose_ready) begin
        take_dose = 1'b1;
      end
      else begin
        hold_pending = 1'b1;
        hold_data = data;
        hold_epoch = reset_epoch;
      end
      if (frame_state == WORK && beat_next == 0 && first_valid_cycle <= open_cycle)
        first_valid_cycle = cycle + 1;
    end

    if (take_dose) begin
      if (frame_state != WORK) begin
        fail($sformatf("dose beat %016h taken with no frame past its intake", data));
      end
      else begin
        if (data !== case_beat(beat_next)) begin
          if (mismatches_reported < 8)
            fail($sformatf("%s: dose beat %0d (map row %0d, pixels %0d to %0d) is %016h, expected %016h",
                           case_name, beat_next, beat_next / (11 * (case_config[0] + 1)),
                           4 * (beat_next % (11 * (case_config[0] + 1))),
                           4 * (beat_next % (11 * (case_config[0] + 1))) + 3,
                           data, case_beat(beat_next)));
          mismatches_reported++;
        end
        beat_next++;
        if (beat_next == beat_count) begin
          frame_state = IDLE;
          frames_done++;
          last_beat_cycle = cycle + 1;
          frame_end_time = $realtime + (period_ps / 2) * 1ps;
          if (busy_window) begin
            busy_window = 1'b0;
            busy_closed_time = frame_end_time;
          end
        end
      end
    end

    // shot_ready is registered, so the valid just driven must not move it
    #1ps;
    if (checks_on && shot_ready !== ready && rst_n)
      fail("shot_ready changed with shot_valid inside a cycle");
  end

  //--------------------------------------------------------------------------------------------
  // Ring agent: one beat a ring cycle, driven and sampled at the falling ring_clk edge
  //--------------------------------------------------------------------------------------------

  typedef enum int {RING_QUEUE, RING_KERNEL, RING_POLL} ring_mode_t;
  typedef enum int {BEAT_QUEUE, BEAT_KERNEL, BEAT_POLL} beat_kind_t;

  ring_mode_t ring_mode = RING_QUEUE;
  int next_id = 0;
  logic [RING_BITS-1:0] request_queue [$];
  int request_ids [$];
  logic [31:0] answer_data [int];
  bit answer_seen [int];
  bit answer_lost [int];
  int answer_tick [int];
  int drive_tick [int];

  // a beat taken at edge t leaves at edge t + 1, so two beats are in flight
  typedef struct {
    bit valid;
    logic [RING_BITS-1:0] beat;
    beat_kind_t kind;
    int id;
    int index;
    int tick;
    int core_epoch;
    int ring_epoch;
    bit sampled;
    realtime sample_time;
  } ring_flight_t;

  ring_flight_t sent = '{valid: 1'b0, beat: '0, kind: BEAT_QUEUE, id: -1, index: 0, tick: 0,
                         core_epoch: 0, ring_epoch: 0, sampled: 1'b0, sample_time: 0};
  ring_flight_t flying = '{valid: 1'b0, beat: '0, kind: BEAT_QUEUE, id: -1, index: 0, tick: 0,
                           core_epoch: 0, ring_epoch: 0, sampled: 1'b0, sample_time: 0};

  // kernel stream
  int kernel_index = 0;
  int kernel_retries = 0;
  int kernel_total_retries = 0;
  bit kernel_allow_refused = 1'b0;
  int kernel_refusals = 0;

  // polling
  logic [15:0] poll_addresses [$];
  int poll_next = 0;
  longint iteration_seen_cycle [int];

  function automatic bit in_window(logic [RING_BITS-1:0] beat);
    return !beat[48] && beat[47:32] >= 16'h1000 && beat[47:32] <= 16'h1fff;
  endfunction

  function automatic int ring_push(bit write, logic [15:0] address, logic [31:0] data,
                                   bit response = 1'b0);
    int id;
    id = next_id;
    next_id++;
    request_queue.push_back({write, response, address, data});
    request_ids.push_back(id);
    return id;
  endfunction

  function automatic logic [31:0] read_mask(logic [15:0] address);
    case (address)
      MAP_SIZE: return 32'h0000_0003;
      DENSITY_SHIFT: return 32'h0000_003f;
      INITIAL_DOSE, TARGET, GAIN, THRESHOLD, LAST_CHANGE, DROPPED, CLAMPED: return 32'h0000_ffff;
      ITERATION_LIMIT, ITERATIONS: return 32'h0000_00ff;
      STATUS: return 32'h0000_001f;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // rules that every answer keeps, whoever asked
  task automatic observe_answer(logic [RING_BITS-1:0] request, logic [31:0] data, int tick,
                                realtime sample_time, int core_epoch);
    logic [15:0] address;
    bit write;
    realtime since_core_release;
    address = request[47:32];
    write = request[49];
    if (write) begin
      if (data > REFUSED)
        fail($sformatf("write to %04h answered with unknown code %0d", address, data));
      else if (address != CONTROL && (address < KERNEL || address > KERNEL + KERNEL_WRITES - 1)
               && data != DONE)
        fail($sformatf("write to %04h, which is no START or kernel write, answered %0d",
                       address, data));
      if (address == CONTROL && request[0] && data == DONE) begin
        if (rst_n && core_epoch == reset_epoch) begin
          if (unpaid_open)
            unpaid_open = 1'b0;
          else
            start_credits++;
          credit_epoch = reset_epoch;
          busy_window = 1'b1;
          busy_from_tick = tick;
        end
      end
      return;
    end

    if ((data & ~read_mask(address)) != 0)
      fail($sformatf("read of %04h gives %08h, with bits set outside its fields", address, data));

    if (address == STATUS) begin
      if (busy_window && !status_polled && tick >= busy_from_tick
          && ring_edges > RING_FIRST_EDGE + STATUS_LAG
          && (data[BUSY_BIT] !== 1'b1 || data[CONVERGED_BIT] !== 1'b0))
        fail($sformatf("STATUS reads %02h while a frame runs (BUSY 1, CONVERGED 0 expected)", data));
      since_core_release = sample_time - core_reset_rise_time;
      if (!busy_window && frame_state == IDLE && start_credits == 0 && !credit_uncertain
          && sample_time > busy_closed_time + 200ns && sample_time > frame_end_time + 200ns
          && rst_n && since_core_release > 200ns && ring_edges > 20
          && data[BUSY_BIT] !== 1'b0)
        fail($sformatf("STATUS reads BUSY 1 with no frame (%02h)", data));
      if (!rst_n && sample_time > core_reset_fall_time + 40ns && data[CORE_RESET_BIT] !== 1'b1)
        fail($sformatf("STATUS reads CORE_RESET 0 four ring cycles into a core reset (%02h)", data));
      if (rst_n && since_core_release > 200ns && data[CORE_RESET_BIT] !== 1'b0)
        fail($sformatf("STATUS reads CORE_RESET 1 long after the core reset ended (%02h)", data));
    end

    if (address == ITERATIONS && !iteration_seen_cycle.exists(int'(data)))
      iteration_seen_cycle[int'(data)] = cycle;
  endtask

  function automatic bit is_start(logic [RING_BITS-1:0] beat);
    return beat[49] && in_window(beat) && beat[47:32] == CONTROL && beat[0];
  endfunction

  always @(negedge ring_clk) begin : ring_agent
    logic out_valid;
    logic [RING_BITS-1:0] out_beat;
    bit taken;
    bit lost;
    ring_flight_t next;

    ring_tick++;
    out_valid = ring_out_valid;
    out_beat = ring_out_data;

    // the beat driven two cycles ago; a ring reset after its edge loses the answer only
    taken = flying.valid && flying.sampled && ring_rst_n && flying.ring_epoch == ring_reset_epoch;
    lost = flying.valid && !taken;
    if (checks_on && $isunknown(out_valid))
      fail("ring_out_valid unknown");
    if (!ring_rst_n) begin
      if (checks_on && out_valid !== 1'b0)
        fail("ring_out_valid high during ring reset");
    end
    else if (taken) begin
      if (out_valid !== 1'b1) begin
        fail($sformatf("beat %013h left no beat at the edge after the one that took it",
                       flying.beat));
        lost = 1'b1;
      end
      else if (in_window(flying.beat)) begin
        if (out_beat[49] !== flying.beat[49] || out_beat[48] !== 1'b1
            || out_beat[47:32] !== flying.beat[47:32]) begin
          fail($sformatf("request %013h answered with %013h", flying.beat, out_beat));
          lost = 1'b1;
        end
      end
      else if (out_beat !== flying.beat) begin
        fail($sformatf("foreign beat %013h passed on as %013h", flying.beat, out_beat));
      end
    end
    else if (checks_on && out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid high with no beat taken two edges before (%013h)", out_beat));
    end

    // a START whose answer a ring reset swallowed may act or not
    if (flying.valid && flying.sampled && lost && is_start(flying.beat) && rst_n
        && flying.core_epoch == reset_epoch) begin
      if (unpaid_open)
        unpaid_open = 1'b0;
      else
        start_credits++;
      credit_epoch = reset_epoch;
      credit_uncertain = 1'b1;
    end

    if (flying.valid) begin
      if (!lost && in_window(flying.beat))
        observe_answer(flying.beat, out_beat[31:0], flying.tick, flying.sample_time,
                       flying.core_epoch);
      case (flying.kind)
        BEAT_QUEUE: begin
          if (lost)
            answer_lost[flying.id] = 1'b1;
          else
            answer_data[flying.id] = out_beat[31:0];
          answer_seen[flying.id] = 1'b1;
          answer_tick[flying.id] = ring_tick;
        end
        BEAT_KERNEL: begin
          if (!lost) begin
            if (flying.index < kernel_index) begin
              // the write sent while the DONE of the same index was on its way
              if (out_beat[31:0] == DONE)
                fail($sformatf("kernel write %0d in the cycle after a DONE was answered DONE",
                               flying.index));
            end
            else if (out_beat[31:0] == DONE) begin
              kernel_index++;
              kernel_retries = 0;
            end
            else if (out_beat[31:0] == RETRY) begin
              kernel_retries++;
              kernel_total_retries++;
              if (kernel_retries > (clk_slow ? CLK_STRETCH : 1) * KERNEL_RETRY_LIMIT)
                fail($sformatf("kernel write %0d answered RETRY %0d times in a row",
                               kernel_index, kernel_retries));
            end
            else if (!kernel_allow_refused && rst_n
                     && flying.sample_time > core_reset_rise_time + 200ns) begin
              fail($sformatf("kernel write %0d answered REFUSED with no frame and no core reset",
                             kernel_index));
            end
            else begin
              kernel_refusals++;
            end
          end
        end
        default: ;
      endcase
    end
    if (unpaid_open && !(sent.valid && is_start(sent.beat))) begin
      fail("shot_ready rose with no START taken since the last frame or reset");
      unpaid_open = 1'b0;
    end

    // one cycle on: the beat driven last cycle was taken at the edge just passed if any
    flying = sent;
    flying.sampled = sent.valid && ring_edges >= RING_FIRST_EDGE;

    // next beat
    next = '{valid: 1'b0, beat: '0, kind: BEAT_QUEUE, id: -1, index: 0, tick: ring_tick,
             core_epoch: reset_epoch, ring_epoch: ring_reset_epoch, sampled: 1'b0,
             sample_time: $realtime + 5ns};
    if (ring_rst_n && request_queue.size() > 0) begin
      next.valid = 1'b1;
      next.beat = request_queue.pop_front();
      next.id = request_ids.pop_front();
      drive_tick[next.id] = ring_tick;
    end
    else if (ring_rst_n && ring_mode == RING_KERNEL && kernel_index < KERNEL_WRITES) begin
      next.valid = 1'b1;
      next.kind = BEAT_KERNEL;
      next.index = kernel_index;
      next.beat = {1'b1, 1'b0, KERNEL + 16'(kernel_index), kernel_words[kernel_index]};
    end
    else if (ring_rst_n && ring_mode == RING_POLL && poll_addresses.size() > 0) begin
      next.valid = 1'b1;
      next.kind = BEAT_POLL;
      next.beat = {1'b0, 1'b0, poll_addresses[poll_next], 32'h0};
      poll_next = (poll_next + 1) % poll_addresses.size();
    end
    sent = next;
    ring_in_valid = next.valid;
    ring_in_data = next.valid ? next.beat : RING_BITS'(random_next());

    // answers to a START take back nothing after a ring reset has settled
    if (credit_uncertain && ring_rst_n && ring_edges >= RING_RESET_CYCLES + RING_FIRST_EDGE
        && frame_state == IDLE) begin
      start_credits = 0;
      credit_uncertain = 1'b0;
      if (busy_window) begin
        busy_window = 1'b0;
        busy_closed_time = $realtime;
      end
    end
  end

  // a START is in flight from the edge that takes it until its answer is seen
  always @(posedge ring_clk)
    start_in_flight = (sent.valid && is_start(sent.beat)) || (flying.valid && is_start(flying.beat));

  //--------------------------------------------------------------------------------------------
  // Ring tasks
  //--------------------------------------------------------------------------------------------

  task automatic ring_wait(int id, output bit lost, output logic [31:0] data);
    while (!answer_seen.exists(id))
      @(posedge ring_clk);
    lost = answer_lost.exists(id);
    data = lost ? 32'hx : answer_data[id];
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data, output logic [31:0] code);
    int id;
    bit lost;
    id = ring_push(1'b1, address, data);
    ring_wait(id, lost, code);
    if (lost)
      fail($sformatf("write to %04h lost", address));
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    int id;
    bit lost;
    id = ring_push(1'b0, address, 32'h0);
    ring_wait(id, lost, data);
    if (lost)
      fail($sformatf("read of %04h lost", address));
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [31:0] expected,
                              string what);
    logic [31:0] code;
    ring_write(address, data, code);
    if (code !== expected)
      fail($sformatf("%s: write %08h to %04h answered %0d, expected %0d", what, data, address,
                     code, expected));
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read of %04h gives %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // reset points in the crossings
  typedef struct {
    int ring_cycle;
    int clk_cycle;
  } crossing_point_t;

  crossing_point_t crossing_points [$];

  function automatic void add_point(int ring_cycle, int clk_cycle);
    crossing_point_t point;
    point.ring_cycle = ring_cycle;
    point.clk_cycle = clk_cycle;
    crossing_points.push_back(point);
  endfunction

  // All but the ring run load their kernel with clk at a quarter of its rate. A load is
  // about a third of the simulated time otherwise, and its crossing is the ring run's subject,
  // which loads at the full rate.
  task automatic kernel_load(string name, bit slow = 1'b1);
    load_kernel_file(name);
    while (request_queue.size() > 0)
      @(posedge ring_clk);
    kernel_index = 0;
    kernel_retries = 0;
    kernel_total_retries = 0;
    clk_slow = slow;
    ring_mode = RING_KERNEL;
    while (kernel_index < KERNEL_WRITES)
      @(posedge ring_clk);
    ring_mode = RING_QUEUE;
    @(posedge ring_clk);
    clk_slow = 1'b0;
    $display("kernel %s loaded: %0d writes, %0d retries, ring cycle %0d%s", name, KERNEL_WRITES,
             kernel_total_retries, ring_tick, slow ? ", clk slowed" : "");
  endtask

  // single kernel write, retried until it is answered DONE
  task automatic kernel_write(int index, logic [31:0] data, int tries = 40);
    logic [31:0] code;
    for (int attempt = 0; attempt < tries; attempt++) begin
      ring_write(KERNEL + 16'(index), data, code);
      if (code == DONE)
        return;
    end
    fail($sformatf("kernel write %0d never answered DONE", index));
  endtask

  task automatic poll_start(logic [15:0] first, logic [15:0] second);
    poll_addresses.delete();
    poll_addresses.push_back(first);
    poll_addresses.push_back(second);
    poll_next = 0;
    iteration_seen_cycle.delete();
    ring_mode = RING_POLL;
  endtask

  task automatic poll_stop();
    ring_mode = RING_QUEUE;
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  //--------------------------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------------------------

  // rst_n changes 100 ps after a rising clk edge, so never between a sample and its edge
  task automatic core_reset_assert();
    @(posedge clk);
    #100ps rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #100ps rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int clocks = 0);
    if (clocks == 0)
      clocks = reset_clocks;
    core_reset_assert();
    repeat (clocks - 1) @(posedge clk);
    core_reset_release();
  endtask

  // ring_rst_n changes 2.5 ns after a rising ring_clk edge
  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #2.5ns ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #2.5ns ring_rst_n = 1'b1;
  endtask

  // ring reset of the minimum length, falling while a read's answer is on ring_out; four writes
  // at edges 1 to 4 must be lost and a read at edge 5 must find MAP_SIZE at its reset value
  typedef enum int {RING_RESET_IN_FLIGHT, RING_RESET_NEXT_EDGE, RING_RESET_NOW} ring_reset_when_t;

  task automatic ring_reset_pulse(ring_reset_when_t when = RING_RESET_IN_FLIGHT);
    int ids [5];
    int flight_id;
    bit lost;
    logic [31:0] data;
    realtime fall;
    case (when)
      RING_RESET_IN_FLIGHT: begin
        flight_id = ring_push(1'b0, STATUS, 32'h0);
        while (!drive_tick.exists(flight_id))
          @(posedge ring_clk);
        @(posedge ring_clk);
        #2.5ns ring_rst_n = 1'b0;
      end
      RING_RESET_NEXT_EDGE: ring_reset_assert();
      default: #100ps ring_rst_n = 1'b0;
    endcase
    fall = $realtime;
    credit_uncertain = start_credits > 0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #2.5ns;
    if ($realtime - fall < RING_RESET_CYCLES * 10ns) begin
      @(posedge ring_clk);
      #2.5ns;
    end
    for (int i = 0; i < 4; i++)
      ids[i] = ring_push(1'b1, MAP_SIZE, 32'h0);
    ids[4] = ring_push(1'b0, MAP_SIZE, 32'h0);
    ring_rst_n = 1'b1;
    for (int i = 0; i < 4; i++) begin
      ring_wait(ids[i], lost, data);
      if (!lost)
        fail($sformatf("ring beat at edge %0d after the ring reset was taken", i + 1));
    end
    ring_wait(ids[4], lost, data);
    if (lost)
      fail("ring beat at edge 5 after the ring reset was lost");
    else if (data !== 32'h3)
      fail($sformatf("MAP_SIZE reads %0d at edge 5 after a ring reset, expected its reset value 3",
                     data));
  endtask

  // both resets at power-up or later: rst_n falls first and rises last
  task automatic both_resets_pulse();
    core_reset_assert();
    ring_reset_assert();
    credit_uncertain = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #2.5ns ring_rst_n = 1'b1;
    if (($realtime - core_reset_fall_time) < reset_clocks * period_ps * 1ps)
      repeat (reset_clocks) @(posedge clk);
    core_reset_release();
    wait_ring_open();
  endtask

  // reset point in a crossing: j clk edges after the ring edge k + 1 cycles after the one that
  // took the request (k = -1 is that edge itself, k = 0 the edge at which its answer leaves)
  task automatic wait_crossing_point(int id, int k, int j);
    while (!drive_tick.exists(id))
      @(posedge ring_clk);
    while (ring_tick < drive_tick[id] + 1 + k)
      @(posedge ring_clk);
    @(posedge ring_clk);
    repeat (j) @(posedge clk);
  endtask

  // the next beat pushed is taken at edge 5, or later if the reset is already older
  task automatic wait_ring_open();
    #1ps;
    while (ring_edges < RING_FIRST_EDGE - 1) begin
      @(posedge ring_clk);
      #1ps;
    end
  endtask

  task automatic power_up();
    // judge no output before the reset pins have fallen
    #1ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checks_on = 1'b1;
    #1ps;
    if (shot_ready !== 1'b0 || dose_valid !== 1'b0 || ring_out_valid !== 1'b0)
      fail("handshake outputs not low 1 ps after both resets fell at power-up");
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #2.5ns ring_rst_n = 1'b1;
    core_reset_release();
    wait_ring_open();
  endtask

  // wait for the ring side to see the core out of reset
  task automatic wait_core_ready(int limit = 40);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      ring_read(STATUS, status);
      if (status[CORE_RESET_BIT] === 1'b0 && status[BUSY_BIT] === 1'b0
          && status[KERNEL_PENDING_BIT] === 1'b0 && status[START_PENDING_BIT] === 1'b0)
        return;
    end
    fail($sformatf("STATUS still %02h %0d reads after a reset", status, limit));
  endtask

  //--------------------------------------------------------------------------------------------
  // Frames
  //--------------------------------------------------------------------------------------------

  task automatic configure(logic [31:0] map_size_override = 32'hffff_ffff);
    write_expect(MAP_SIZE, map_size_override != 32'hffff_ffff ? map_size_override : case_config[0],
                 DONE, "configure");
    write_expect(DENSITY_SHIFT, case_config[1], DONE, "configure");
    write_expect(INITIAL_DOSE, case_config[2], DONE, "configure");
    write_expect(TARGET, case_config[3], DONE, "configure");
    write_expect(GAIN, case_config[4], DONE, "configure");
    write_expect(THRESHOLD, case_config[5], DONE, "configure");
    write_expect(ITERATION_LIMIT, case_config[6], DONE, "configure");
  endtask

  task automatic prepare_frame(string name);
    load_case(name);
    frame_loaded = 1'b1;
  endtask

  // START, with a STATUS read in the very next ring cycle; retried while refused by a reset
  task automatic start_frame(int tries = 1);
    int start_id;
    int status_id;
    bit lost;
    logic [31:0] code;
    logic [31:0] status;
    for (int attempt = 0; attempt < tries; attempt++) begin
      start_id = ring_push(1'b1, CONTROL, 32'h1);
      status_id = ring_push(1'b0, STATUS, 32'h0);
      ring_wait(start_id, lost, code);
      ring_wait(status_id, lost, status);
      if (code == DONE) begin
        if (status[BUSY_BIT] !== 1'b1 || status[CONVERGED_BIT] !== 1'b0)
          fail($sformatf("STATUS in the cycle after an accepted START reads %02h", status));
        return;
      end
      if (code == RETRY || (code == REFUSED && attempt + 1 < tries))
        continue;
      fail($sformatf("START answered %0d", code));
      return;
    end
    fail($sformatf("START not accepted in %0d tries", tries));
  endtask

  // A START at every ring edge, each as soon as the queue ahead of it has left, until one is
  // answered DONE. Before it each is REFUSED (core in reset) or, where a ring reset may have
  // left START_PENDING set, RETRY; the STARTs still in flight behind it are REFUSED.
  task automatic start_every_edge(string what, bit retry_allowed, int limit = 40);
    int ids [$];
    bit lost;
    bit accepted;
    logic [31:0] code;
    int done_at;
    accepted = 1'b0;
    while (request_queue.size() > 0)
      @(posedge ring_clk);
    while (!accepted && ids.size() < limit) begin
      ids.push_back(ring_push(1'b1, CONTROL, 32'h1));
      @(posedge ring_clk);
      foreach (ids[i])
        if (answer_seen.exists(ids[i]) && !answer_lost.exists(ids[i]) && answer_data[ids[i]] == DONE)
          accepted = 1'b1;
    end
    done_at = -1;
    foreach (ids[i]) begin
      ring_wait(ids[i], lost, code);
      if (lost)
        fail($sformatf("START %0d at every ring edge %s lost", i, what));
      else if (code == DONE && done_at < 0)
        done_at = i;
      else if (code != REFUSED && !(code == RETRY && retry_allowed && done_at < 0))
        fail($sformatf("START %0d at every ring edge %s answered %0d", i, what, code));
    end
    if (done_at < 0)
      fail($sformatf("no START answered DONE in %0d ring cycles %s", ids.size(), what));
    else
      $display("START at every ring edge %s: DONE at ring edge %0d after the release, %0d before it not DONE",
               what, drive_tick[ids[done_at]] - release_tick + 1, done_at);
  endtask

  // core reset of the minimum length, the STARTs beginning 40 ns into it
  task automatic start_after_core_reset();
    fork
      core_reset_pulse();
    join_none
    wait (rst_n === 1'b0);
    #(RESET_MIN_NS * 1ns);
    @(posedge ring_clk);
    fork
      begin
        wait (rst_n === 1'b1);
        @(posedge ring_clk);
        release_tick = ring_tick;
      end
    join_none
    start_every_edge("after a core reset", 1'b0);
  endtask

  task automatic wait_frame_done(longint limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (frame_state != IDLE) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%s: frame not done after %0d cycles (state %s, shots %0d of %0d, beats %0d of %0d)",
                       case_name, limit_cycles, frame_state.name(), shot_next, expected_taken,
                       beat_next, beat_count));
        finish_run();
      end
    end
  endtask

  task automatic wait_frame_open(longint limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (frame_state == IDLE) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%s: shot_ready did not rise within %0d cycles of the START", case_name,
                       limit_cycles));
        finish_run();
      end
    end
  endtask

  // STATUS until BUSY falls, then the final copies of the core's status
  task automatic check_final_status();
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      ring_read(STATUS, status);
      reads++;
    end while (status[BUSY_BIT] === 1'b1 && reads < 40);
    if (status[BUSY_BIT] !== 1'b0) begin
      fail($sformatf("%s: BUSY still 1 %0d reads after the last dose beat", case_name, reads));
      return;
    end
    if (status[CONVERGED_BIT] !== case_status[2][0])
      fail($sformatf("%s: CONVERGED %0d, expected %0d", case_name, status[CONVERGED_BIT],
                     case_status[2][0]));
    read_expect(ITERATIONS, case_status[0], {case_name, " ITERATIONS"});
    read_expect(LAST_CHANGE, case_status[1], {case_name, " LAST_CHANGE"});
    read_expect(DROPPED, case_status[3], {case_name, " DROPPED"});
    read_expect(CLAMPED, case_status[4], {case_name, " CLAMPED"});
  endtask

  task automatic run_frame(string name, longint limit_cycles = 200000);
    prepare_frame(name);
    configure();
    start_frame();
    wait_frame_open(2000);
    wait_frame_done(limit_cycles);
    check_final_status();
    $display("frame %s done: %0d shots, %0d beats, intake %0d to %0d, first beat offered %0d, last beat %0d",
             name, shot_next, beat_next, first_shot_cycle, end_shot_cycle, first_valid_cycle,
             last_beat_cycle);
  endtask

  // Status figures during a frame. Reads of ITERATIONS on both sides of a group that agree
  // pin the iteration whose figures the others must show. Reading starts only once the copy
  // lag has passed after the frame opened, because until then the last frame's figures may show.
  bit figures_stop = 1'b0;
  bit figures_running = 1'b0;

  task automatic watch_figures();
    logic [15:0] addresses [6];
    logic [31:0] values [6];
    int ids [6];
    bit lost;
    bit any_lost;
    int iterations;
    int last_seen;
    int done_before;
    bit seen [int];
    figures_running = 1'b1;
    addresses = '{ITERATIONS, LAST_CHANGE, CLAMPED, DROPPED, STATUS, ITERATIONS};
    last_seen = 0;
    iterations = int'(case_status[0]);
    wait_frame_open(2000);
    ring_idle(STATUS_LAG_LIMIT + 1);
    while (!figures_stop) begin
      done_before = frames_done;
      for (int i = 0; i < 6; i++)
        ids[i] = ring_push(1'b0, addresses[i], 32'h0);
      any_lost = 1'b0;
      for (int i = 0; i < 6; i++) begin
        ring_wait(ids[i], lost, values[i]);
        any_lost |= lost;
      end
      if (any_lost)
        continue;
      if (int'(values[5]) < last_seen || int'(values[0]) > int'(values[5]))
        fail($sformatf("%s: ITERATIONS went back from %0d to %0d", case_name, last_seen, values[5]));
      last_seen = int'(values[5]);
      if (values[0] == values[5]) begin
        int k;
        logic [15:0] change;
        logic [15:0] clamped;
        k = int'(values[0]);
        if (k > iterations) begin
          fail($sformatf("%s: ITERATIONS reads %0d in a frame of %0d", case_name, k, iterations));
        end
        else begin
          change = k == 0 ? 16'd0 : history_change[k - 1];
          clamped = k == 0 ? 16'd0 : history_clamped[k - 1];
          if (values[1] !== 32'(change) || values[2] !== 32'(clamped))
            fail($sformatf("%s: with ITERATIONS %0d, LAST_CHANGE %0d and CLAMPED %0d read, expected %0d and %0d",
                           case_name, k, values[1], values[2], change, clamped));
          if (k > 0 && values[3] !== case_status[3])
            fail($sformatf("%s: DROPPED %0d after the intake, expected %0d", case_name, values[3],
                           case_status[3]));
          // the frame may have ended while the group was read
          if (frames_done == done_before
              && (values[4][BUSY_BIT] !== 1'b1 || values[4][CONVERGED_BIT] !== 1'b0))
            fail($sformatf("%s: STATUS %02h in iteration %0d", case_name, values[4], k));
          seen[k] = 1'b1;
        end
      end
      ring_idle(random_below(6));
    end
    for (int k = 0; k <= iterations; k++)
      if (!seen.exists(k))
        fail($sformatf("%s: the figures of iteration %0d were never read", case_name, k));
    figures_running = 1'b0;
  endtask

  // Hold the first dose beat, and read the figures once the copy lag has passed: the last
  // dose pass is over before the readout begins, so they must be final while BUSY is still 1.
  task automatic check_status_lag();
    realtime offered;
    ready_mode_t saved;
    saved = ready_mode;
    while (frame_state == INTAKE)
      @(posedge clk);
    ready_mode = READY_NEVER;
    while (dose_valid !== 1'b1)
      @(negedge clk);
    offered = $realtime;
    while ($realtime < offered + (STATUS_LAG_LIMIT + 1) * 10ns)
      @(posedge ring_clk);
    read_expect(ITERATIONS, case_status[0], {case_name, " ITERATIONS at the readout"});
    read_expect(LAST_CHANGE, case_status[1], {case_name, " LAST_CHANGE at the readout"});
    read_expect(CLAMPED, case_status[4], {case_name, " CLAMPED at the readout"});
    read_expect(DROPPED, case_status[3], {case_name, " DROPPED at the readout"});
    if (beat_next != 0)
      fail("a dose beat was taken while the port was held");
    ready_mode = saved;
  endtask

  task automatic run_frame_watched(string name, longint limit_cycles = 400000);
    prepare_frame(name);
    configure();
    start_frame();
    figures_stop = 1'b0;
    fork
      watch_figures();
    join_none
    #0;
    wait_frame_open(2000);
    check_status_lag();
    wait_frame_done(limit_cycles);
    figures_stop = 1'b1;
    while (figures_running)
      @(posedge ring_clk);
    check_final_status();
    $display("frame %s done with its figures read in every iteration: %0d shots, %0d beats", name,
             shot_next, beat_next);
  endtask

  // watch that no frame opens and no beat leaves for a while
  task automatic expect_quiet(int ring_cycles, string what);
    int opened;
    opened = frames_opened;
    repeat (ring_cycles) @(posedge ring_clk);
    if (frames_opened != opened)
      fail($sformatf("%s: a frame opened", what));
  endtask

  //--------------------------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------------------------

  task automatic test_workload();
    longint intake_cycles;
    int shots;
    power_up();
    kernel_load("gauss");
    shot_poison = 1'b0;
    prepare_frame("workload");
    configure();
    start_frame();
    poll_start(ITERATIONS, STATUS);
    wait_frame_open(2000);
    wait_frame_done(400000);
    poll_stop();
    check_final_status();

    shots = shot_next;
    intake_cycles = end_shot_cycle - first_shot_cycle + 1;
    $display("FIGURE intake_shots %0d", shots);
    $display("FIGURE intake_cycles %0d", intake_cycles);
    if (real'(shots) / real'(intake_cycles) < 0.99)
      fail($sformatf("intake took %0d shots in %0d cycles, under 99%%", shots, intake_cycles));
    if (!iteration_seen_cycle.exists(1) || !iteration_seen_cycle.exists(2)) begin
      fail("ITERATIONS never read 1 and 2 during the workload");
    end
    else begin
      $display("FIGURE iteration_cycles %0d", iteration_seen_cycle[2] - iteration_seen_cycle[1]);
      $display("FIGURE first_iteration_cycles %0d", iteration_seen_cycle[1] - end_shot_cycle);
    end
    $display("FIGURE readout_cycles %0d", last_beat_cycle - first_valid_cycle + 1);
    $display("FIGURE frame_cycles %0d", last_beat_cycle - first_shot_cycle + 1);
  endtask

  task automatic test_accumulate();
    power_up();
    kernel_load("flat");
    shot_poison = 1'b1;
    run_frame("accumulate");

    // the same records with bubbles and a source that holds its record
    shot_gap_percent = 30;
    shot_poison = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    run_frame("accumulate");
  endtask

  task automatic test_sizes();
    power_up();
    kernel_load("gauss");
    run_frame("sizes_0");
    shot_gap_percent = 10;
    run_frame("sizes_1");
    shot_gap_percent = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    run_frame("sizes_2");

    // one tile whose row pass stays under 32 in magnitude
    run_frame("faint");
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] code;
    int ids [$];
    bit lost;
    logic [RING_BITS-1:0] beat;
    logic [31:0] values [0:6];
    logic [15:0] addresses [0:6];

    power_up();

    // reset values, unused and write-only addresses
    read_expect(MAP_SIZE, 3, "reset value");
    read_expect(DENSITY_SHIFT, 0, "reset value");
    read_expect(INITIAL_DOSE, 0, "reset value");
    read_expect(TARGET, 0, "reset value");
    read_expect(GAIN, 0, "reset value");
    read_expect(THRESHOLD, 0, "reset value");
    read_expect(ITERATION_LIMIT, 1, "reset value");
    wait_core_ready();
    read_expect(STATUS, 0, "reset value");
    read_expect(ITERATIONS, 0, "reset value");
    read_expect(LAST_CHANGE, 0, "reset value");
    read_expect(DROPPED, 0, "reset value");
    read_expect(CLAMPED, 0, "reset value");
    read_expect(CONTROL, 0, "write-only CONTROL");
    read_expect(KERNEL + 16'd7, 0, "write-only KERNEL");
    read_expect(16'h1008, 0, "unused address");
    read_expect(16'h1fff, 0, "unused address");

    // every configuration register, written with ones and random data, back to back
    addresses = '{MAP_SIZE, DENSITY_SHIFT, INITIAL_DOSE, TARGET, GAIN, THRESHOLD, ITERATION_LIMIT};
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 0; i < 7; i++) begin
        values[i] = pass == 0 ? 32'hffff_ffff : random_next();
        ids.push_back(ring_push(1'b1, addresses[i], values[i]));
      end
      for (int i = 0; i < 7; i++)
        ids.push_back(ring_push(1'b0, addresses[i], 32'h0));
      for (int i = 0; i < 14; i++) begin
        ring_wait(ids[i], lost, value);
        if (i < 7 && value !== DONE)
          fail($sformatf("write of %04h answered %0d", addresses[i], value));
        if (i >= 7 && value !== (values[i - 7] & read_mask(addresses[i - 7])))
          fail($sformatf("%04h reads %08h after writing %08h", addresses[i - 7], value,
                         values[i - 7]));
      end
      ids.delete();
    end

    // writes to read-only and unused addresses change nothing
    write_expect(STATUS, 32'hffff_ffff, DONE, "read-only STATUS");
    write_expect(ITERATIONS, 32'h55, DONE, "read-only ITERATIONS");
    write_expect(DROPPED, 32'h55, DONE, "read-only DROPPED");
    write_expect(16'h100f, 32'h1234, DONE, "unused address");
    write_expect(CONTROL, 32'h0, DONE, "START with bit 0 clear");
    read_expect(STATUS, 0, "after writes to read-only registers");
    read_expect(ITERATIONS, 0, "after writes to read-only registers");
    read_expect(DROPPED, 0, "after writes to read-only registers");
    expect_quiet(30, "START with bit 0 clear");

    // foreign beats and answers pass unchanged, interleaved with requests at full rate
    for (int i = 0; i < 60; i++) begin
      case (i % 6)
        0: beat = {2'b00, 16'h0fff, random_next()};
        1: beat = {2'b10, 16'h2000, random_next()};
        2: beat = {1'b1, 1'b1, CONTROL, 32'h1};
        3: beat = {1'b0, 1'b1, 16'h1000 + 16'(random_below(4096)), random_next()};
        4: beat = {2'b00, MAP_SIZE, 32'h0};
        default: beat = {1'(random_below(2)), 1'b0, 16'(random_next() | 16'h2000), random_next()};
      endcase
      ids.push_back(ring_push(beat[49], beat[47:32], beat[31:0], beat[48]));
    end
    foreach (ids[i]) begin
      ring_wait(ids[i], lost, value);
      if (lost)
        fail("beat lost in the pass-through burst");
    end
    ids.delete();
    expect_quiet(20, "answer beat to CONTROL passed on");

    // the intended kernel, back to back with retries
    kernel_load("ring", 1'b0);

    // A core reset may drop a kernel write that is still crossing, so the last one must land first.
    wait_core_ready();

    // core reset: START and kernel writes refused while CORE_RESET reads 1
    fork
      core_reset_pulse(reset_clocks * 8);
    join_none
    begin
      int reads;
      reads = 0;
      do begin
        ring_read(STATUS, value);
        reads++;
      end while (value[CORE_RESET_BIT] !== 1'b1 && reads < 6);
      if (value[CORE_RESET_BIT] !== 1'b1)
        fail("CORE_RESET never read 1 during a core reset");
      else begin
        write_expect(KERNEL + 16'd0, ~kernel_words[0], REFUSED, "kernel write in core reset");
        write_expect(KERNEL + 16'd300, ~kernel_words[300], REFUSED, "kernel write in core reset");
        write_expect(CONTROL, 32'h1, REFUSED, "START in core reset");
      end
    end
    wait (rst_n === 1'b1);
    wait_core_ready();

    // START, then a kernel write, a STATUS read, a START and new configuration back to back
    prepare_frame("ring");
    configure();
    ids.push_back(ring_push(1'b1, CONTROL, 32'h1));
    ids.push_back(ring_push(1'b1, KERNEL + 16'd1, ~kernel_words[1]));
    ids.push_back(ring_push(1'b0, STATUS, 32'h0));
    ids.push_back(ring_push(1'b1, CONTROL, 32'h1));
    ids.push_back(ring_push(1'b1, INITIAL_DOSE, 32'h1234));
    ids.push_back(ring_push(1'b1, GAIN, 32'h0));
    ids.push_back(ring_push(1'b1, MAP_SIZE, 32'h2));
    ids.push_back(ring_push(1'b0, STATUS, 32'h0));
    foreach (ids[i]) begin
      ring_wait(ids[i], lost, value);
      case (i)
        0: if (value !== DONE) fail($sformatf("START answered %0d", value));
        1: if (value !== REFUSED) fail($sformatf("kernel write after a START answered %0d", value));
        2, 7: if (value[BUSY_BIT] !== 1'b1 || value[CONVERGED_BIT] !== 1'b0)
          fail($sformatf("STATUS after an accepted START reads %02h", value));
        3: if (value !== REFUSED) fail($sformatf("START while busy answered %0d", value));
        default: if (value !== DONE) fail($sformatf("configuration write answered %0d", value));
      endcase
    end
    ids.delete();

    // refused kernel writes and STARTs in every phase of the frame, up to its last beats
    wait_frame_open(2000);
    while (frame_state != IDLE && beat_next < beat_count - 300) begin
      int index;
      index = random_below(KERNEL_WRITES);
      write_expect(KERNEL + 16'(index), ~kernel_words[index], REFUSED, "kernel write during a frame");
      write_expect(CONTROL, 32'h1, REFUSED, "START during a frame");
      ring_idle(random_below(100));
    end
    wait_frame_done(100000);
    check_final_status();
    read_expect(INITIAL_DOSE, 32'h1234, "configuration written during the frame");
    read_expect(MAP_SIZE, 32'h2, "configuration written during the frame");
    $display("frame ring done: %0d beats", beat_next);

    // the kernel survived every refused write: run the frame again
    run_frame("ring");
  endtask

  task automatic test_backpressure();
    power_up();
    kernel_load("gauss");
    ready_mode = READY_MIXED;
    run_frame("backpressure");
    ready_mode = READY_RANDOM;
    ready_percent = 3;
    shot_gap_percent = 50;
    run_frame("backpressure");
  endtask

  // rst_n alone in each phase of a frame and in each ring cycle of the two crossings
  task automatic test_core_reset();
    logic [31:0] value;
    int id;
    int index;
    bit lost;

    power_up();
    kernel_load("gauss");
    prepare_frame("core_reset");
    configure();

    // mid-intake
    start_frame();
    wait_frame_open(2000);
    while (shot_next < 700)
      @(posedge clk);
    core_reset_pulse();
    wait_core_ready();
    read_expect(ITERATIONS, 0, "status after a core reset in intake");
    read_expect(DROPPED, 0, "status after a core reset in intake");
    expect_quiet(40, "core reset in intake");

    // START in the first ring cycle that takes one after a reset, with the release swept over
    // a ring period in clk cycles; each reset cuts off the frame before it after its first shots
    for (int offset = 0; offset < 14; offset++) begin
      @(posedge ring_clk);
      repeat (offset) @(posedge clk);
      start_after_core_reset();
      wait_frame_open(2000);
      while (shot_next < 16)
        @(posedge clk);
    end

    // mid-iteration
    while (frame_state == INTAKE)
      @(posedge clk);
    repeat (3000) @(posedge clk);
    if (beat_next != 0)
      fail("dose beats before the iterations could have ended");
    core_reset_pulse();
    wait_core_ready();
    read_expect(ITERATIONS, 0, "status after a core reset in the iterations");
    read_expect(LAST_CHANGE, 0, "status after a core reset in the iterations");
    expect_quiet(40, "core reset in the iterations");

    // mid-readout, with dose_valid held high by a stall
    start_frame(60);
    wait_frame_open(2000);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    while (beat_next < 150)
      @(posedge clk);
    ready_mode = READY_NEVER;
    repeat (20) @(posedge clk);
    if (dose_valid !== 1'b1)
      fail("dose_valid low during a readout stall");
    core_reset_pulse();
    ready_mode = READY_ALWAYS;
    wait_core_ready();
    read_expect(ITERATIONS, 0, "status after a core reset in the readout");
    read_expect(CLAMPED, 0, "status after a core reset in the readout");
    expect_quiet(40, "core reset in the readout");

    // each clk cycle of the ring cycle that takes the START, then each later ring cycle
    crossing_points.delete();
    for (int j = 0; j < 14; j++)
      add_point(-1, j);
    for (int k = 0; k <= 9; k++)
      add_point(k, 0);
    for (int j = 4; j < 14; j += 4)
      add_point(2, j);
    foreach (crossing_points[p]) begin
      int opened;
      int k;
      int j;
      k = crossing_points[p].ring_cycle;
      j = crossing_points[p].clk_cycle;
      opened = frames_opened;
      id = ring_push(1'b1, CONTROL, 32'h1);
      wait_crossing_point(id, k, j);
      core_reset_pulse();
      $display("core reset at ring cycle %0d, clk cycle %0d of the start crossing: %s", k, j,
               frames_opened != opened ? "the frame had opened" : "no frame had opened");
      ring_wait(id, lost, value);
      if (value !== DONE)
        fail($sformatf("START before a core reset at crossing cycle %0d answered %0d", k, value));
      wait_core_ready();
      expect_quiet(30, $sformatf("core reset at ring cycle %0d, clk cycle %0d of the start crossing",
                                 k, j));
      ring_read(STATUS, value);
      if (value !== 0)
        fail($sformatf("STATUS %02h after a core reset in cycle %0d of the start crossing", value, k));
    end

    // the same points of the kernel crossing, with a wrong value that is then written again
    foreach (crossing_points[p]) begin
      int k;
      int j;
      k = crossing_points[p].ring_cycle;
      j = crossing_points[p].clk_cycle;
      index = (p + 1) * 53 % KERNEL_WRITES;
      id = ring_push(1'b1, KERNEL + 16'(index), ~kernel_words[index]);
      wait_crossing_point(id, k, j);
      core_reset_pulse();
      ring_wait(id, lost, value);
      if (value !== DONE)
        fail($sformatf("kernel write before a core reset answered %0d", value));
      wait_core_ready();
      kernel_write(index, kernel_words[index]);
      expect_quiet(10, "core reset in the kernel crossing");
    end

    // a clean frame with the intended kernel, its START in the first cycle that takes one
    $display("kernel writes rewritten after core resets at %0d points of their crossing",
             crossing_points.size());
    core_reset_pulse();
    start_frame(60);
    wait_frame_open(2000);
    wait_frame_done(100000);
    check_final_status();
    $display("frame core_reset done: %0d beats", beat_next);
  endtask

  // ring_rst_n alone in each phase of a frame and in each ring cycle of the crossings
  task automatic test_ring_reset();
    logic [31:0] value;
    int id;
    int index;
    bit lost;

    power_up();
    kernel_load("gauss");
    prepare_frame("ring_reset");
    configure();
    start_frame();
    wait_frame_open(2000);

    // in intake, in the iterations and in the readout: the frame goes on
    while (shot_next < 500)
      @(posedge clk);
    ring_reset_pulse();
    read_expect(DENSITY_SHIFT, 0, "configuration after a ring reset");
    read_expect(INITIAL_DOSE, 0, "configuration after a ring reset");
    read_expect(ITERATION_LIMIT, 1, "configuration after a ring reset");
    while (frame_state == INTAKE)
      @(posedge clk);
    repeat (2000) @(posedge clk);
    ring_reset_pulse();
    ring_idle(STATUS_LAG + 2);
    ring_read(STATUS, value);
    if (frame_state == WORK && value[BUSY_BIT] !== 1'b1)
      fail($sformatf("STATUS reads %02h after a ring reset while the frame runs", value));
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    while (beat_next < 200 && frame_state != IDLE)
      @(posedge clk);
    ring_reset_pulse();
    wait_frame_done(100000);
    ready_mode = READY_ALWAYS;
    check_final_status();
    $display("frame ring_reset done across three ring resets: %0d beats", beat_next);

    // points of the start crossing: before its answer leaves the START must not act, later it
    // acts once or not at all
    crossing_points.delete();
    add_point(-1, 0);
    add_point(-1, 6);
    add_point(-1, 12);
    add_point(0, 0);
    add_point(0, 6);
    for (int k = 1; k <= 6; k++)
      add_point(k, 0);
    foreach (crossing_points[p]) begin
      int k;
      int j;
      k = crossing_points[p].ring_cycle;
      j = crossing_points[p].clk_cycle;
      configure();
      id = ring_push(1'b1, CONTROL, 32'h1);
      wait_crossing_point(id, k, j);
      ring_reset_pulse(RING_RESET_NOW);
      ring_wait(id, lost, value);
      if (!lost && value !== DONE)
        fail($sformatf("START before a ring reset answered %0d", value));
      ring_idle(RING_RESET_CYCLES + 2);
      if (frame_state != IDLE) begin
        $display("ring reset at ring cycle %0d, clk cycle %0d of the start crossing: the frame runs",
                 k, j);
        if (k == -1)
          fail($sformatf("a START cut off by a ring reset %0d clk cycles after its edge acted, before its answer left",
                         j));
        wait_frame_done(100000);
        check_final_status();
      end
      else begin
        $display("ring reset at ring cycle %0d, clk cycle %0d of the start crossing: no frame", k, j);
      end
      wait_core_ready();
      expect_quiet(20, $sformatf("ring reset in cycle %0d of the start crossing", k));
    end

    // the same points of the kernel crossing: a wrong value that is written again once its
    // answer has left, and left alone before, where it must not act
    foreach (crossing_points[p]) begin
      int k;
      int j;
      k = crossing_points[p].ring_cycle;
      j = crossing_points[p].clk_cycle;
      index = (p + 2) * 67 % KERNEL_WRITES;
      id = ring_push(1'b1, KERNEL + 16'(index), ~kernel_words[index]);
      wait_crossing_point(id, k, j);
      ring_reset_pulse(RING_RESET_NOW);
      wait_core_ready();
      if (k >= 0)
        kernel_write(index, kernel_words[index]);
      else
        $display("kernel write %0d cut off by a ring reset %0d clk cycles after its edge is left as it was",
                 index, j);
    end

    run_frame("ring_reset");
  endtask

  // STATUS at every ring edge from edge 8 after a ring reset until BUSY reads 0, or until
  // stop_cycles into the iterations. While BUSY reads 1 CONVERGED must read 0, and BUSY must not
  // fall before the last dose factor is taken.
  localparam int STATUS_FIRST_EDGE = 8;
  localparam int BUSY_FALL_EDGES = 11;
  localparam int ITERATION_RESET_CYCLES = 2000;

  task automatic poll_status(string what, int stop_cycles = -1);
    int ids [$];
    realtime sample_times [$];
    int done_before;
    int previous_tick;
    int reads;
    int busy_edges;
    int early_reads;
    int bad_reads;
    int bad_edge;
    realtime bad_time;
    logic [31:0] bad_status;
    bit stop;
    longint deadline;

    done_before = frames_done;
    deadline = cycle + 200000;
    previous_tick = release_tick + STATUS_FIRST_EDGE - 2;
    reads = 0;
    busy_edges = 0;
    early_reads = 0;
    bad_reads = 0;
    stop = 1'b0;
    status_polled = 1'b1;
    while (!stop || ids.size() > 0) begin
      if (stop_cycles >= 0 && frame_state == WORK && cycle >= end_shot_cycle + stop_cycles)
        stop = 1'b1;
      // pushed at a ring edge with the queue empty, a read is taken at the next edge
      if (!stop) begin
        ids.push_back(ring_push(1'b0, STATUS, 32'h0));
        sample_times.push_back($realtime + 10ns);
      end
      @(posedge ring_clk);

      while (ids.size() > 0 && answer_seen.exists(ids[0])) begin
        int id;
        int ring_edge;
        int after_end;
        bit ended;
        realtime sample_time;
        logic [31:0] status;
        id = ids.pop_front();
        sample_time = sample_times.pop_front();
        ring_edge = drive_tick[id] - release_tick + 1;
        if (drive_tick[id] != previous_tick + 1)
          fail($sformatf("%s: STATUS read taken at ring edge %0d after the ring reset, expected edge %0d",
                         what, ring_edge, previous_tick - release_tick + 2));
        previous_tick = drive_tick[id];
        if (answer_lost.exists(id)) begin
          fail($sformatf("%s: STATUS read at ring edge %0d after the ring reset lost", what, ring_edge));
          continue;
        end
        status = answer_data[id];
        reads++;
        ended = frames_done > done_before && sample_time >= frame_end_time;
        after_end = ended ? int'($ceil((sample_time - frame_end_time) / 10ns)) : 0;

        if ($isunknown(status[CONVERGED_BIT:BUSY_BIT])) begin
          fail($sformatf("%s: STATUS reads %02h at ring edge %0d after the ring reset", what, status,
                         ring_edge));
          stop = 1'b1;
        end
        else if (status[BUSY_BIT]) begin
          if (status[CONVERGED_BIT]) begin
            if (bad_reads == 0) begin
              bad_status = status;
              bad_edge = ring_edge;
              bad_time = sample_time;
            end
            bad_reads++;
          end
          if (ended)
            busy_edges = after_end;
          if (after_end > BUSY_FALL_EDGES) begin
            fail($sformatf("%s: BUSY still reads 1 at ring edge %0d after the last dose factor was taken",
                           what, after_end));
            stop = 1'b1;
          end
        end
        else begin
          if (!ended) begin
            if (early_reads == 0)
              fail($sformatf("%s: STATUS reads 0x%0h at ring edge %0d after the ring reset, BUSY 0 before the last dose factor was taken",
                             what, status, ring_edge));
            early_reads++;
          end
          else if (status[CONVERGED_BIT] !== case_status[2][0]) begin
            fail($sformatf("%s: STATUS reads 0x%0h once BUSY has fallen, CONVERGED %0d expected",
                           what, status, case_status[2][0]));
          end
          stop = 1'b1;
        end
      end

      if (cycle > deadline) begin
        fail($sformatf("%s: BUSY still reads 1 %0d cycles after the ring reset", what, 200000));
        finish_run();
      end
    end
    status_polled = 1'b0;

    if (bad_reads > 0) begin
      wait_frame_done(200000);
      fail($sformatf("%s: STATUS reads 0x%0h while BUSY is 1 (CONVERGED must read 0 until the frame has ended), first at ring edge %0d after the ring reset, %0d ring edges before the last dose factor was taken, %0d such reads",
                     what, bad_status, bad_edge, int'($ceil((frame_end_time - bad_time) / 10ns)),
                     bad_reads));
    end
    if (stop_cycles >= 0)
      $display("%s: STATUS read at %0d ring edges from edge %0d, up to %0d cycles into the iterations",
               what, reads, STATUS_FIRST_EDGE, stop_cycles);
    else
      $display("%s: STATUS read at %0d ring edges from edge %0d, BUSY 1 up to ring edge %0d after the last dose factor",
               what, reads, STATUS_FIRST_EDGE, busy_edges);
  endtask

  // ring reset alone after the frame's first 100 shots, 2,000 cycles into its iterations, or both
  task automatic ring_reset_in_frame(string name, bit in_intake, bit in_iterations);
    prepare_frame(name);
    configure();
    start_frame();
    wait_frame_open(2000);
    if (in_intake) begin
      while (shot_next < 100)
        @(posedge clk);
      ring_reset_pulse();
      poll_status({name, ", ring reset in intake"}, in_iterations ? ITERATION_RESET_CYCLES : -1);
    end
    if (in_iterations) begin
      while (frame_state == INTAKE || cycle < end_shot_cycle + ITERATION_RESET_CYCLES)
        @(posedge clk);
      if (beat_next != 0)
        fail("dose beats before the iterations could have ended");
      ring_reset_pulse();
      poll_status({name, ", ring reset in the iterations"});
    end
    wait_frame_done(100000);
    check_final_status();
  endtask

  // the frame that does not converge takes both ring resets, to keep the run short
  task automatic test_ring_reset_status();
    power_up();
    kernel_load("gauss");
    ring_reset_in_frame("ring_status_converged", 1'b1, 1'b0);
    ring_reset_in_frame("ring_status_converged", 1'b0, 1'b1);
    ring_reset_in_frame("ring_status_limit", 1'b1, 1'b1);
  endtask

  // both resets from whatever state the flops start in, then in the readout
  task automatic test_both_resets();
    logic [31:0] value;
    bit lost;
    int ids [5];

    // power-up at the minimum length, with the first ring beats at edges 1 to 5
    #1ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checks_on = 1'b1;
    #1ps;
    if (shot_ready !== 1'b0 || dose_valid !== 1'b0 || ring_out_valid !== 1'b0)
      fail("handshake outputs not low 1 ps after both resets fell");
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #2.5ns;
    for (int i = 0; i < 4; i++)
      ids[i] = ring_push(1'b1, MAP_SIZE, 32'h0);
    ids[4] = ring_push(1'b0, MAP_SIZE, 32'h0);
    ring_rst_n = 1'b1;
    core_reset_release();
    for (int i = 0; i < 4; i++) begin
      ring_wait(ids[i], lost, value);
      if (!lost)
        fail($sformatf("ring beat at edge %0d after power-up was taken", i + 1));
    end
    ring_wait(ids[4], lost, value);
    if (lost || value !== 32'h3)
      fail("MAP_SIZE not read as 3 at edge 5 after power-up");

    // no handshake output moves on its own
    expect_quiet(60, "after power-up");
    wait_core_ready();
    kernel_load("gauss");
    wait_core_ready();

    // a core reset while idle must leave the kernel store as loaded
    core_reset_pulse();
    wait_core_ready();
    run_frame("both_resets");

    // both together in the readout, then a clean frame
    configure();
    start_frame();
    wait_frame_open(2000);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    while (beat_next < 100)
      @(posedge clk);
    both_resets_pulse();
    ready_mode = READY_ALWAYS;

    // a START at every ring edge from edge 5, taken with the reset configuration, and the
    // frame's first shots; a core reset then ends it
    start_every_edge("after both resets", 1'b1);
    wait_frame_open(2000);
    while (shot_next < 16)
      @(posedge clk);
    core_reset_pulse();
    read_expect(MAP_SIZE, 3, "MAP_SIZE after both resets");
    wait_core_ready();
    read_expect(ITERATIONS, 0, "status after both resets");
    expect_quiet(40, "after both resets and a core reset");
    run_frame("both_resets");
  endtask

  // ring reset alone with the core idle: START and kernel writes before the first status copy
  task automatic ring_reset_retry();
    int ids [8];
    bit lost;
    logic [31:0] value;
    realtime fall;
    ring_reset_assert();
    fall = $realtime;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #2.5ns;
    for (int i = 0; i < 4; i++)
      ids[i] = ring_push(1'b1, MAP_SIZE, 32'h0);
    ids[4] = ring_push(1'b1, CONTROL, 32'h1);
    ids[5] = ring_push(1'b1, KERNEL + 16'd3, kernel_words[3]);
    ids[6] = ring_push(1'b0, STATUS, 32'h0);
    ring_rst_n = 1'b1;
    for (int i = 0; i < 4; i++) begin
      ring_wait(ids[i], lost, value);
      if (!lost)
        fail($sformatf("ring beat at edge %0d after the ring reset was taken", i + 1));
    end
    ring_wait(ids[4], lost, value);
    if (lost || value !== RETRY)
      fail($sformatf("START at edge 5 after a ring reset answered %0d, expected RETRY", value));
    ring_wait(ids[5], lost, value);
    if (lost || value !== RETRY)
      fail($sformatf("kernel write at edge 6 after a ring reset answered %0d, expected RETRY", value));
    ring_wait(ids[6], lost, value);
    if (lost || value[KERNEL_PENDING_BIT] !== 1'b1 || value[START_PENDING_BIT] !== 1'b1)
      fail($sformatf("STATUS at edge 7 after a ring reset reads %02h, expected both pending bits", value));
    expect_quiet(30, "START answered RETRY");
    wait_core_ready();

    // again, with a START at every edge from edge 5 until one is taken, and its first shots
    ring_reset_assert();
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #2.5ns ring_rst_n = 1'b1;
    wait_ring_open();
    start_every_edge("after a ring reset", 1'b1);
    wait_frame_open(2000);
    while (shot_next < 16)
      @(posedge clk);
    core_reset_pulse();
    wait_core_ready();
  endtask

  // figures in every iteration, iteration limit 6, shifts of 40 and 63, DROPPED held at 0xFFFF
  task automatic test_status();
    power_up();
    kernel_load("gauss");
    prepare_frame("status_a");
    ring_reset_retry();
    run_frame_watched("status_a");
    run_frame("status_shift_40");
    run_frame("status_shift_63");
    run_frame_watched("status_dropped");

    // pixels whose dose + delta is exactly -1 clamp to 0 and count in CLAMPED
    run_frame("status_edge");
  endtask

  // a full map whose four dose lanes all clamp, then a kernel that sends data to every
  // exposure word that a tile reaches
  task automatic test_quadrants();
    power_up();
    kernel_load("gauss");
    run_frame_watched("quadrants");
    kernel_load("shift");
    border_resets();
    run_frame("border");
  endtask

  // Core resets in 32 consecutive cycles of the first tile's output pass, while the north-east
  // and south-east engines send words across to the west side. Those words cross in pairs one
  // cycle apart and 32 cycles from pair to pair, so one of the resets falls between the two
  // words of a pair whatever the pass's latency. Each frame is cut off, and the frame after
  // them must be exact.
  localparam longint BORDER_RESET_OFFSET = 9000;
  localparam int BORDER_RESETS = 32;

  task automatic border_resets();
    prepare_frame("border_cut");
    configure();
    for (int i = 0; i < BORDER_RESETS; i++) begin
      start_frame();
      wait_frame_open(2000);
      while (frame_state == INTAKE)
        @(posedge clk);
      while (cycle < end_shot_cycle + BORDER_RESET_OFFSET + i)
        @(posedge clk);
      if (beat_next != 0)
        fail("dose beats before the iterations could have ended");
      core_reset_pulse();
      wait_core_ready();
    end
    $display("border frames cut off by core resets at %0d to %0d cycles after their last shot",
             BORDER_RESET_OFFSET, BORDER_RESET_OFFSET + BORDER_RESETS - 1);
  endtask

  task automatic test_drops();
    power_up();
    kernel_load("gauss");
    run_frame("drops_a");
    run_frame("drops_b");
    shot_poison = 1'b0;
    run_frame("drops_c");
  endtask

  //--------------------------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------------------------

  initial begin
    real watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = seed * 32'h9e37_79b9 + 32'h1234_5677;
    if (random_state == 0)
      random_state = 1;
    reset_clocks = RESET_CLOCKS;
    while (reset_clocks * period_ns < RESET_MIN_NS)
      reset_clocks++;

    case (test_name)
      "workload": watchdog_us = 400;
      "sizes": watchdog_us = 300;
      "core_reset", "ring_reset", "status": watchdog_us = 400;
      "quadrants": watchdog_us = 700;
      default: watchdog_us = 200;
    endcase
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none

    $display("run %s, seed %0d, clk %0d ps, core reset %0d cycles", test_name, seed, period_ps,
             reset_clocks);
    case (test_name)
      "workload": test_workload();
      "accumulate": test_accumulate();
      "sizes": test_sizes();
      "ring": test_ring();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_reset_status": test_ring_reset_status();
      "both_resets": test_both_resets();
      "drops": test_drops();
      "status": test_status();
      "quadrants": test_quadrants();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    ring_idle(4);
    finish_run();
  end

  `include "tb/frame_cycles.svh"

endmodule
