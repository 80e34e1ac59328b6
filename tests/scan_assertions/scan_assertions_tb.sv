// Assertions through the scan procedures

`timescale 1ns/100fs

module scan_assertions_tb;

  localparam int  MAX_LINES = 4096;
  localparam int  MAX_WORDS = 4096;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real VECTOR_NS = 40.0;
  localparam real FORCE_NS = 5.0;
  localparam real PULSE_NS = 20.0;

  // Design ports
  logic         clk_det = 1'b0;
  logic         clk_sys = 1'b0;
  logic         rst_det_n = 1'b1;
  logic         rst_sys_n = 1'b1;
  logic         sample_valid = 1'b0;
  logic         sample_start = 1'b0;
  logic [7:0]   sample_a = '0;
  logic [7:0]   sample_b = '0;
  logic         decision_valid;
  logic         decision_start;
  logic         decision_a;
  logic         decision_b;
  logic         decision_no_neighbor;
  logic         stream_valid = 1'b0;
  logic [31:0]  stream_data = '0;
  logic         stream_ready;
  logic [127:0] bus_in_data = '0;
  logic [7:0]   bus_in_ctrl = '0;
  logic [127:0] bus_out_data;
  logic [7:0]   bus_out_ctrl;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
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

  // Run settings
  string case_folder;
  int    lines = 1700;
  real   period_ns = 13.157;
  int    sys_period_ps = 16000;
  int    sys_phase_ps = 3010;
  int    shift_vectors = 40;
  int    clock_patterns = 28;
  int    pattern;
  int    seed = 1;

  // Case lines: resets, sample_valid, sample_start and both samples by
  // clk_det cycle, and stream words by the cycle that releases them
  logic [19:0] det_line [0:MAX_LINES-1];
  logic [63:0] word_line [0:MAX_WORDS-1];
  int          word_count;

  int  errors = 0;
  int  words_released;
  int  words_taken;
  int  det_cycles;
  int  sys_cycles;
  bit  det_done;
  int  vectors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Read the case
  task automatic load_case();
    foreach (det_line[i])
      det_line[i] = 'x;
    foreach (word_line[i])
      word_line[i] = 'x;
    $readmemh({case_folder, "/det.mem"}, det_line);
    $readmemh({case_folder, "/words.mem"}, word_line);
    for (int line = 0; line < lines; line++)
      if ($isunknown(det_line[line])) begin
        fail($sformatf("%s/det.mem has no line %0d of %0d", case_folder, line, lines));
        return;
      end
    word_count = 0;
    while (word_count < MAX_WORDS && !$isunknown(word_line[word_count]))
      word_count++;
  endtask

  // Functional mode
  // The case's lines run from its first, and its third to sixteenth hold
  // both resets low, so the run after test mode starts with a functional
  // reset. The run is long enough for the delay lines to be read, which
  // begins 1023 steps after the first sample.
  task automatic drive_line(int line);
    logic [19:0] value;

    value = det_line[line];
    rst_det_n = value[19];
    rst_sys_n = value[18];
    sample_valid = value[17];
    sample_start = value[16];
    sample_a = value[15:8];
    sample_b = value[7:0];
    while (words_released < word_count && word_line[words_released][63:32] <= line)
      words_released++;
  endtask

  task automatic run_det();
    drive_line(0);
    for (int line = 0; line < lines; line++) begin
      #(period_ns / 2.0) clk_det = 1'b1;
      det_cycles++;
      #(DRIVE_DELAY_NS);
      if (line + 1 < lines)
        drive_line(line + 1);
      #(period_ns / 2.0 - DRIVE_DELAY_NS) clk_det = 1'b0;
    end
    det_done = 1'b1;
  endtask

  task automatic drive_sys();
    bus_in_data = {$urandom, $urandom, $urandom, $urandom};
    bus_in_ctrl = 8'($urandom);
    stream_valid = words_taken < words_released;
    stream_data = stream_valid ? word_line[words_taken][31:0] : $urandom;
  endtask

  // clk_sys is moved 0.2 ps off the ps grid, so that its edges never meet
  // a clk_det edge
  task automatic run_sys();
    real half;
    bit  take;

    half = sys_period_ps / 2000.0;
    drive_sys();
    #(sys_phase_ps / 1000.0 + 0.0002);
    while (!det_done) begin
      take = stream_valid === 1'b1 && stream_ready === 1'b1;
      clk_sys = 1'b1;
      sys_cycles++;
      if (take)
        words_taken++;
      #(DRIVE_DELAY_NS);
      drive_sys();
      #(half - DRIVE_DELAY_NS) clk_sys = 1'b0;
      #(half);
    end
  endtask

  task automatic run_functional(string label);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    words_released = 0;
    words_taken = 0;
    det_cycles = 0;
    sys_cycles = 0;
    det_done = 1'b0;
    $display("PHASE %s at %0.3f ns: functional traffic of %s, lines 0 to %0d", label, $realtime, case_folder,
             lines - 1);
    fork
      run_det();
      run_sys();
    join
    $display("  %0d clk_det and %0d clk_sys cycles, %0d of %0d stream words released, %0d taken", det_cycles,
             sys_cycles, words_released, word_count, words_taken);
    if (words_taken == 0)
      fail($sformatf("%s: no stream word was taken", label));
    stream_valid = 1'b0;
  endtask

  // Test mode
  // Each vector is 40 ns. Inputs are forced at 5 ns with both clocks low,
  // and a pulsed clock rises at 20 ns and falls at the vector's end.
  task automatic vector(bit pulse_det, bit pulse_sys);
    #(PULSE_NS - FORCE_NS);
    clk_det = pulse_det;
    clk_sys = pulse_sys;
    #(VECTOR_NS - PULSE_NS);
    clk_det = 1'b0;
    clk_sys = 1'b0;
    #(FORCE_NS);
    vectors++;
  endtask

  // Captures force sample_valid low and high in turn. The delay lines
  // then see shifts without a write, and reads after them.
  int captures = 0;

  task automatic force_functional_inputs();
    captures++;
    sample_valid = captures % 2 == 0;
    sample_start = 1'($urandom);
    sample_a = 8'($urandom);
    sample_b = 8'($urandom);
    stream_valid = 1'($urandom);
    stream_data = $urandom;
    bus_in_data = {$urandom, $urandom, $urandom, $urandom};
    bus_in_ctrl = 8'($urandom);
  endtask

  task automatic load_unload(int number);
    $display("PHASE load_unload %0d at %0.3f ns: 1 + %0d vectors", number, $realtime, shift_vectors);
    scan_en = 1'b1;
    scan_mode = 1'b1;
    rst_det_n = 1'b1;
    rst_sys_n = 1'b1;
    vector(1'b0, 1'b0);
    for (int shift = 0; shift < shift_vectors; shift++) begin
      scan_in = 8'($urandom);
      vector(1'b1, 1'b1);
    end
  endtask

  task automatic capture_clock(string name, bit pulse_det, bit pulse_sys);
    $display("PHASE %s at %0.3f ns: 2 vectors", name, $realtime);
    scan_en = 1'b0;
    force_functional_inputs();
    vector(1'b0, 1'b0);
    vector(pulse_det, pulse_sys);
  endtask

  task automatic capture_reset(bit det, bit sys);
    $display("PHASE capture_reset at %0.3f ns: 3 vectors, rst_det_n %s, rst_sys_n %s", $realtime,
             det ? "pulsed" : "high", sys ? "pulsed" : "high");
    scan_en = 1'b0;
    force_functional_inputs();
    vector(1'b0, 1'b0);
    rst_det_n = !det;
    rst_sys_n = !sys;
    vector(1'b0, 1'b0);
    rst_det_n = 1'b1;
    rst_sys_n = 1'b1;
    vector(1'b0, 1'b0);
  endtask

  // The functional inputs stay where test mode left them until the case
  // drives its first line
  task automatic leave_test_mode();
    $display("PHASE functional_mode at %0.3f ns: scan_en and scan_mode low", $realtime);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    vector(1'b0, 1'b0);
  endtask

  // Run the phases
  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      fail("no +case=FOLDER given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("lines=%d", lines));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("shift_vectors=%d", shift_vectors));
    void'($value$plusargs("clock_patterns=%d", clock_patterns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (lines < 1 || lines > MAX_LINES) begin
      fail($sformatf("%0d lines, outside 1 to %0d", lines, MAX_LINES));
      $display("BENCH FAIL");
      $finish;
    end
    load_case();
    $display("case %s: %0d lines of %0.3f ns, %0d stream words", case_folder, lines, period_ns, word_count);

    run_functional("functional_before");

    // Load, capture and unload: clock captures on the state that the
    // traffic left, then each reset capture, then clock captures again.
    // The first run of clock captures spans more than 1023 shift pulses,
    // so that delay-line reads in test mode look back on test-mode steps.
    pattern = 0;
    repeat (clock_patterns) begin
      load_unload(++pattern);
      if (pattern % 2)
        capture_clock("capture_det", 1'b1, 1'b0);
      else
        capture_clock("capture_sys", 1'b0, 1'b1);
    end
    load_unload(++pattern);
    capture_reset(1'b1, 1'b0);
    load_unload(++pattern);
    capture_reset(1'b0, 1'b1);
    load_unload(++pattern);
    capture_reset(1'b1, 1'b1);
    load_unload(++pattern);
    capture_clock("capture_det", 1'b1, 1'b0);
    load_unload(++pattern);
    capture_clock("capture_sys", 1'b0, 1'b1);
    load_unload(++pattern);
    $display("  test mode: %0d vectors of %0.0f ns", vectors, VECTOR_NS);

    leave_test_mode();
    run_functional("functional_after");

    $display("errors: %0d", errors);
    if (errors == 0)
      $display("BENCH DONE");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
