// Gimlet-VD two-track detector

module gimlet_vd #(
  parameter int CROSS_TAPS = 3
) (
  input  logic         clk_det,
  input  logic         rst_det_n,
  input  logic         clk_sys,
  input  logic         rst_sys_n,
  input  logic         sample_valid,
  input  logic         sample_start,
  input  logic [7:0]   sample_a,
  input  logic [7:0]   sample_b,
  output logic         decision_valid,
  output logic         decision_start,
  output logic         decision_a,
  output logic         decision_b,
  output logic         decision_no_neighbor,
  input  logic         stream_valid,
  input  logic [31:0]  stream_data,
  output logic         stream_ready,
  input  logic [127:0] bus_in_data,
  input  logic [7:0]   bus_in_ctrl,
  output logic [127:0] bus_out_data,
  output logic [7:0]   bus_out_ctrl,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int B_ENTRIES = 8 << CROSS_TAPS;

  // Tie the scan outputs until the chains are stitched after placement
  assign scan_out = '0;

  // Synchronize the resets
  logic det_rst_n;
  logic sys_rst_n;

  reset_sync u_reset_det (
    .clk         (clk_det),
    .rst_async_n (rst_det_n),
    .scan_mode   (scan_mode),
    .rst_n       (det_rst_n)
  );

  reset_sync u_reset_sys (
    .clk         (clk_sys),
    .rst_async_n (rst_sys_n),
    .scan_mode   (scan_mode),
    .rst_n       (sys_rst_n)
  );

  // Pass the bus through
  passthrough_bus u_passthrough_bus (
    .clk          (clk_sys),
    .bus_in_data  (bus_in_data),
    .bus_in_ctrl  (bus_in_ctrl),
    .bus_out_data (bus_out_data),
    .bus_out_ctrl (bus_out_ctrl)
  );

  // Receive the buffer stream
  logic         link_up_sys;
  logic [1:0]   bank_free_sys;
  logic         config_busy;
  logic         config_send;
  logic [1:0]   fill_done;
  logic [23:0]  fill_segment;
  logic [11:0]  fill_page;
  logic [19:0]  fill_offset;
  logic [1:0]   nram_wr_en;
  logic [8:0]   nram_wr_addr;
  logic [31:0]  nram_wr_data;
  logic [29:0]  shadow_word1;
  logic [23:0]  shadow_word2;
  logic [23:0]  shadow_word3;
  logic [19:0]  shadow_word4;
  logic [11:0]  shadow_word5;

  stream_receiver u_stream_receiver (
    .clk           (clk_sys),
    .rst_n         (sys_rst_n),
    .scan_en       (scan_en),
    .stream_valid  (stream_valid),
    .stream_data   (stream_data),
    .stream_ready  (stream_ready),
    .link_up       (link_up_sys),
    .bank_free     (bank_free_sys),
    .config_busy   (config_busy),
    .config_send   (config_send),
    .fill_done     (fill_done),
    .fill_segment  (fill_segment),
    .fill_page     (fill_page),
    .fill_offset   (fill_offset),
    .nram_wr_en    (nram_wr_en),
    .nram_wr_addr  (nram_wr_addr),
    .nram_wr_data  (nram_wr_data),
    .shadow_word1  (shadow_word1),
    .shadow_word2  (shadow_word2),
    .shadow_word3  (shadow_word3),
    .shadow_word4  (shadow_word4),
    .shadow_word5  (shadow_word5)
  );

  // Cross between the clocks
  logic         link_up_det;
  logic [1:0]   bank_held;
  logic [1:0]   bank_release;
  logic         config_arrive;

  domain_crossing u_domain_crossing (
    .clk_det       (clk_det),
    .det_rst_n     (det_rst_n),
    .clk_sys       (clk_sys),
    .sys_rst_n     (sys_rst_n),
    .fill_done     (fill_done),
    .config_send   (config_send),
    .link_up_sys   (link_up_sys),
    .bank_free_sys (bank_free_sys),
    .config_busy   (config_busy),
    .bank_release  (bank_release),
    .link_up_det   (link_up_det),
    .bank_held     (bank_held),
    .config_arrive (config_arrive)
  );

  // Store neighbor pages, written on clk_sys and read on clk_det
  logic [1:0]   nram_rd_en;
  logic [17:0]  nram_rd_addr;
  logic [31:0]  nram_rd_data0;
  logic [31:0]  nram_rd_data1;

  sram_2p #(
    .WORDS (512),
    .BITS  (32)
  ) u_neighbor_ram0 (
    .wr_clk    (clk_sys),
    .wr_rst_n  (sys_rst_n),
    .wr_en     (nram_wr_en[0]),
    .wr_addr   (nram_wr_addr),
    .wr_data   (nram_wr_data),
    .rd_clk    (clk_det),
    .rd_rst_n  (det_rst_n),
    .rd_en     (nram_rd_en[0]),
    .rd_addr   (nram_rd_addr[8:0]),
    .rd_data   (nram_rd_data0),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

  sram_2p #(
    .WORDS (512),
    .BITS  (32)
  ) u_neighbor_ram1 (
    .wr_clk    (clk_sys),
    .wr_rst_n  (sys_rst_n),
    .wr_en     (nram_wr_en[1]),
    .wr_addr   (nram_wr_addr),
    .wr_data   (nram_wr_data),
    .rd_clk    (clk_det),
    .rd_rst_n  (det_rst_n),
    .rd_en     (nram_rd_en[1]),
    .rd_addr   (nram_rd_addr[17:9]),
    .rd_data   (nram_rd_data1),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

  // Take the samples
  logic         step;
  logic         seg_start;
  logic         start_next;
  logic [10:0]  sample_index;
  logic [20:0]  rel_count;
  logic [2:0]   nbit;
  logic [2:0]   nbit_ok;
  logic         hist_use;
  logic [7:0]   ya1;
  logic [7:0]   yb1;
  logic         s1_valid;
  logic [23:0]  hA_eff;
  logic [23:0]  hB_eff;
  logic [23:0]  c_eff;

  input_stage #(
    .CROSS_TAPS (CROSS_TAPS)
  ) u_input_stage (
    .clk          (clk_det),
    .rst_n        (det_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_start (sample_start),
    .sample_a     (sample_a),
    .sample_b     (sample_b),
    .nbit         (nbit),
    .nbit_ok      (nbit_ok),
    .hist_use     (hist_use),
    .c_eff        (c_eff),
    .step         (step),
    .seg_start    (seg_start),
    .start_next   (start_next),
    .sample_index (sample_index),
    .rel_count    (rel_count),
    .ya1          (ya1),
    .yb1          (yb1),
    .s1_valid     (s1_valid)
  );

  // Apply the configuration
  logic         rev_valid;
  logic         rev_a;
  logic         rev_b;
  logic [10:0]  rev_index;
  logic         cfg_load;
  logic         cfg_apply;
  logic [23:0]  cfg_hA;
  logic [23:0]  cfg_hB;
  logic [23:0]  cfg_c;
  logic         adapt_enable;
  logic [2:0]   adapt_shift;
  logic         data_step;
  logic         ev_pad;
  logic [11:0]  seg_number;
  logic         start_known;
  logic         start_sets_number;
  logic [11:0]  pend_number;
  logic [19:0]  start_length;
  logic         next_known;
  logic [11:0]  next_number;

  detector_config u_detector_config (
    .clk           (clk_det),
    .rst_n         (det_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .step          (step),
    .seg_start     (seg_start),
    .start_next    (start_next),
    .rel_count     (rel_count),
    .link_up       (link_up_det),
    .config_arrive (config_arrive),
    .rev_valid     (rev_valid),
    .rev_index     (rev_index),
    .sample_index  (sample_index),
    .shadow_word1  (shadow_word1),
    .shadow_word2  (shadow_word2),
    .shadow_word3  (shadow_word3),
    .shadow_word4  (shadow_word4),
    .shadow_word5  (shadow_word5),
    .cfg_load      (cfg_load),
    .cfg_apply     (cfg_apply),
    .cfg_hA        (cfg_hA),
    .cfg_hB        (cfg_hB),
    .cfg_c         (cfg_c),
    .adapt_enable  (adapt_enable),
    .adapt_shift   (adapt_shift),
    .data_step     (data_step),
    .ev_pad        (ev_pad),
    .seg_number    (seg_number),
    .start_known   (start_known),
    .start_sets_number (start_sets_number),
    .pend_number   (pend_number),
    .start_length  (start_length),
    .next_known    (next_known),
    .next_number   (next_number)
  );

  // Align the neighbor bits
  logic         ev_start_nn;
  logic         ev_nn_rise;

  neighbor_aligner u_neighbor_aligner (
    .clk           (clk_det),
    .rst_n         (det_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .step          (step),
    .seg_start     (seg_start),
    .data_step     (data_step),
    .link_up       (link_up_det),
    .seg_number    (seg_number),
    .start_known   (start_known),
    .start_sets_number (start_sets_number),
    .pend_number   (pend_number),
    .start_length  (start_length),
    .next_known    (next_known),
    .next_number   (next_number),
    .bank_held     (bank_held),
    .bank_segment  (fill_segment),
    .bank_page     (fill_page),
    .bank_offset   (fill_offset),
    .bank_release  (bank_release),
    .nram_rd_en    (nram_rd_en),
    .nram_rd_addr  (nram_rd_addr),
    .nram_rd_data0 (nram_rd_data0),
    .nram_rd_data1 (nram_rd_data1),
    .nbit          (nbit),
    .nbit_ok       (nbit_ok),
    .hist_use      (hist_use),
    .ev_start_nn   (ev_start_nn),
    .ev_nn_rise    (ev_nn_rise)
  );

  // Build the expected-value table
  logic [8*9-1:0]       ea;
  logic [B_ENTRIES*9-1:0] eb;

  expected_table #(
    .CROSS_TAPS (CROSS_TAPS)
  ) u_expected_table (
    .clk     (clk_det),
    .rst_n   (det_rst_n),
    .step    (step),
    .scan_en (scan_en),
    .hA_eff  (hA_eff),
    .hB_eff  (hB_eff),
    .c_eff   (c_eff),
    .ea      (ea),
    .eb      (eb)
  );

  // Form the branch metrics
  logic [64*9-1:0] bm;
  logic            s3_valid;

  branch_metric #(
    .CROSS_TAPS (CROSS_TAPS)
  ) u_branch_metric (
    .clk      (clk_det),
    .rst_n    (det_rst_n),
    .step     (step),
    .scan_en  (scan_en),
    .ya1      (ya1),
    .yb1      (yb1),
    .s1_valid (s1_valid),
    .ea       (ea),
    .eb       (eb),
    .bm       (bm),
    .s3_valid (s3_valid)
  );

  // Add, compare and select
  logic [31:0] dec_word;
  logic        s4_valid;

  acs_array u_acs_array (
    .clk      (clk_det),
    .rst_n    (det_rst_n),
    .step     (step),
    .scan_en  (scan_en),
    .bm       (bm),
    .s3_valid (s3_valid),
    .dec_word (dec_word),
    .s4_valid (s4_valid)
  );

  // Store survivors and trace back
`ifdef SURVIVOR_TWO_MACROS
  // Two 32 x 512 macros: logical banks 0 and 1 in u_survivor_ram0, 2 and 3
  // in u_survivor_ram1, each at address {bank[0], index}
  logic [1:0]  surv_wr_en;
  logic [8:0]  surv_wr_addr;
  logic [31:0] surv_wr_data;
  logic [1:0]  surv_rd_en;
  logic [8:0]  surv_rd_addr;
  logic [31:0] surv_rd_data0;
  logic [31:0] surv_rd_data1;
  logic        dec_valid;
  logic        dec_a;
  logic        dec_b;
  logic [7:0]  dec_index;
  logic        dec_block_odd;

  sram_2p #(
    .WORDS (512),
    .BITS  (32)
  ) u_survivor_ram0 (
    .wr_clk    (clk_det),
    .wr_rst_n  (det_rst_n),
    .wr_en     (surv_wr_en[0]),
    .wr_addr   (surv_wr_addr),
    .wr_data   (surv_wr_data),
    .rd_clk    (clk_det),
    .rd_rst_n  (det_rst_n),
    .rd_en     (surv_rd_en[0]),
    .rd_addr   (surv_rd_addr),
    .rd_data   (surv_rd_data0),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

  sram_2p #(
    .WORDS (512),
    .BITS  (32)
  ) u_survivor_ram1 (
    .wr_clk    (clk_det),
    .wr_rst_n  (det_rst_n),
    .wr_en     (surv_wr_en[1]),
    .wr_addr   (surv_wr_addr),
    .wr_data   (surv_wr_data),
    .rd_clk    (clk_det),
    .rd_rst_n  (det_rst_n),
    .rd_en     (surv_rd_en[1]),
    .rd_addr   (surv_rd_addr),
    .rd_data   (surv_rd_data1),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

  traceback u_traceback (
    .clk           (clk_det),
    .rst_n         (det_rst_n),
    .step          (step),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .dec_word      (dec_word),
    .s4_valid      (s4_valid),
    .surv_wr_en    (surv_wr_en),
    .surv_wr_addr  (surv_wr_addr),
    .surv_wr_data  (surv_wr_data),
    .surv_rd_en    (surv_rd_en),
    .surv_rd_addr  (surv_rd_addr),
    .surv_rd_data0 (surv_rd_data0),
    .surv_rd_data1 (surv_rd_data1),
    .dec_valid     (dec_valid),
    .dec_a         (dec_a),
    .dec_b         (dec_b),
    .dec_index     (dec_index),
    .dec_block_odd (dec_block_odd)
  );
`else
  logic [3:0]  surv_wr_en;
  logic [7:0]  surv_wr_addr;
  logic [31:0] surv_wr_data;
  logic [3:0]  surv_rd_en;
  logic [7:0]  surv_rd_addr;
  logic [31:0] surv_rd_data0;
  logic [31:0] surv_rd_data1;
  logic [31:0] surv_rd_data2;
  logic [31:0] surv_rd_data3;
  logic        dec_valid;
  logic        dec_a;
  logic        dec_b;
  logic [7:0]  dec_index;
  logic        dec_block_odd;

  sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_survivor_ram0 (
    .wr_clk    (clk_det),
    .wr_rst_n  (det_rst_n),
    .wr_en     (surv_wr_en[0]),
    .wr_addr   (surv_wr_addr),
    .wr_data   (surv_wr_data),
    .rd_clk    (clk_det),
    .rd_rst_n  (det_rst_n),
    .rd_en     (surv_rd_en[0]),
    .rd_addr   (surv_rd_addr),
    .rd_data   (surv_rd_data0),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

  sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_survivor_ram1 (
    .wr_clk    (clk_det),
    .wr_rst_n  (det_rst_n),
    .wr_en     (surv_wr_en[1]),
    .wr_addr   (surv_wr_addr),
    .wr_data   (surv_wr_data),
    .rd_clk    (clk_det),
    .rd_rst_n  (det_rst_n),
    .rd_en     (surv_rd_en[1]),
    .rd_addr   (surv_rd_addr),
    .rd_data   (surv_rd_data1),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

  sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_survivor_ram2 (
    .wr_clk    (clk_det),
    .wr_rst_n  (det_rst_n),
    .wr_en     (surv_wr_en[2]),
    .wr_addr   (surv_wr_addr),
    .wr_data   (surv_wr_data),
    .rd_clk    (clk_det),
    .rd_rst_n  (det_rst_n),
    .rd_en     (surv_rd_en[2]),
    .rd_addr   (surv_rd_addr),
    .rd_data   (surv_rd_data2),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

  sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_survivor_ram3 (
    .wr_clk    (clk_det),
    .wr_rst_n  (det_rst_n),
    .wr_en     (surv_wr_en[3]),
    .wr_addr   (surv_wr_addr),
    .wr_data   (surv_wr_data),
    .rd_clk    (clk_det),
    .rd_rst_n  (det_rst_n),
    .rd_en     (surv_rd_en[3]),
    .rd_addr   (surv_rd_addr),
    .rd_data   (surv_rd_data3),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

  traceback u_traceback (
    .clk           (clk_det),
    .rst_n         (det_rst_n),
    .step          (step),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .dec_word      (dec_word),
    .s4_valid      (s4_valid),
    .surv_wr_en    (surv_wr_en),
    .surv_wr_addr  (surv_wr_addr),
    .surv_wr_data  (surv_wr_data),
    .surv_rd_en    (surv_rd_en),
    .surv_rd_addr  (surv_rd_addr),
    .surv_rd_data0 (surv_rd_data0),
    .surv_rd_data1 (surv_rd_data1),
    .surv_rd_data2 (surv_rd_data2),
    .surv_rd_data3 (surv_rd_data3),
    .dec_valid     (dec_valid),
    .dec_a         (dec_a),
    .dec_b         (dec_b),
    .dec_index     (dec_index),
    .dec_block_odd (dec_block_odd)
  );
`endif

  // Reverse the decoded blocks
  output_reversal u_output_reversal (
    .clk           (clk_det),
    .rst_n         (det_rst_n),
    .step          (step),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_a         (dec_a),
    .dec_b         (dec_b),
    .dec_index     (dec_index),
    .dec_block_odd (dec_block_odd),
    .rev_valid     (rev_valid),
    .rev_a         (rev_a),
    .rev_b         (rev_b),
    .rev_index     (rev_index)
  );

  // Delay the samples for adaptation
  logic        dl_wr_en;
  logic [9:0]  dl_wr_addr;
  logic [7:0]  dl_wr_data_a;
  logic [7:0]  dl_wr_data_b;
  logic        dl_rd_en;
  logic [9:0]  dl_rd_addr;
  logic [7:0]  dl_rd_data_a;
  logic [7:0]  dl_rd_data_b;
  logic [7:0]  ya_del;
  logic [7:0]  yb_del;
  logic        del_valid;

  sram_2p #(
    .WORDS (1024),
    .BITS  (8)
  ) u_delay_ram_a (
    .wr_clk    (clk_det),
    .wr_rst_n  (det_rst_n),
    .wr_en     (dl_wr_en),
    .wr_addr   (dl_wr_addr),
    .wr_data   (dl_wr_data_a),
    .rd_clk    (clk_det),
    .rd_rst_n  (det_rst_n),
    .rd_en     (dl_rd_en),
    .rd_addr   (dl_rd_addr),
    .rd_data   (dl_rd_data_a),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

  sram_2p #(
    .WORDS (1024),
    .BITS  (8)
  ) u_delay_ram_b (
    .wr_clk    (clk_det),
    .wr_rst_n  (det_rst_n),
    .wr_en     (dl_wr_en),
    .wr_addr   (dl_wr_addr),
    .wr_data   (dl_wr_data_b),
    .rd_clk    (clk_det),
    .rd_rst_n  (det_rst_n),
    .rd_en     (dl_rd_en),
    .rd_addr   (dl_rd_addr),
    .rd_data   (dl_rd_data_b),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

  sample_delay u_sample_delay (
    .clk          (clk_det),
    .rst_n        (det_rst_n),
    .step         (step),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .ya1          (ya1),
    .yb1          (yb1),
    .s1_valid     (s1_valid),
    .dl_wr_en     (dl_wr_en),
    .dl_wr_addr   (dl_wr_addr),
    .dl_wr_data_a (dl_wr_data_a),
    .dl_wr_data_b (dl_wr_data_b),
    .dl_rd_en     (dl_rd_en),
    .dl_rd_addr   (dl_rd_addr),
    .dl_rd_data_a (dl_rd_data_a),
    .dl_rd_data_b (dl_rd_data_b),
    .ya_del       (ya_del),
    .yb_del       (yb_del),
    .del_valid    (del_valid)
  );

  // Adapt the taps
  logic train_ok;

  target_adapt #(
    .CROSS_TAPS (CROSS_TAPS)
  ) u_target_adapt (
    .clk          (clk_det),
    .rst_n        (det_rst_n),
    .step         (step),
    .scan_en      (scan_en),
    .rev_valid    (rev_valid),
    .rev_a        (rev_a),
    .rev_b        (rev_b),
    .ya_del       (ya_del),
    .yb_del       (yb_del),
    .ea           (ea),
    .eb           (eb),
    .train_ok     (train_ok),
    .adapt_enable (adapt_enable),
    .adapt_shift  (adapt_shift),
    .cfg_load     (cfg_load),
    .cfg_apply    (cfg_apply),
    .cfg_hA       (cfg_hA),
    .cfg_hB       (cfg_hB),
    .cfg_c        (cfg_c),
    .hA_eff       (hA_eff),
    .hB_eff       (hB_eff),
    .c_eff        (c_eff)
  );

  // Drive the decision port
  decision_output u_decision_output (
    .clk                  (clk_det),
    .rst_n                (det_rst_n),
    .step                 (step),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .rev_valid            (rev_valid),
    .rev_a                (rev_a),
    .rev_b                (rev_b),
    .rev_index            (rev_index),
    .ev_start             (seg_start),
    .ev_start_nn          (ev_start_nn),
    .ev_cfg               (cfg_apply),
    .ev_nn_rise           (ev_nn_rise),
    .ev_pad               (ev_pad),
    .ev_index             (sample_index),
    .decision_valid       (decision_valid),
    .decision_start       (decision_start),
    .decision_a           (decision_a),
    .decision_b           (decision_b),
    .decision_no_neighbor (decision_no_neighbor),
    .train_ok             (train_ok)
  );

endmodule
