  // Frame schedule. Every frame's latency in clk cycles, from the end-of-frame record to the
  // first dose beat, must equal the figure recorded for it on the RTL. The schedule depends on
  // the map size and the case alone, so a change that only moves a drain, a hold or a queue
  // by a few cycles shows here and nowhere else at the ports. A frame with no recorded figure
  // is reported and not held.
  localparam string FRAME_CYCLES_FILE = "tests/cases/frame_cycles.txt";

  longint expected_latency [string];
  string expected_case [string];
  int frames_timed = 0;

  initial begin : read_frame_cycles
    int file;
    int fields;
    string line;
    string run;
    string name;
    int index;
    longint cycles;
    file = $fopen(FRAME_CYCLES_FILE, "r");
    if (file == 0) begin
      fail($sformatf("no frame schedule file %s", FRAME_CYCLES_FILE));
    end
    else begin
      while (!$feof(file)) begin
        if ($fgets(line, file) == 0)
          break;
        if (line.len() < 2 || line[0] == "#")
          continue;
        fields = $sscanf(line, "%s %d %s %d", run, index, name, cycles);
        if (fields != 4) begin
          fail($sformatf("unreadable line in %s: %s", FRAME_CYCLES_FILE, line));
          continue;
        end
        expected_latency[$sformatf("%s %0d", run, index)] = cycles;
        expected_case[$sformatf("%s %0d", run, index)] = name;
      end
      $fclose(file);
    end
  end

  always @(posedge clk) begin : frame_schedule
    string key;
    longint latency;
    if (frames_done != frames_timed) begin
      frames_timed = frames_done;
      latency = first_valid_cycle - end_shot_cycle;
      key = $sformatf("%s %0d", test_name, frames_done);
      $display("FRAME %s %0d %s %0d", test_name, frames_done, case_name, latency);
      if (!expected_latency.exists(key))
        $display("frame %s (%s) has no recorded latency, not held", key, case_name);
      else if (expected_case[key] != case_name)
        fail($sformatf("frame %s is %s, the schedule file names %s", key, case_name,
                       expected_case[key]));
      else if (latency != expected_latency[key])
        fail($sformatf("frame %s (%s): first dose beat %0d cycles after the end-of-frame record, recorded %0d",
                       key, case_name, latency, expected_latency[key]));
    end
  end
