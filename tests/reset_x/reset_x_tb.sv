// Reset from an unknown state

`timescale 1ns/100fs

module reset_x_tb;

  localparam real DET_PERIOD_NS = 13.157;
  localparam real SYS_PERIOD_NS = 16.0;
  localparam real SYS_PHASE_NS = 3.01;
  localparam real RESET_START_NS = 100.3;
  localparam real RESET_LENGTH_NS = 128.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int  SEGMENT_NUMBER = 5;
  localparam int  DATA_SAMPLES = 600;
  localparam int  PADDING_SAMPLES = 1100;
  localparam int  BIT_OFFSET = 3;
  localparam int  LEAD_CYCLES = 80;
  localparam int  STREAM_WAIT_CYCLES = 400;
  localparam int  MESSAGE_LIMIT = 40;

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
    .scan_en              (1'b0),
    .scan_mode            (1'b0),
    .scan_in              (8'h00),
    .scan_out             (scan_out)
  );

  // Clocks
  always #(DET_PERIOD_NS / 2.0) clk_det = ~clk_det;

  initial begin
    #(SYS_PHASE_NS);
    forever begin
      clk_sys = 1'b1;
      #(SYS_PERIOD_NS / 2.0) clk_sys = 1'b0;
      #(SYS_PERIOD_NS / 2.0);
    end
  end

  // Progress and results
  int    errors = 0;
  int    probes = 0;
  int    checks = 0;
  int    pairs_seen = 0;
  int    words_taken = 0;
  int    unknown_count [string];
  bit    checking = 1'b0;

  // Report a probe that holds an unknown bit, once per probe
  function automatic void unknown(string name);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      errors++;
      if (errors <= MESSAGE_LIMIT)
        $display("ERROR at %0.3f ns: %s is unknown", $realtime, name);
    end
    unknown_count[name]++;
  endfunction

  `define PROBE(path) \
    probes++; \
    if ($isunknown(path)) \
      unknown(`"path`");

  // Check the control outputs, the tap accumulators and the control state.
  // Datapath registers without a reset are left out on purpose, since they
  // stay unknown until their first write.
  task automatic check_state();
    probes = 0;
    checks++;

    // Outputs
    `PROBE(decision_valid)
    `PROBE(decision_start)
    `PROBE(decision_no_neighbor)
    `PROBE(stream_ready)
    if (decision_valid === 1'b1) begin
      `PROBE(decision_a)
      `PROBE(decision_b)
    end

    // Reset synchronizers
    `PROBE(dut.u_reset_det.stage1)
    `PROBE(dut.u_reset_det.stage2)
    `PROBE(dut.u_reset_sys.stage1)
    `PROBE(dut.u_reset_sys.stage2)

    // Link, bank handover and configuration transfer
    `PROBE(dut.u_domain_crossing.sys_alive)
    `PROBE(dut.u_domain_crossing.sys_done)
    `PROBE(dut.u_domain_crossing.det_alive)
    `PROBE(dut.u_domain_crossing.det_done)
    `PROBE(dut.u_domain_crossing.det_alive_at_sys)
    `PROBE(dut.u_domain_crossing.sys_alive_at_det)
    `PROBE(dut.u_domain_crossing.sys_echo)
    `PROBE(dut.u_domain_crossing.det_echo)
    `PROBE(dut.u_domain_crossing.full_toggle)
    `PROBE(dut.u_domain_crossing.free_toggle)
    `PROBE(dut.u_domain_crossing.full_at_det)
    `PROBE(dut.u_domain_crossing.free_at_sys)
    `PROBE(dut.u_domain_crossing.config_request)
    `PROBE(dut.u_domain_crossing.config_ack)
    `PROBE(dut.u_domain_crossing.request_at_det)
    `PROBE(dut.u_domain_crossing.ack_at_sys)

    // Stream receiver
    `PROBE(dut.u_stream_receiver.state)
    `PROBE(dut.u_stream_receiver.word_count)
    `PROBE(dut.u_stream_receiver.last_word)
    `PROBE(dut.u_stream_receiver.fill_bank)
    `PROBE(dut.u_stream_receiver.filling)
    `PROBE(dut.u_stream_receiver.fill_done)
    `PROBE(dut.u_stream_receiver.nram_wr_en)
    `PROBE(dut.u_stream_receiver.config_have)
    `PROBE(dut.u_stream_receiver.config_due)
    `PROBE(dut.u_stream_receiver.link_was_up)
    `PROBE(dut.u_stream_receiver.shadow_numbered)

    // Input stage
    `PROBE(dut.u_input_stage.s0_valid)
    `PROBE(dut.u_input_stage.seg_start)
    `PROBE(dut.u_input_stage.running)
    `PROBE(dut.u_input_stage.start_closed)
    `PROBE(dut.u_input_stage.rel_next)
    `PROBE(dut.u_input_stage.sample_index)
    `PROBE(dut.u_input_stage.s1_valid)

    // Configuration
    `PROBE(dut.u_detector_config.pend_valid)
    `PROBE(dut.u_detector_config.pend_age)
    `PROBE(dut.u_detector_config.armed)
    `PROBE(dut.u_detector_config.data_left)
    `PROBE(dut.u_detector_config.pad_due)
    `PROBE(dut.u_detector_config.seg_adapt_enable)
    `PROBE(dut.u_detector_config.seg_adapt_shift)
    `PROBE(dut.u_detector_config.seg_length)
    `PROBE(dut.u_detector_config.seg_known)
    `PROBE(dut.u_detector_config.seg_number)
    `PROBE(dut.u_detector_config.write_pointer)
    `PROBE(dut.u_detector_config.read_pointer)
    `PROBE(dut.u_detector_config.pair_enable)
    `PROBE(dut.u_detector_config.pair_shift)

    // Neighbor aligner
    `PROBE(dut.u_neighbor_aligner.next_valid)
    `PROBE(dut.u_neighbor_aligner.next_bank)
    `PROBE(dut.u_neighbor_aligner.cur_valid)
    `PROBE(dut.u_neighbor_aligner.cur_bank)
    `PROBE(dut.u_neighbor_aligner.switch_pending)
    `PROBE(dut.u_neighbor_aligner.cur_page)
    `PROBE(dut.u_neighbor_aligner.last_page)
    `PROBE(dut.u_neighbor_aligner.cur_more)
    `PROBE(dut.u_neighbor_aligner.pos_word)
    `PROBE(dut.u_neighbor_aligner.pos_bit)
    `PROBE(dut.u_neighbor_aligner.need_valid)
    `PROBE(dut.u_neighbor_aligner.need_segment)
    `PROBE(dut.u_neighbor_aligner.need_page)
    `PROBE(dut.u_neighbor_aligner.match_inc)
    `PROBE(dut.u_neighbor_aligner.match_pend)
    `PROBE(dut.u_neighbor_aligner.match_switch)
    `PROBE(dut.u_neighbor_aligner.hist_ok)
    `PROBE(dut.u_neighbor_aligner.nn_last)
    `PROBE(dut.u_neighbor_aligner.g_bank[0].rd_en_reg)
    `PROBE(dut.u_neighbor_aligner.g_bank[0].rd_addr_reg)
    `PROBE(dut.u_neighbor_aligner.g_bank[0].cap_reg)
    `PROBE(dut.u_neighbor_aligner.g_bank[0].issue_reg)
    `PROBE(dut.u_neighbor_aligner.g_bank[0].fill_reg)
    `PROBE(dut.u_neighbor_aligner.g_bank[0].ready_reg)
    `PROBE(dut.u_neighbor_aligner.g_bank[0].age_reg)
    `PROBE(dut.u_neighbor_aligner.g_bank[1].rd_en_reg)
    `PROBE(dut.u_neighbor_aligner.g_bank[1].rd_addr_reg)
    `PROBE(dut.u_neighbor_aligner.g_bank[1].cap_reg)
    `PROBE(dut.u_neighbor_aligner.g_bank[1].issue_reg)
    `PROBE(dut.u_neighbor_aligner.g_bank[1].fill_reg)
    `PROBE(dut.u_neighbor_aligner.g_bank[1].ready_reg)
    `PROBE(dut.u_neighbor_aligner.g_bank[1].age_reg)

    // Table, metrics and path metrics
    `PROBE(dut.u_expected_table.ea)
    `PROBE(dut.u_expected_table.eb)
    `PROBE(dut.u_branch_metric.s2_valid)
    `PROBE(dut.u_branch_metric.s3_valid)
    `PROBE(dut.u_acs_array.path_metric)
    `PROBE(dut.u_acs_array.s4_valid)

    // Traceback and reversal
    `PROBE(dut.u_traceback.write_position)
    `PROBE(dut.u_traceback.blocks_written)
    `PROBE(dut.u_traceback.capture_enable)
    `PROBE(dut.u_traceback.issued_merge)
    `PROBE(dut.u_traceback.issued_decode)
    `PROBE(dut.u_traceback.issued_position)
    `PROBE(dut.u_traceback.use_merge)
    `PROBE(dut.u_traceback.use_decode)
    `PROBE(dut.u_traceback.use_position)
    `PROBE(dut.u_traceback.merge_state)
    `PROBE(dut.u_traceback.decode_state)
    `PROBE(dut.u_traceback.dec_valid)
    `PROBE(dut.u_output_reversal.g_pair_group[0].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[1].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[2].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[3].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[4].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[5].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[6].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[7].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[8].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[9].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[10].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[11].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[12].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[13].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[14].group_pairs)
    `PROBE(dut.u_output_reversal.g_pair_group[15].group_pairs)
    `PROBE(dut.u_output_reversal.block_held)
    `PROBE(dut.u_output_reversal.output_block)
    `PROBE(dut.u_output_reversal.rev_valid)

    // Delay lines
    `PROBE(dut.u_sample_delay.carried_valid)
    `PROBE(dut.u_sample_delay.write_address)
    `PROBE(dut.u_sample_delay.read_armed)
    `PROBE(dut.u_sample_delay.capture_enable)
    `PROBE(dut.u_sample_delay.read_valid)

    // Adaptation
    `PROBE(dut.u_target_adapt.history_a)
    `PROBE(dut.u_target_adapt.history_b)
    `PROBE(dut.u_target_adapt.history_count)
    `PROBE(dut.u_target_adapt.sign_train)
    `PROBE(dut.u_target_adapt.update_a)
    `PROBE(dut.u_target_adapt.update_b)
    `PROBE(dut.u_target_adapt.accumulator_a)
    `PROBE(dut.u_target_adapt.accumulator_b)
    `PROBE(dut.u_target_adapt.g_cross[0].g_used.accumulator_c)
    `PROBE(dut.u_target_adapt.hA_eff)
    `PROBE(dut.u_target_adapt.hB_eff)
    `PROBE(dut.u_target_adapt.c_eff)

    // Decision port state
    `PROBE(dut.u_decision_output.write_pointer)
    `PROBE(dut.u_decision_output.read_pointer)
    `PROBE(dut.u_decision_output.cfg_waiting)
    `PROBE(dut.u_decision_output.no_neighbor_state)
    `PROBE(dut.u_decision_output.padding_state)
    `PROBE(dut.u_decision_output.train_ok)
  endtask

  `undef PROBE

  // Check in the middle of every clk_det cycle once the resets have ended
  always @(negedge clk_det)
    if (checking)
      check_state();

  // Stream words, offered on clk_sys and taken at an edge with stream_ready
  logic [31:0] words [$];
  logic        ready_before_edge = 1'b0;

  always @(negedge clk_sys)
    ready_before_edge = stream_ready;

  always @(posedge clk_sys) begin
    if (stream_valid === 1'b1 && ready_before_edge === 1'b1) begin
      void'(words.pop_front());
      words_taken++;
    end
    #(DRIVE_DELAY_NS);
    bus_in_data = {$urandom, $urandom, $urandom, $urandom};
    bus_in_ctrl = 8'($urandom);
    stream_valid = words.size() > 0;
    stream_data = stream_valid ? words[0] : $urandom;
  end

  // Count the decided pairs
  always @(negedge clk_det)
    if (checking && decision_valid === 1'b1)
      pairs_seen++;

  // Queue a configuration and the neighbor page of its segment. load_taps
  // stays clear, so that the accumulators adapt from their reset values and
  // a missing reset stays visible.
  int words_total;

  task automatic queue_packets();
    logic [31:0] word1;
    int          payload_words;

    word1 = {1'b0, 3'd4, 1'b0, 1'b1, 1'b1, 1'b0, 24'h082030};
    words.push_back(32'h2000_0000);
    words.push_back(word1);
    words.push_back(32'h0008_2030);
    words.push_back(32'h0000_0000);
    words.push_back(32'(DATA_SAMPLES));
    words.push_back(32'(SEGMENT_NUMBER));

    payload_words = (DATA_SAMPLES + BIT_OFFSET + 31) / 32;
    words.push_back({4'd1, 12'(SEGMENT_NUMBER), 6'd0, 1'b0, 9'(payload_words - 1)});
    words.push_back(32'(BIT_OFFSET));
    for (int word = 0; word < payload_words; word++)
      words.push_back($urandom);
    words_total = words.size();
  endtask

  // Drive one clk_det cycle of the sample port
  task automatic drive_sample(bit valid, bit start);
    @(posedge clk_det);
    #(DRIVE_DELAY_NS);
    sample_valid = valid;
    sample_start = start;
    sample_a = valid ? 8'($signed($urandom_range(0, 200)) - 100) : 8'h00;
    sample_b = valid ? 8'($signed($urandom_range(0, 200)) - 100) : 8'h00;
  endtask

  // Finish with the verdict
  task automatic finish_run(string reason);
    if (reason != "") begin
      errors++;
      $display("ERROR: %s", reason);
    end
    $display("checks: %0d cycles of %0d probes, %0d probes unknown at least once", checks, probes,
             unknown_count.size());
    foreach (unknown_count[name])
      $display("  %s unknown in %0d checks", name, unknown_count[name]);
    $display("traffic: %0d of %0d stream words taken, %0d pairs decided", words_taken, words_total, pairs_seen);
    $display("errors: %0d", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic run_test();
    int waited;

    $display("reset_x: clk_det %0.3f ns, clk_sys %0.3f ns, both resets %0.1f ns from %0.1f ns",
             DET_PERIOD_NS, SYS_PERIOD_NS, RESET_LENGTH_NS, RESET_START_NS);

    // Run the clocks from the unknown state, then reset both domains at
    // the shortest length that the interface allows
    #(RESET_START_NS);
    rst_det_n = 1'b0;
    rst_sys_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_det_n = 1'b1;
    rst_sys_n = 1'b1;
    checking = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // Send the packets and wait for the stream to take them
    queue_packets();
    waited = 0;
    while (words.size() > 0 && waited < STREAM_WAIT_CYCLES) begin
      @(posedge clk_det);
      waited++;
    end
    if (words.size() > 0) begin
      finish_run($sformatf("%0d stream words still waiting after %0d cycles", words.size(), waited));
      return;
    end
    $display("stream words taken by %0.3f ns", $realtime);

    // Start the segment after the lead time, with a short gap now and then
    repeat (LEAD_CYCLES)
      drive_sample(1'b0, 1'b0);
    for (int index = 0; index < DATA_SAMPLES + PADDING_SAMPLES; index++) begin
      drive_sample(1'b1, index == 0);
      if (index % 97 == 96)
        repeat (3)
          drive_sample(1'b0, 1'b0);
      if (index % 500 == 499)
        $display("sample %0d of %0d at %0.3f ns: %0d pairs decided, %0d errors", index + 1,
                 DATA_SAMPLES + PADDING_SAMPLES, $realtime, pairs_seen, errors);
    end
    repeat (8)
      drive_sample(1'b0, 1'b0);

    if (pairs_seen < DATA_SAMPLES)
      finish_run($sformatf("only %0d pairs decided, %0d expected", pairs_seen, DATA_SAMPLES));
    else
      finish_run("");
  endtask

  initial
    run_test();

endmodule
