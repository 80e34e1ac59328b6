// Detector configuration and segment numbering

module detector_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         step,
  input  logic         seg_start,
  input  logic         start_next,
  input  logic [20:0]  rel_count,
  input  logic         link_up,
  input  logic         config_arrive,
  input  logic         rev_valid,
  input  logic [10:0]  rev_index,
  input  logic [10:0]  sample_index,
  input  logic [29:0]  shadow_word1,
  input  logic [23:0]  shadow_word2,
  input  logic [23:0]  shadow_word3,
  input  logic [19:0]  shadow_word4,
  input  logic [11:0]  shadow_word5,
  output logic         cfg_load,
  output logic         cfg_apply,
  output logic [23:0]  cfg_hA,
  output logic [23:0]  cfg_hB,
  output logic [23:0]  cfg_c,
  output logic         adapt_enable,
  output logic [2:0]   adapt_shift,
  output logic         data_step,
  output logic         ev_pad,
  output logic [11:0]  seg_number,
  output logic         start_known,
  output logic         start_sets_number,
  output logic [11:0]  pend_number,
  output logic [19:0]  start_length,
  output logic         next_known,
  output logic [11:0]  next_number
);

  // Capture the held shadow as pending
  logic        arrive_clk;
  logic [29:0] pend_word1;
  logic [23:0] pend_word2;
  logic [23:0] pend_word3;
  logic [19:0] pend_word4;
  logic [11:0] pend_word5;

  clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (config_arrive),
    .test_enable (scan_en),
    .gated_clk   (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    pend_word1 <= shadow_word1;
    pend_word2 <= shadow_word2;
    pend_word3 <= shadow_word3;
    pend_word4 <= shadow_word4;
    pend_word5 <= shadow_word5;
  end

  // Split the pending fields
  logic       pend_load_taps;
  logic       pend_adapt_enable;
  logic       pend_set_segment;
  logic [2:0] pend_adapt_shift;

  assign cfg_hA = pend_word1[23:0];
  assign pend_load_taps = pend_word1[24];
  assign pend_adapt_enable = pend_word1[25];
  assign pend_set_segment = pend_word1[26];
  assign pend_adapt_shift = pend_word1[29:27];
  assign cfg_hB = pend_word2;
  assign cfg_c = pend_word3;

  // Track the pending age in cycles
  // The configuration is armed after 32 cycles by a register set a cycle
  // ahead, so that its taps load before its start. A start in the first cycle
  // with the link down still takes it, no later than three cycles after the
  // clk_sys reset.
  logic       pend_valid;
  logic [4:0] pend_age;
  logic       armed;
  logic       armed_next;
  logic       apply;

  assign apply = seg_start & armed;
  assign cfg_apply = apply & pend_load_taps;
  assign armed_next = link_up & ~config_arrive & ~apply & pend_valid & (armed | (&pend_age));
  assign cfg_load = start_next & armed_next & pend_load_taps;

  // Drop the pending configuration when the link shows a clk_sys reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_age <= '0;
      armed <= 1'b0;
    end else begin
      armed <= armed_next;
      if (!link_up) begin
        pend_valid <= 1'b0;
        pend_age <= '0;
      end else if (config_arrive) begin
        pend_valid <= 1'b1;
        pend_age <= '0;
      end else if (apply) begin
        pend_valid <= 1'b0;
        pend_age <= '0;
      end else if (pend_valid && !armed) begin
        pend_age <= pend_age + 5'd1;
      end
    end
  end

  // Keep the fields of the current segment
  logic        seg_known;
  logic [19:0] seg_length;
  logic [11:0] seg_number_inc;
  logic [11:0] start_number;

  assign seg_number_inc = seg_number + 12'd1;
  assign pend_number = pend_word5;
  assign start_sets_number = armed & pend_set_segment;
  assign start_known = start_sets_number | seg_known;
  assign start_number = start_sets_number ? pend_word5 : seg_number_inc;
  assign start_length = armed ? pend_word4 : seg_length;
  assign next_known = (pend_valid & pend_set_segment) | seg_known;
  assign next_number = (pend_valid & pend_set_segment) ? pend_word5 : seg_number_inc;

  logic       seg_adapt_enable;
  logic [2:0] seg_adapt_shift;
  logic       start_adapt_enable;
  logic [2:0] start_adapt_shift;

  assign start_adapt_enable = apply ? pend_adapt_enable : seg_adapt_enable;
  assign start_adapt_shift = apply ? pend_adapt_shift : seg_adapt_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_adapt_enable <= 1'b0;
      seg_adapt_shift <= 3'd4;
      seg_length <= 20'hfffff;
    end else if (apply) begin
      seg_adapt_enable <= pend_adapt_enable;
      seg_adapt_shift <= pend_adapt_shift;
      seg_length <= pend_word4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_known <= 1'b0;
      seg_number <= '0;
    end else begin
      if (seg_start) begin
        seg_number <= start_number;
      end
      if (!link_up) begin
        seg_known <= 1'b0;
      end else if (seg_start) begin
        seg_known <= start_known;
      end
    end
  end

  // Mark data and padding steps
  // The count and the length change only at the end of a step, so the
  // compares for the next step are registered there.
  logic data_left;
  logic pad_due;
  logic length_reached;
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  assign length_reached = (rel_count + 21'd1) == {1'b0, seg_length};

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_left <= 1'b1;
      pad_due <= 1'b0;
    end else if (seg_start) begin
      data_left <= start_length > 20'd1;
      pad_due <= start_length == 20'd1;
    end else begin
      data_left <= data_left & ~length_reached;
      pad_due <= length_reached;
    end
  end

  assign data_step = seg_start ? (start_length != '0) : data_left;
  assign ev_pad = step & (seg_start ? (start_length == '0) : pad_due);

  // Carry the adaptation fields of each segment to its pairs at the reversal
  // output, where they are used
  logic [7:0][10:0] queue_index;
  logic [7:0]       queue_enable;
  logic [7:0][2:0]  queue_shift;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic             queue_empty;
  logic             head_match;
  logic             pair_enable;
  logic [2:0]       pair_shift;

  assign queue_empty = write_pointer == read_pointer;
  assign head_match = rev_valid & ~queue_empty & (queue_index[read_pointer[2:0]] == rev_index);
  assign adapt_enable = head_match ? queue_enable[read_pointer[2:0]] : pair_enable;
  assign adapt_shift = head_match ? queue_shift[read_pointer[2:0]] : pair_shift;

  always_ff @(posedge step_clk) begin
    if (seg_start) begin
      queue_index[write_pointer[2:0]] <= sample_index;
      queue_enable[write_pointer[2:0]] <= start_adapt_enable;
      queue_shift[write_pointer[2:0]] <= start_adapt_shift;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      pair_enable <= 1'b0;
      pair_shift <= 3'd4;
    end else begin
      if (seg_start) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (head_match) begin
        read_pointer <= read_pointer + 4'd1;
      end
      pair_enable <= adapt_enable;
      pair_shift <= adapt_shift;
    end
  end

  // Check the queue room. Starts are 256 steps apart, so at most five wait
  // for their pair. Unknown values before the first reset do not count, and
  // neither does test mode, whose shift leaves the pointers where it ends,
  // until the end of a reset with scan_en and scan_mode low.
  logic queue_full;

  assign queue_full = write_pointer == {~read_pointer[3], read_pointer[2:0]};

  logic test_seen = 1'b0;
  logic test_reset = 1'b0;

  always_ff @(posedge clk) begin
    test_seen <= scan_en || scan_mode || (test_seen && !(test_reset && rst_n));
    test_reset <= !scan_en && !scan_mode && test_seen && (test_reset || !rst_n);
  end

  property queue_room;
    @(posedge step_clk) scan_en || scan_mode || test_seen || !(seg_start === 1'b1 && queue_full === 1'b1 && head_match === 1'b0);
  endproperty

  assert property (queue_room);

endmodule
