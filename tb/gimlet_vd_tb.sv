// Gimlet-VD top-level testbench

`timescale 1ns/100fs

module gimlet_vd_tb;

  localparam int DET_LINES = 1 << 17;
  localparam int WORD_LINES = 1 << 16;
  localparam int EXP_LINES = 1 << 17;
  localparam int GROUPS = 127;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int PROGRESS_CYCLES = 10000;
  localparam int MESSAGE_LIMIT = 20;
  localparam int READY_RISE_CYCLES = 16;
  localparam int DET_RESET_READY_EDGES = 4;

  // Inputs change this long after an edge and outputs are read this long
  // before one, so that a netlist without delays sees no race at the edge.
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real SAMPLE_AHEAD_NS = 1.0;

  // Design ports
  logic         clk_det = 1'b0;
  logic         clk_sys = 1'b0;
  logic         rst_det_n;
  logic         rst_sys_n;
  logic         sample_valid;
  logic         sample_start;
  logic [7:0]   sample_a;
  logic [7:0]   sample_b;
  logic         decision_valid;
  logic         decision_start;
  logic         decision_a;
  logic         decision_b;
  logic         decision_no_neighbor;
  logic         stream_valid;
  logic [31:0]  stream_data;
  logic         stream_ready;
  logic [127:0] bus_in_data;
  logic [7:0]   bus_in_ctrl;
  logic [127:0] bus_out_data;
  logic [7:0]   bus_out_ctrl;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  gimlet_vd dut (
    .clk_det              (clk_det),
    .rst_det_n            (rst_det_n),
    .clk_sys              (clk_sys),
    .rst_sys_n            (rst_sys_n),
    .sample_valid         (sample_valid),
    .sample_start         (sample_start),
    .sample_a             (sample_a),
    .sample_b             (sample_b),
    .decision_valid       (decision_valid),
    .decision_start       (decision_start),
    .decision_a           (decision_a),
    .decision_b           (decision_b),
    .decision_no_neighbor (decision_no_neighbor),
    .stream_valid         (stream_valid),
    .stream_data          (stream_data),
    .stream_ready         (stream_ready),
    .bus_in_data          (bus_in_data),
    .bus_in_ctrl          (bus_in_ctrl),
    .bus_out_data         (bus_out_data),
    .bus_out_ctrl         (bus_out_ctrl),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Case files, each entry one bit wider than its line. The top bit is set
  // before loading and must be clear afterwards on every line that the case
  // counts, so that a short or missing file is noticed.
  logic [31:0] info [0:7];
  logic [20:0] det_line [0:DET_LINES-1];
  logic [64:0] word_line [0:WORD_LINES-1];
  logic [44:0] exp_line [0:EXP_LINES-1];
  bit          line_scan [0:DET_LINES-1];
  int          directed_first = -1;

  // Run settings
  string test_name;
  real   period_ns = 13.157;
  int    sys_period_ps = 16000;
  int    sys_phase_ps = 3010;
  int    cycles;
  int    word_count;
  int    exp_count;
  int    window_first;
  int    window_last;
  bit    print_throughput;

  // Observed decisions, by clk_det cycle
  bit       seen_valid [0:DET_LINES-1];
  bit [3:0] seen_flags [0:DET_LINES-1];
  bit       claimed [0:DET_LINES-1];

  // Progress and results
  int  errors = 0;
  int  pairs_seen = 0;
  int  pairs_checked = 0;
  int  words_released = 0;
  int  words_taken = 0;
  int  sys_cycles = 0;
  int  beats_checked = 0;
  int  reset_changes = 0;
  bit  det_armed = 1'b0;
  bit  sys_armed = 1'b0;
  bit  finished = 1'b0;

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    else if (errors == MESSAGE_LIMIT + 1)
      $display("ERROR: further errors are counted but not printed");
  endfunction

  function automatic string flag_text(logic [3:0] flags);
    return $sformatf("start %b no_neighbor %b a %b b %b", flags[3], flags[2], flags[1], flags[0]);
  endfunction

  function automatic logic [3:0] decision_flags();
    return {decision_start, decision_no_neighbor, decision_a, decision_b};
  endfunction

  function automatic bit either_reset();
    return rst_det_n !== 1'b1 || rst_sys_n !== 1'b1;
  endfunction

  // A reset of clk_det alone reaches stream_ready through a clk_sys
  // synchronizer, so words may still be taken at the first
  // DET_RESET_READY_EDGES clk_sys edges after rst_det_n falls: two stages,
  // one edge more where the first resolves late, and the register.
  int det_low_edges = 0;

  function automatic bit stream_held();
    return rst_sys_n !== 1'b1 || (rst_det_n !== 1'b1 && det_low_edges >= DET_RESET_READY_EDGES);
  endfunction

  // Read the case
  task automatic load_case();
    string folder;

    folder = {"tests/cases/", test_name, "/"};
    foreach (info[i])
      info[i] = '0;
    foreach (det_line[i]) begin
      det_line[i] = 21'h100000;
      line_scan[i] = 1'b0;
    end
    foreach (word_line[i])
      word_line[i] = {1'b1, 64'h0};
    foreach (exp_line[i])
      exp_line[i] = {1'b1, 44'h0};
    foreach (seen_valid[i]) begin
      seen_valid[i] = 1'b0;
      seen_flags[i] = 4'h0;
      claimed[i] = 1'b0;
    end

    $readmemh({folder, "info.mem"}, info);
    cycles = info[0];
    word_count = info[1];
    exp_count = info[2];
    window_first = info[3];
    window_last = info[4];
    print_throughput = info[5][0];
    if (cycles < 1 || cycles > DET_LINES - WATCHDOG_CYCLES) begin
      fail($sformatf("%sinfo.mem gives %0d cycles, outside 1 to %0d", folder, cycles, DET_LINES - WATCHDOG_CYCLES));
      return;
    end
    if (word_count > WORD_LINES || exp_count > EXP_LINES) begin
      fail($sformatf("%sinfo.mem gives %0d words and %0d pairs, over the bench's %0d and %0d",
                     folder, word_count, exp_count, WORD_LINES, EXP_LINES));
      return;
    end

    $readmemh({folder, "det.mem"}, det_line);
    if (word_count > 0)
      $readmemh({folder, "words.mem"}, word_line);
    if (exp_count > 0)
      $readmemh({folder, "exp.mem"}, exp_line);

    // Check the line counts
    for (int line = 0; line < cycles; line++)
      if (det_line[line][20] !== 1'b0) begin
        fail($sformatf("det.mem has no valid line %0d of %0d", line, cycles));
        break;
      end
    for (int line = 0; line < word_count; line++)
      if (word_line[line][64] !== 1'b0) begin
        fail($sformatf("words.mem has no valid line %0d of %0d", line, word_count));
        break;
      end
    for (int line = 0; line < exp_count; line++)
      if (exp_line[line][44] !== 1'b0) begin
        fail($sformatf("exp.mem has no valid line %0d of %0d", line, exp_count));
        break;
      end
    if (cycles < DET_LINES && det_line[cycles][20] !== 1'b1)
      fail($sformatf("det.mem holds more than %0d lines", cycles));
    if (word_count < WORD_LINES && word_line[word_count][64] !== 1'b1)
      fail($sformatf("words.mem holds more than %0d lines", word_count));
    if (exp_count < EXP_LINES && exp_line[exp_count][44] !== 1'b1)
      fail($sformatf("exp.mem holds more than %0d lines", exp_count));

    // Check the order of stream words
    for (int line = 1; line < word_count; line++)
      if (word_line[line][63:32] < word_line[line - 1][63:32]) begin
        fail($sformatf("words.mem line %0d is out of cycle order", line));
        break;
      end

    // Check the window
    if (print_throughput && (window_first < 0 || window_last <= window_first || window_last > cycles))
      fail($sformatf("info.mem gives the window %0d to %0d in a run of %0d cycles", window_first, window_last, cycles));
  endtask

  // Earliest stream_ready after rst_sys_n
  // The link handshake bounds how soon stream_ready can rise once rst_sys_n
  // ends: two clk_sys edges in the reset synchronizer (none in scan_mode),
  // one to raise the alive flag, two clk_det edges to carry it over, two
  // clk_sys edges to echo it back, one to complete the handshake and one for
  // the stream_ready register. Crossings resolve at their first edge in
  // simulation, so a rise before that point means a lost stage. In the
  // directed sequence, where clk_det is up and no transfer is in flight, a
  // pulse of rst_sys_n alone must give exactly that rise.
  bit  ready_allowed = 1'b1;
  bit  ready_pending = 1'b0;
  bit  ready_exact = 1'b0;
  int  ready_generation = 0;
  real ready_allowed_ns = 0.0;
  int  ready_rises = 0;
  int  ready_least_slack = -1;

  task automatic allow_ready(int generation, bit bypass);
    repeat (bypass ? 1 : 3)
      @(posedge clk_sys);
    repeat (2)
      @(posedge clk_det);
    repeat (4)
      @(posedge clk_sys);
    if (generation == ready_generation) begin
      ready_allowed = 1'b1;
      ready_allowed_ns = $realtime;
    end
  endtask

  // Check stream_ready against the earliest rise, and note the margin
  function automatic void check_ready_rise(logic ready, real period);
    int slack;

    if (ready !== 1'b1 || !ready_pending)
      return;
    ready_pending = 1'b0;
    if (!ready_allowed) begin
      fail($sformatf("clk_sys cycle %0d: stream_ready rose before the link handshake could complete after rst_sys_n",
                     sys_cycles));
      return;
    end
    slack = int'($floor(($realtime - ready_allowed_ns) / period));
    if (ready_exact && slack != 0)
      fail($sformatf("clk_sys cycle %0d: stream_ready rose %0d clk_sys edges after the link handshake allowed",
                     sys_cycles, slack));
    ready_rises++;
    if (ready_least_slack < 0 || slack < ready_least_slack)
      ready_least_slack = slack;
  endfunction

  // Drive one line of det.mem and release its stream words
  task automatic drive_line(int line);
    logic [19:0] value;

    value = det_line[line][19:0];
    if (rst_det_n !== value[19] || rst_sys_n !== value[18])
      reset_changes++;
    if (value[18] == 1'b0 && rst_sys_n !== 1'b0) begin
      ready_generation++;
      ready_allowed = 1'b0;
      ready_pending = 1'b1;
      ready_exact = directed_first >= 0 && line >= directed_first && value[19] == 1'b1;
    end else if (value[18] == 1'b1 && rst_sys_n === 1'b0) begin
      fork
        allow_ready(ready_generation, line_scan[line]);
      join_none
    end
    if (value[19] == 1'b0)
      ready_exact = 1'b0;
    scan_mode = line_scan[line];
    rst_det_n = value[19];
    rst_sys_n = value[18];
    sample_valid = value[17];
    sample_start = value[16];
    sample_a = value[15:8];
    sample_b = value[7:0];
    while (words_released < word_count && word_line[words_released][63:32] <= line)
      words_released++;
  endtask

  // Record and check the decision port for one cycle
  logic [3:0] last_flags;

  task automatic check_decisions(int cycle);
    logic [3:0] flags;
    bit         no_reset;

    flags = decision_flags();
    if (!det_armed) begin
      last_flags = flags;
      return;
    end

    if (decision_valid === 1'b1) begin
      if ($isunknown(flags))
        fail($sformatf("cycle %0d: decision_valid with unknown bits (%s)", cycle, flag_text(flags)));
      seen_valid[cycle] = 1'b1;
      seen_flags[cycle] = flags;
      pairs_seen++;
    end else if (decision_valid !== 1'b0) begin
      fail($sformatf("cycle %0d: decision_valid is %b", cycle, decision_valid));
    end else begin
      // The other decision outputs hold while decision_valid is low, except
      // where a reset of clk_det has just cleared them.
      no_reset = det_line[cycle][19] && (cycle == 0 || det_line[cycle - 1][19]);
      if (no_reset && flags !== last_flags)
        fail($sformatf("cycle %0d: decision outputs changed from %s to %s with decision_valid low",
                       cycle, flag_text(last_flags), flag_text(flags)));
    end
    last_flags = flags;
  endtask

  // clk_det side
  task automatic run_det();
    drive_line(0);
    #(period_ns / 2.0 - SAMPLE_AHEAD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      check_decisions(cycle);

      @(posedge clk_det);
      if (det_line[cycle][19] == 1'b0)
        det_armed = 1'b1;

      #(DRIVE_DELAY_NS);
      if (cycle + 1 < cycles)
        drive_line(cycle + 1);

      if ((cycle + 1) % PROGRESS_CYCLES == 0)
        $display("cycle %0d of %0d: %0d pairs seen, %0d of %0d stream words taken, %0d errors",
                 cycle + 1, cycles, pairs_seen, words_taken, word_count, errors);

      #(period_ns - DRIVE_DELAY_NS - SAMPLE_AHEAD_NS);
    end
  endtask

  // clk_sys side: stream words and the pass-through bus
  logic [135:0] bus_history [0:3];

  task automatic drive_sys();
    bus_in_data = {$urandom, $urandom, $urandom, $urandom};
    bus_in_ctrl = 8'($urandom);
    stream_valid = words_taken < words_released;
    stream_data = stream_valid ? word_line[words_taken][31:0] : $urandom;
  endtask

  task automatic run_sys();
    real          period;
    logic         ready_before_edge;
    logic         ready_after_edge;
    logic         ready_last_sample;
    logic [135:0] bus_now;
    logic [31:0]  word;
    int           resets_after_edge;
    int           resets_last_sample;
    int           edges_since_release;
    int           packet_left;

    ready_after_edge = 1'b0;
    resets_after_edge = 0;
    ready_last_sample = 1'b0;
    resets_last_sample = 0;
    packet_left = 0;
    foreach (bus_history[i])
      bus_history[i] = '0;

    // Count edges from the end of the later reset until stream_ready rises
    edges_since_release = -1;

    period = sys_period_ps / 1000.0;
    drive_sys();
    #(sys_phase_ps / 1000.0 - SAMPLE_AHEAD_NS);
    forever begin
      // Check the bus, two edges after its input
      bus_now = {bus_out_ctrl, bus_out_data};
      if (sys_cycles >= 2) begin
        if (bus_now !== bus_history[(sys_cycles - 2) % 4])
          fail($sformatf("clk_sys cycle %0d: bus_out %h, expected %h", sys_cycles, bus_now,
                         bus_history[(sys_cycles - 2) % 4]));
        beats_checked++;
      end
      bus_history[sys_cycles % 4] = {bus_in_ctrl, bus_in_data};

      // Check stream_ready against the resets and the cycle's start
      ready_before_edge = stream_ready;
      if (sys_armed) begin
        if (ready_before_edge !== 1'b0 && ready_before_edge !== 1'b1)
          fail($sformatf("clk_sys cycle %0d: stream_ready is %b", sys_cycles, ready_before_edge));
        if (ready_before_edge !== 1'b0 && stream_held())
          fail($sformatf("clk_sys cycle %0d: stream_ready high while a reset is held", sys_cycles));
        if (ready_before_edge !== ready_after_edge && reset_changes == resets_after_edge)
          fail($sformatf("clk_sys cycle %0d: stream_ready changed from %b to %b within the cycle",
                         sys_cycles, ready_after_edge, ready_before_edge));
        if (packet_left > 0 && ready_last_sample === 1'b1 && ready_before_edge !== 1'b1 &&
            reset_changes == resets_last_sample && !either_reset())
          fail($sformatf("clk_sys cycle %0d: stream_ready fell with %0d words of a packet to come",
                         sys_cycles, packet_left));
        if (edges_since_release >= 0 && ready_before_edge === 1'b1)
          edges_since_release = -1;
        check_ready_rise(ready_before_edge, period);
        if (edges_since_release >= READY_RISE_CYCLES) begin
          fail($sformatf("clk_sys cycle %0d: stream_ready still low %0d cycles after the resets ended",
                         sys_cycles, edges_since_release));
          edges_since_release = -1;
        end
      end

      ready_last_sample = ready_before_edge;
      resets_last_sample = reset_changes;

      // Take a word at the edge and follow the packets
      @(posedge clk_sys);
      if (stream_valid === 1'b1 && ready_before_edge === 1'b1) begin
        if (stream_held())
          fail($sformatf("clk_sys cycle %0d: stream word %0d taken while a reset is held", sys_cycles, words_taken));
        word = stream_data;
        if (packet_left > 0)
          packet_left--;
        else if (word[31:28] == 4'd1)
          packet_left = 2 + word[8:0];
        else if (word[31:28] == 4'd2)
          packet_left = 5;
        words_taken++;
      end
      if (rst_sys_n !== 1'b1)
        packet_left = 0;
      if (rst_det_n === 1'b1)
        det_low_edges = 0;
      else
        det_low_edges++;
      if (either_reset()) begin
        sys_armed = 1'b1;
        edges_since_release = 0;
      end else if (edges_since_release >= 0) begin
        edges_since_release++;
      end
      sys_cycles++;

      // Read stream_ready before the new offer
      #(DRIVE_DELAY_NS / 2.0);
      ready_after_edge = stream_ready;
      resets_after_edge = reset_changes;
      if (sys_armed && ready_after_edge !== 1'b0 && stream_held())
        fail($sformatf("clk_sys cycle %0d: stream_ready high while a reset is held", sys_cycles));
      if (sys_armed)
        check_ready_rise(ready_after_edge, period);

      #(DRIVE_DELAY_NS / 2.0);
      drive_sys();

      #(period - DRIVE_DELAY_NS - SAMPLE_AHEAD_NS);
    end
  endtask

  // Match the decisions against exp.mem
  task automatic judge_pairs();
    bit         alternative_ok [1:2][0:GROUPS-1];
    int         alternative_lines [1:2][0:GROUPS-1];
    int         first_miss [1:2][0:GROUPS-1];
    int         cycle;
    int         group;
    int         index;
    int         alternative;
    logic [3:0] flags;
    bit         matched;

    for (int g = 0; g < GROUPS; g++)
      for (int a = 1; a <= 2; a++) begin
        alternative_ok[a][g] = 1'b1;
        alternative_lines[a][g] = 0;
        first_miss[a][g] = -1;
      end

    // Check each line
    for (int line = 0; line < exp_count; line++) begin
      cycle = exp_line[line][43:12];
      group = exp_line[line][11:4];
      flags = exp_line[line][3:0];
      matched = cycle < cycles && seen_valid[cycle] && seen_flags[cycle] == flags;
      if (group == 0) begin
        if (cycle < cycles)
          claimed[cycle] = 1'b1;
        if (matched)
          pairs_checked++;
        else if (cycle >= cycles)
          fail($sformatf("exp.mem line %0d: pair expected at cycle %0d, after the run's end", line, cycle));
        else if (!seen_valid[cycle])
          fail($sformatf("cycle %0d: pair missing, expected %s", cycle, flag_text(flags)));
        else
          fail($sformatf("cycle %0d: pair %s, expected %s", cycle, flag_text(seen_flags[cycle]), flag_text(flags)));
      end else if (group <= 2 * GROUPS) begin
        index = (group - 1) / 2;
        alternative = (group - 1) % 2 + 1;
        alternative_lines[alternative][index]++;
        if (!matched) begin
          alternative_ok[alternative][index] = 1'b0;
          if (first_miss[alternative][index] < 0)
            first_miss[alternative][index] = line;
        end
      end else begin
        fail($sformatf("exp.mem line %0d: group %0d is out of range", line, group));
      end
    end

    // Check each group of alternatives
    for (int g = 0; g < GROUPS; g++) begin
      if (alternative_lines[1][g] + alternative_lines[2][g] == 0)
        continue;
      if (!alternative_ok[1][g] && !alternative_ok[2][g]) begin
        fail($sformatf("group %0d: neither alternative matches (%0d and %0d lines)", g,
                       alternative_lines[1][g], alternative_lines[2][g]));
        for (int a = 1; a <= 2; a++) begin
          index = first_miss[a][g];
          cycle = exp_line[index][43:12];
          $display("  alternative %0d first differs at cycle %0d: expected %s, %s", a, cycle,
                   flag_text(exp_line[index][3:0]),
                   cycle < cycles && seen_valid[cycle] ? {"got ", flag_text(seen_flags[cycle])} : "no pair");
        end
      end else begin
        $display("group %0d: alternative %0d matches", g, alternative_ok[1][g] ? 1 : 2);
      end
    end

    // Claim the cycles of the matching alternatives
    for (int line = 0; line < exp_count; line++) begin
      cycle = exp_line[line][43:12];
      group = exp_line[line][11:4];
      if (group == 0 || group > 2 * GROUPS || cycle >= cycles)
        continue;
      index = (group - 1) / 2;
      alternative = (group - 1) % 2 + 1;
      if (alternative_ok[alternative][index]) begin
        claimed[cycle] = 1'b1;
        pairs_checked++;
      end
    end

    // Check that no other cycle carries a pair
    for (int c = 0; c < cycles; c++)
      if (seen_valid[c] && !claimed[c])
        fail($sformatf("cycle %0d: unexpected pair %s", c, flag_text(seen_flags[c])));
  endtask

  // Report the sustained throughput
  task automatic report_throughput();
    int  pairs;
    real mbps;

    pairs = 0;
    for (int c = window_first; c < window_last; c++)
      if (seen_valid[c])
        pairs++;
    mbps = 2.0 * pairs * 1000.0 / ((window_last - window_first) * period_ns);
    $display("throughput window %0d to %0d: %0d pairs in %0d cycles", window_first, window_last, pairs,
             window_last - window_first);
    $display("FIGURE throughput_mbps %0.3f", mbps);
  endtask

  // Directed sequence after the case
  // It needs no model. The samples are the noiseless target of random bits
  // at the reset taps, with c = 0 and adaptation off, so every decided pair
  // is the pair that was sent. It runs a neighbor page into a segment after
  // eleven without a segment number, pulses rst_sys_n alone at several
  // phases of the clocks, and pulses each reset port in scan_mode.
  localparam int PAIR_STEPS = 1032;
  localparam int RESET_LINES = 12;
  localparam int SEGMENT_STEPS = 256;
  localparam int QUIET_SEGMENTS = 11;
  localparam int NEIGHBOR_SEGMENT = 12'h5a3;
  localparam int NEIGHBOR_OFFSET = 37;
  localparam int NEIGHBOR_WORDS = 24;
  localparam int LONG_STEPS = 900;
  localparam int SCAN_FROM = 800;
  localparam int SCAN_STEPS = 1200;
  localparam int SCAN_UNTIL = 600;
  localparam int SCAN_SYS_PULSE = 300;
  localparam int SYS_PULSES [4] = '{100, 260, 430, 610};

  int          tail_line;
  logic [31:0] pattern;
  bit   [1:0]  history_a;
  bit   [1:0]  history_b;
  int          epoch_line [$];
  logic [3:0]  epoch_flags [$];

  function automatic bit next_bit();
    pattern ^= pattern << 13;
    pattern ^= pattern >> 17;
    pattern ^= pattern << 5;
    return pattern[0];
  endfunction

  // Target value of one track at the reset taps 48, 32 and 8
  function automatic logic [7:0] target(bit now, bit [1:0] history);
    int value;
    value = (now ? 48 : -48) + (history[0] ? 32 : -32) + (history[1] ? 8 : -8);
    return 8'(value);
  endfunction

  function automatic void put_line(bit det_n, bit sys_n, bit valid, bit start, logic [7:0] a, logic [7:0] b, bit scan);
    det_line[tail_line] = {1'b0, det_n, sys_n, valid, start, a, b};
    line_scan[tail_line] = scan;
    tail_line++;
  endfunction

  // One step: draw the bits and note the expected pair
  function automatic void put_step(bit start, bit no_neighbor, bit scan, bit sys_n);
    bit a;
    bit b;

    a = next_bit();
    b = next_bit();
    epoch_line.push_back(tail_line);
    epoch_flags.push_back({start, no_neighbor, a, b});
    put_line(1'b1, sys_n, 1'b1, start, target(a, history_a), target(b, history_b), scan);
    history_a = {history_a[0], a};
    history_b = {history_b[0], b};
  endfunction

  // Expect the pairs that leave before end_line. The pair of sample m is
  // out two lines after sample m + 1032 entered, with no gaps.
  function automatic void close_epoch(int end_line);
    int cycle;

    for (int m = 0; m + PAIR_STEPS < epoch_line.size(); m++) begin
      cycle = epoch_line[m + PAIR_STEPS] + 2;
      if (cycle >= end_line)
        break;
      exp_line[exp_count] = {1'b0, 32'(cycle), 8'd0, epoch_flags[m]};
      exp_count++;
    end
    epoch_line.delete();
    epoch_flags.delete();
  endfunction

  function automatic bit in_sys_pulse(int step);
    foreach (SYS_PULSES[i])
      if (step >= SYS_PULSES[i] && step < SYS_PULSES[i] + RESET_LINES)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void put_word(int line, logic [31:0] word);
    word_line[word_count] = {1'b0, 32'(line), word};
    word_count++;
  endfunction

  // Configuration with the segment number, and page 0 of that segment
  function automatic void put_neighbor_packets(int line);
    put_word(line, 32'h2000_0000);
    put_word(line, {1'b0, 3'd4, 1'b0, 1'b1, 1'b0, 1'b0, 8'd8, 8'd32, 8'd48});
    put_word(line, {8'd0, 8'd8, 8'd32, 8'd48});
    put_word(line, 32'h0000_0000);
    put_word(line, 32'h000f_ffff);
    put_word(line, 32'(NEIGHBOR_SEGMENT));
    put_word(line, {4'd1, 12'(NEIGHBOR_SEGMENT), 6'd0, 1'b0, 9'(NEIGHBOR_WORDS - 1)});
    put_word(line, 32'(NEIGHBOR_OFFSET));
    for (int word = 0; word < NEIGHBOR_WORDS; word++)
      put_word(line, 32'h9e37_79b9 * 32'(word + 1));
  endfunction

  task automatic add_directed();
    int first;

    first = cycles;
    directed_first = cycles;
    tail_line = cycles;
    pattern = 32'h2545_f491;
    history_a = 2'b00;
    history_b = 2'b00;

    // Reset both domains. A start at the second edge after the release is
    // dropped, and the one at the third edge starts detection.
    repeat (RESET_LINES)
      put_line(1'b0, 1'b0, 1'b0, 1'b0, 8'h00, 8'h00, 1'b0);
    put_line(1'b1, 1'b1, 1'b0, 1'b0, 8'h00, 8'h00, 1'b0);
    put_line(1'b1, 1'b1, 1'b1, 1'b1, 8'h00, 8'h00, 1'b0);

    // Eleven segments while the segment number is unknown. The configuration
    // and page sent in the last one give the twelfth segment its neighbor.
    for (int segment = 0; segment < QUIET_SEGMENTS; segment++)
      for (int step = 0; step < SEGMENT_STEPS; step++) begin
        if (segment == QUIET_SEGMENTS - 1 && step == 20)
          put_neighbor_packets(tail_line);
        put_step(step == 0, 1'b1, 1'b0, 1'b1);
      end
    for (int step = 0; step < SEGMENT_STEPS; step++)
      put_step(step == 0, 1'b0, 1'b0, 1'b1);

    // A segment without its page. rst_sys_n is pulsed alone at four phases
    // of the clocks, then scan_mode is set while the resets are high.
    for (int step = 0; step < LONG_STEPS; step++)
      put_step(step == 0, 1'b1, step >= SCAN_FROM, !in_sys_pulse(step));

    // Reset clk_det in scan_mode while pairs leave. Every register behind the
    // synchronizer follows the port, so the pairs stop at once, and a start
    // in the cycle of the release is taken. rst_sys_n follows in scan_mode.
    close_epoch(tail_line);
    repeat (RESET_LINES)
      put_line(1'b0, 1'b1, 1'b0, 1'b0, 8'h00, 8'h00, 1'b1);
    for (int step = 0; step < SCAN_STEPS; step++)
      put_step(step == 0, 1'b1, step < SCAN_UNTIL, !(step >= SCAN_SYS_PULSE && step < SCAN_SYS_PULSE + RESET_LINES));
    repeat (3)
      put_line(1'b1, 1'b1, 1'b0, 1'b0, 8'h00, 8'h00, 1'b0);
    close_epoch(tail_line);
    cycles = tail_line;
    if (cycles > DET_LINES - WATCHDOG_CYCLES || word_count > WORD_LINES || exp_count > EXP_LINES)
      fail($sformatf("the directed sequence does not fit: %0d lines, %0d words, %0d pairs", cycles, word_count,
                     exp_count));
    $display("directed: lines %0d to %0d, %0d stream words, %0d expected pairs in all", first, cycles - 1,
             word_count, exp_count);
  endtask

  // Print the verdict and stop. Verilator finishes the time step after
  // $finish, so later messages are held back by the finished flag.
  task automatic finish_run(string reason);
    if (finished)
      return;
    if (reason != "")
      $display("ERROR: %s", reason);
    $display("errors: %0d", errors);
    if (errors == 0 && reason == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endtask

  // Run one case
  task automatic run_case();
    real half_det_ns;

    if (!$value$plusargs("test=%s", test_name)) begin
      finish_run("no +test=NAME given");
      return;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("sys_period_ps=%d", sys_period_ps));
    void'($value$plusargs("sys_phase_ps=%d", sys_phase_ps));
    $display("run %s: clk_det %0.3f ns, clk_sys %0d ps from %0d ps", test_name, period_ns, sys_period_ps, sys_phase_ps);

    load_case();
    if (errors == 0 && $test$plusargs("directed"))
      add_directed();
    if (errors > 0 || period_ns < 4.0 || sys_period_ps < 4000 || sys_phase_ps < 2000) begin
      finish_run("the case or the clocks cannot be run");
      return;
    end
    $display("case %s: %0d cycles, %0d stream words, %0d lines of expected pairs", test_name, cycles, word_count, exp_count);

    // Start the clocks. clk_sys is moved 0.2 ps off the ps grid, so that its
    // edges never meet a clk_det edge or a bench event of the clk_det side.
    half_det_ns = period_ns / 2.0;
    fork
      forever begin
        #(half_det_ns) clk_det = 1'b1;
        #(period_ns - half_det_ns) clk_det = 1'b0;
      end
      begin
        #(sys_phase_ps / 1000.0 + 0.0002);
        forever begin
          clk_sys = 1'b1;
          #(sys_period_ps / 2000.0) clk_sys = 1'b0;
          #(sys_period_ps / 1000.0 - sys_period_ps / 2000.0);
        end
      end
      run_sys();
      begin
        #((cycles + WATCHDOG_CYCLES) * period_ns);
        finish_run($sformatf("watchdog, the run passed %0d cycles", cycles + WATCHDOG_CYCLES));
      end
    join_none

    run_det();

    // Judge the run
    judge_pairs();
    $display("run %s done: %0d clk_det cycles, %0d clk_sys cycles", test_name, cycles, sys_cycles);
    $display("pairs: %0d seen, %0d checked against %0d lines", pairs_seen, pairs_checked, exp_count);
    $display("stream: %0d words, %0d released, %0d taken", word_count, words_released, words_taken);
    $display("bus: %0d beats checked", beats_checked);
    $display("link: stream_ready rose %0d times after rst_sys_n, at least %0d clk_sys edges after the earliest",
             ready_rises, ready_least_slack);
    if (print_throughput)
      report_throughput();
    finish_run("");
  endtask

  initial
    run_case();

endmodule
