// Replay of the test patterns

`timescale 1ns/1ps

module replay_tb;

  localparam int  CHAINS = 8;
  localparam int  INPUTS = 191;
  localparam int  OUTPUTS = 142;
  localparam int  MAX_VECTORS = 1 << 22;
  localparam int  MAX_FRAMES = 1 << 16;
  localparam real FORCE_NS = 5.0;
  localparam real STROBE_NS = 15.0;
  localparam real PULSE_NS = 20.0;
  localparam real PERIOD_NS = 40.0;
  localparam int  SCAN_EN = 4;

  // Tester channels. The inputs other than the clocks and scan data sit in
  // one vector in the netlist's port order, bus bits from 0 up, as the STIL
  // reader writes its frames.
  logic               clk_det = 1'b0;
  logic               clk_sys = 1'b0;
  logic [INPUTS-1:0]  drive;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [OUTPUTS-1:0] observe;
  wire  [CHAINS-1:0]  scan_out;

  gimlet_vd dut (
    .clk_det              (clk_det),
    .clk_sys              (clk_sys),
    .rst_det_n            (drive[0]),
    .rst_sys_n            (drive[1]),
    .sample_start         (drive[2]),
    .sample_valid         (drive[3]),
    .scan_en              (drive[4]),
    .scan_mode            (drive[5]),
    .stream_valid         (drive[6]),
    .bus_in_ctrl          (drive[14:7]),
    .bus_in_data          (drive[142:15]),
    .sample_a             (drive[150:143]),
    .sample_b             (drive[158:151]),
    .stream_data          (drive[190:159]),
    .decision_a           (observe[0]),
    .decision_b           (observe[1]),
    .decision_no_neighbor (observe[2]),
    .decision_start       (observe[3]),
    .decision_valid       (observe[4]),
    .stream_ready         (observe[5]),
    .bus_out_ctrl         (observe[13:6]),
    .bus_out_data         (observe[141:14]),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Vector words: bits 1:0 pulse clk_det and clk_sys, 9:2 force scan_in,
  // 17:10 its values, 25:18 compare scan_out, 33:26 the expected values,
  // 63:40 the frame, 0 for none. A frame is four words: the forced inputs,
  // their values, the compared outputs and the expected values.
  bit [63:0]  vectors [MAX_VECTORS];
  bit [255:0] frames [4 * MAX_FRAMES];

  int    vector_count;
  int    frame_count;
  int    report_limit = 20;
  int    progress_step = 100000;
  string vector_file;
  string frame_file;

  longint compared;
  longint mismatches;
  longint unknown;
  int     protocol_errors;

  // Print one mismatch while under the report limit
  task automatic report(int vector, string kind, int index, bit expected, logic got);
    mismatches++;
    if ($isunknown(got))
      unknown++;
    if (mismatches <= report_limit)
      $display("MISMATCH vector=%0d kind=%s index=%0d expected=%s got=%s", vector, kind, index,
               expected ? "H" : "L", $sformatf("%b", got));
  endtask

  initial begin
    bit [63:0]  word;
    bit [255:0] force_mask;
    bit [255:0] force_value;
    bit [255:0] care;
    bit [255:0] expect_value;
    int         frame;

    // Power-up state of the tester channels
    drive = '0;
    drive[0] = 1'b1;
    drive[1] = 1'b1;
    drive[4] = 1'b1;
    drive[5] = 1'b1;

    // Read the vectors and frames
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("vector_count=%d", vector_count) ||
        !$value$plusargs("frames=%s", frame_file) || !$value$plusargs("frame_count=%d", frame_count)) begin
      $display("ERROR: give +vectors, +vector_count, +frames and +frame_count");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("report_limit=%d", report_limit));
    if (vector_count < 1 || vector_count > MAX_VECTORS || frame_count < 0 || frame_count >= MAX_FRAMES) begin
      $display("ERROR: %0d vectors and %0d frames do not fit the bench", vector_count, frame_count);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh(vector_file, vectors, 0, vector_count - 1);
    if (frame_count > 0)
      $readmemh(frame_file, frames, 4, 4 * frame_count + 3);
    $display("replay: %0d vectors, %0d frames, period %0.1f ns", vector_count, frame_count, PERIOD_NS);

    // Force at 5 ns, strobe at 15 ns, pulse at 20 ns
    for (int vector = 0; vector < vector_count; vector++) begin
      word = vectors[vector];
      frame = int'(word[63:40]);
      clk_det = 1'b0;
      clk_sys = 1'b0;
      #(FORCE_NS);
      if (frame > frame_count) begin
        $display("ERROR: vector %0d names frame %0d of %0d", vector, frame, frame_count);
        protocol_errors++;
        frame = 0;
      end
      if (frame != 0) begin
        force_mask = frames[4 * frame];
        force_value = frames[4 * frame + 1];
        drive = (drive & ~force_mask[INPUTS-1:0]) | (force_value[INPUTS-1:0] & force_mask[INPUTS-1:0]);
      end
      scan_in = (scan_in & ~word[9:2]) | (word[17:10] & word[9:2]);
      #(STROBE_NS - FORCE_NS);

      if (frame != 0) begin
        care = frames[4 * frame + 2];
        expect_value = frames[4 * frame + 3];
        for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
          if (care[bit_index]) begin
            compared++;
            if (observe[bit_index] !== expect_value[bit_index])
              report(vector, "out", bit_index, expect_value[bit_index], observe[bit_index]);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (word[18 + chain]) begin
          compared++;
          if (scan_out[chain] !== word[26 + chain])
            report(vector, "so", chain, word[26 + chain], scan_out[chain]);
        end
      end
      #(PULSE_NS - STROBE_NS);

      // Refuse both clocks with scan enable low, whatever the reader passed
      if (word[0] && word[1] && drive[SCAN_EN] !== 1'b1) begin
        $display("ERROR: vector %0d pulses both clocks with scan_en at %b", vector, drive[SCAN_EN]);
        protocol_errors++;
      end
      clk_det = word[0];
      clk_sys = word[1];
      #(PERIOD_NS - PULSE_NS);
      if ((vector + 1) % progress_step == 0)
        $display("replayed %0d of %0d vectors, %0d mismatches", vector + 1, vector_count, mismatches);
    end
    clk_det = 1'b0;
    clk_sys = 1'b0;
    #(PERIOD_NS);

    $display("replay: %0d vectors, %0d bits compared, %0d mismatches (%0d unknown), %0d protocol errors",
             vector_count, compared, mismatches, unknown, protocol_errors);
    if (mismatches == 0 && protocol_errors == 0 && compared > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
