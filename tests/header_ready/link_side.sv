// Stream side of gimlet_vd for the header proof

module link_side (
  input  logic        clk_det,
  input  logic        rst_det_n,
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  input  logic        scan_mode,
  input  logic        stream_valid,
  input  logic [31:0] stream_data,
  input  logic        step,
  input  logic        seg_start,
  input  logic        data_step,
  input  logic [11:0] seg_number,
  input  logic        start_known,
  input  logic        start_sets_number,
  input  logic [11:0] pend_number,
  input  logic [19:0] start_length,
  input  logic        next_known,
  input  logic [11:0] next_number,
  input  logic [1:0]  release_free,
  output logic        stream_ready,
  output logic        link_up,
  output logic        header_open,
  output logic        between_ready,
  output logic        page_taken,
  output logic        link_return,
  output logic [1:0]  held,
  output logic [1:0]  released
);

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

  // Receive the buffer stream
  logic        link_up_sys;
  logic [1:0]  bank_free_sys;
  logic        config_busy;
  logic        config_send;
  logic [1:0]  fill_done;
  logic [23:0] fill_segment;
  logic [11:0] fill_page;
  logic [19:0] fill_offset;
  logic [1:0]  nram_wr_en;
  logic [8:0]  nram_wr_addr;
  logic [31:0] nram_wr_data;
  logic [29:0] shadow_word1;
  logic [23:0] shadow_word2;
  logic [23:0] shadow_word3;
  logic [19:0] shadow_word4;
  logic [11:0] shadow_word5;

  stream_receiver u_stream_receiver (
    .clk          (clk_sys),
    .rst_n        (sys_rst_n),
    .scan_en      (1'b0),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .stream_ready (stream_ready),
    .link_up      (link_up_sys),
    .bank_free    (bank_free_sys),
    .config_busy  (config_busy),
    .config_send  (config_send),
    .fill_done    (fill_done),
    .fill_segment (fill_segment),
    .fill_page    (fill_page),
    .fill_offset  (fill_offset),
    .nram_wr_en   (nram_wr_en),
    .nram_wr_addr (nram_wr_addr),
    .nram_wr_data (nram_wr_data),
    .shadow_word1 (shadow_word1),
    .shadow_word2 (shadow_word2),
    .shadow_word3 (shadow_word3),
    .shadow_word4 (shadow_word4),
    .shadow_word5 (shadow_word5)
  );

  // Cross between the clocks
  logic       link_up_det;
  logic [1:0] bank_held;
  logic [1:0] bank_release;
  logic [1:0] aligner_release;
  logic       config_arrive;

  // Take the releases from an input for the header tasks, which assume what
  // the release tasks prove of the aligner
`ifdef FREE_RELEASE
  assign bank_release = release_free;
`else
  assign bank_release = aligner_release;
`endif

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

  // Release the banks
  logic [1:0]  nram_rd_en;
  logic [17:0] nram_rd_addr;
  logic [2:0]  nbit;
  logic [2:0]  nbit_ok;
  logic        hist_use;
  logic        ev_start_nn;
  logic        ev_nn_rise;

  neighbor_aligner u_neighbor_aligner (
    .clk               (clk_det),
    .rst_n             (det_rst_n),
    .scan_en           (1'b0),
    .scan_mode         (scan_mode),
    .step              (step),
    .seg_start         (seg_start),
    .data_step         (data_step),
    .link_up           (link_up_det),
    .seg_number        (seg_number),
    .start_known       (start_known),
    .start_sets_number (start_sets_number),
    .pend_number       (pend_number),
    .start_length      (start_length),
    .next_known        (next_known),
    .next_number       (next_number),
    .bank_held         (bank_held),
    .bank_segment      (fill_segment),
    .bank_page         (fill_page),
    .bank_offset       (fill_offset),
    .bank_release      (aligner_release),
    .nram_rd_en        (nram_rd_en),
    .nram_rd_addr      (nram_rd_addr),
    .nram_rd_data0     (32'd0),
    .nram_rd_data1     (32'd0),
    .nbit              (nbit),
    .nbit_ok           (nbit_ok),
    .hist_use          (hist_use),
    .ev_start_nn       (ev_start_nn),
    .ev_nn_rise        (ev_nn_rise)
  );

  // Bring out the terms of the properties (state 0 is HEADER)
  assign link_up = link_up_sys;
  assign header_open = stream_ready & (u_stream_receiver.state == 2'd0);
  assign between_ready = u_stream_receiver.between_ready;
  assign page_taken = u_stream_receiver.take_header & (stream_data[31:28] == 4'd1);
  assign link_return = u_stream_receiver.link_return;
  assign held = bank_held;
  assign released = bank_release;

endmodule
