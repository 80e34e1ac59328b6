// Neighbor page aligner

module neighbor_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         step,
  input  logic         seg_start,
  input  logic         data_step,
  input  logic         link_up,
  input  logic [11:0]  seg_number,
  input  logic         start_known,
  input  logic         start_sets_number,
  input  logic [11:0]  pend_number,
  input  logic [19:0]  start_length,
  input  logic         next_known,
  input  logic [11:0]  next_number,
  input  logic [1:0]   bank_held,
  input  logic [23:0]  bank_segment,
  input  logic [11:0]  bank_page,
  input  logic [19:0]  bank_offset,
  output logic [1:0]   bank_release,
  output logic [1:0]   nram_rd_en,
  output logic [17:0]  nram_rd_addr,
  input  logic [31:0]  nram_rd_data0,
  input  logic [31:0]  nram_rd_data1,
  output logic [2:0]   nbit,
  output logic [2:0]   nbit_ok,
  output logic         hist_use,
  output logic         ev_start_nn,
  output logic         ev_nn_rise
);

  // Unpack the bank tags
  logic [1:0][11:0] tag_segment;
  logic [1:0][5:0]  tag_page;
  logic [1:0][9:0]  tag_offset;
  logic [1:0][31:0] rd_data;

  assign tag_segment = bank_segment;
  assign tag_page = bank_page;
  assign tag_offset = bank_offset;
  assign rd_data = {nram_rd_data1, nram_rd_data0};

  // Hold the roles of the banks
  logic       next_valid;
  logic       next_bank;
  logic       cur_valid;
  logic       cur_bank;
  logic       switch_pending;
  logic [6:0] cur_page;
  logic [6:0] last_page;
  logic       cur_more;
  logic [8:0] pos_word;
  logic [4:0] pos_bit;

  // Collect the per-bank state
  logic [1:0]       rd_en_q;
  logic [1:0][8:0]  rd_addr_q;
  logic [1:0][5:0]  age;
  logic [1:0][31:0] window0;

  // Register the page needed next. It changes only at a start, a page change,
  // a configuration arrival or a link drop, so the delay is harmless.
  logic        need_in_segment;
  logic        need_valid;
  logic [11:0] need_segment;
  logic [6:0]  need_page;

  assign need_in_segment = cur_valid & cur_more;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_valid <= 1'b0;
      need_segment <= '0;
      need_page <= '0;
    end else begin
      need_valid <= need_in_segment | next_known;
      if (need_in_segment) begin
        need_segment <= seg_number;
        need_page <= cur_page + 7'd1;
      end else begin
        need_segment <= next_number;
        need_page <= '0;
      end
    end
  end

  // Compare each tag with the page needed next
  logic [1:0][11:0] segment_diff;
  logic [1:0]       same_segment;
  logic [1:0]       tag_match;
  logic [1:0]       tag_stale;
  logic [1:0]       is_next;
  logic [1:0]       is_cur;
  logic [1:0]       idle_held;

  for (genvar bank = 0; bank < 2; bank++) begin : g_compare
    assign segment_diff[bank] = tag_segment[bank] - need_segment;
    assign same_segment[bank] = segment_diff[bank] == '0;
    assign tag_match[bank] = need_valid & same_segment[bank] & ({1'b0, tag_page[bank]} == need_page);
    assign tag_stale[bank] = ~need_valid | segment_diff[bank][11] | (same_segment[bank] & ({1'b0, tag_page[bank]} < need_page));
    assign is_next[bank] = next_valid & (next_bank == 1'(bank));
    assign is_cur[bank] = cur_valid & (cur_bank == 1'(bank));
    assign idle_held[bank] = bank_held[bank] & ~is_next[bank] & ~is_cur[bank];
  end

  // Register the tag matches that the neighbor term depends on, to keep that
  // path short. Each compared value changes only far from its next use.
  logic [11:0] seg_number_inc;
  logic [1:0]  match_inc;
  logic [1:0]  match_pend;
  logic [1:0]  match_switch;

  assign seg_number_inc = seg_number + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_inc <= '0;
      match_pend <= '0;
      match_switch <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        match_inc[bank] <= bank_held[bank] & (tag_segment[bank] == seg_number_inc) & (tag_page[bank] == '0);
        match_pend[bank] <= bank_held[bank] & (tag_segment[bank] == pend_number) & (tag_page[bank] == '0);
        match_switch[bank] <= bank_held[bank] & (tag_segment[bank] == seg_number) & ({1'b0, tag_page[bank]} == cur_page + 7'd1);
      end
    end
  end

  // Judge the taken page at a start and at the last bit of a page
  logic next_ready;
  logic start_match;
  logic start_has_nb;
  logic at_last;
  logic judge;
  logic switch_ok;
  logic nb_step;

  assign next_ready = next_valid & age[next_bank][5];
  assign start_match = start_sets_number ? match_pend[next_bank] : match_inc[next_bank];
  assign start_has_nb = link_up & start_known & data_step & next_ready & start_match;
  assign at_last = (pos_word == 9'd511) & (pos_bit == 5'd31);
  assign judge = cur_valid & ~switch_pending & at_last & cur_more;
  assign switch_ok = next_ready & match_switch[next_bank];

  // End the neighbor at the judging step itself when the page is late
  assign nb_step = link_up & (seg_start ? start_has_nb : (cur_valid & ~(judge & ~switch_ok)));

  // Name the events of this step
  logic start_event;
  logic judge_event;
  logic switch_event;
  logic advance;

  assign start_event = step & seg_start & start_has_nb;
  assign judge_event = step & ~seg_start & judge & link_up;
  assign switch_event = step & ~seg_start & switch_pending & link_up;
  assign advance = step & nb_step & ~(judge & ~seg_start);

  // Select the bit in use. A page switch takes effect one step after its
  // judgement.
  logic       use_next;
  logic       use_bank;
  logic [4:0] use_bit;
  logic [8:0] use_word;
  logic       use_bit_value;

  assign use_next = seg_start | switch_pending;
  assign use_bank = use_next ? next_bank : cur_bank;
  assign use_bit = seg_start ? tag_offset[next_bank][4:0] : pos_bit;
  assign use_word = seg_start ? {4'b0, tag_offset[next_bank][9:5]} : pos_word;
  assign use_bit_value = window0[use_bank][use_bit];

  // Release, drop and take banks
  logic       release_cur;
  logic       next_stale;
  logic       drop_next;
  logic [1:0] take;
  logic [1:0] word_change;
  logic [1:0] lose;

  assign release_cur = link_up & cur_valid & step & (seg_start | switch_pending | (judge & ~switch_ok));
  assign next_stale = next_valid & ~start_event & ~switch_event & ~switch_pending & ~tag_match[next_bank];
  assign drop_next = link_up & next_stale & ~tag_stale[next_bank];

  for (genvar bank = 0; bank < 2; bank++) begin : g_action
    assign bank_release[bank] = link_up & ((idle_held[bank] | (is_next[bank] & next_stale)) & tag_stale[bank] | (release_cur & (cur_bank == 1'(bank))));
    assign word_change[bank] = advance & (use_bit == 5'd31) & (use_bank == 1'(bank));
    assign lose[bank] = ~link_up | bank_release[bank] | (drop_next & (next_bank == 1'(bank)));
  end

  assign take[0] = link_up & ~next_valid & idle_held[0] & tag_match[0];
  assign take[1] = link_up & ~next_valid & idle_held[1] & tag_match[1] & ~take[0];

  // Update the roles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_bank <= 1'b0;
      cur_valid <= 1'b0;
      cur_bank <= 1'b0;
      switch_pending <= 1'b0;
    end else if (!link_up) begin
      next_valid <= 1'b0;
      cur_valid <= 1'b0;
      switch_pending <= 1'b0;
    end else begin
      if (step && seg_start) begin
        cur_valid <= start_has_nb;
        switch_pending <= 1'b0;
      end else if (judge_event) begin
        cur_valid <= switch_ok;
        switch_pending <= switch_ok;
      end else if (switch_event) begin
        switch_pending <= 1'b0;
      end
      if (start_event || switch_event) begin
        cur_bank <= next_bank;
        next_valid <= 1'b0;
      end else if (next_stale) begin
        next_valid <= 1'b0;
      end else if (take != 2'b00) begin
        next_valid <= 1'b1;
        next_bank <= take[1];
      end
    end
  end

  // Find the last page that the data reaches
  logic [6:0] last_page_next;

  assign last_page_next = 7'(({1'b0, start_length} + {11'b0, tag_offset[next_bank]} - 21'd1) >> 14);

  // Advance the position in the page
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_page <= '0;
      last_page <= '0;
      cur_more <= 1'b0;
      pos_word <= '0;
      pos_bit <= '0;
    end else begin
      if (start_event) begin
        cur_page <= '0;
        last_page <= last_page_next;
        cur_more <= last_page_next != '0;
      end else if (switch_event) begin
        cur_page <= cur_page + 7'd1;
        cur_more <= cur_page + 7'd1 < last_page;
      end
      if (judge_event) begin
        pos_word <= '0;
        pos_bit <= '0;
      end else if (advance) begin
        if (use_bit == 5'd31) begin
          pos_word <= use_word + 9'd1;
          pos_bit <= '0;
        end else begin
          pos_word <= use_word;
          pos_bit <= use_bit + 5'd1;
        end
      end
    end
  end

  // Keep the neighbor history and report no-neighbor events
  logic [1:0] hist_bit;
  logic [1:0] hist_ok;
  logic       nn_last;
  logic       step_clk;

  assign nbit = {hist_bit, use_bit_value};
  assign nbit_ok[0] = nb_step & data_step;
  assign nbit_ok[2:1] = hist_ok;
  assign hist_use = nb_step & ~seg_start;
  assign ev_start_nn = seg_start & ~nb_step;
  assign ev_nn_rise = step & ~seg_start & ~nb_step & ~nn_last;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_ok <= '0;
      nn_last <= 1'b0;
    end else begin
      hist_ok <= {hist_ok[0] & hist_use, nbit_ok[0]};
      nn_last <= ~nb_step;
    end
  end

  always_ff @(posedge step_clk) begin
    hist_bit <= {hist_bit[0], use_bit_value};
  end

  // Prefetch, refill and shift the word window of each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [8:0]  base_word;
    logic        rd_en_reg;
    logic [8:0]  rd_addr_reg;
    logic        cap_reg;
    logic [1:0]  issue_reg;
    logic [1:0]  fill_reg;
    logic        ready_reg;
    logic [5:0]  age_reg;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic        low_enable;
    logic        top_clk;
    logic        low_clk;

    assign base_word = (tag_page[bank] == '0) ? {4'b0, tag_offset[bank][9:5]} : '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_en_reg <= 1'b0;
        rd_addr_reg <= '0;
        cap_reg <= 1'b0;
        issue_reg <= '0;
        fill_reg <= '0;
        ready_reg <= 1'b0;
        age_reg <= '0;
      end else if (lose[bank]) begin
        rd_en_reg <= 1'b0;
        cap_reg <= 1'b0;
        issue_reg <= '0;
        fill_reg <= '0;
        ready_reg <= 1'b0;
        age_reg <= '0;
      end else begin
        cap_reg <= rd_en_reg;
        if (take[bank]) begin
          rd_en_reg <= 1'b1;
          rd_addr_reg <= base_word;
          issue_reg <= 2'd1;
        end else if (is_next[bank] && issue_reg != 2'd0 && issue_reg != 2'd3) begin
          rd_en_reg <= 1'b1;
          rd_addr_reg <= rd_addr_reg + 9'd1;
          issue_reg <= issue_reg + 2'd1;
        end else if (word_change[bank]) begin
          rd_en_reg <= 1'b1;
          rd_addr_reg <= use_word + 9'd3;
        end else begin
          rd_en_reg <= 1'b0;
        end
        if (cap_reg && !ready_reg) begin
          fill_reg <= fill_reg + 2'd1;
          if (fill_reg == 2'd2) begin
            ready_reg <= 1'b1;
            age_reg <= 6'd1;
          end
        end else if (ready_reg && !age_reg[5]) begin
          age_reg <= age_reg + 6'd1;
        end
      end
    end

    // Capture the read data straight from the macro pins
    clock_gate u_top_gate (
      .clk         (clk),
      .enable      (cap_reg),
      .test_enable (scan_en),
      .gated_clk   (top_clk)
    );

    always_ff @(posedge top_clk) begin
      word2 <= rd_data[bank];
    end

    // Capture exactly at the edge after a read of the bank, unless a reset
    // or a lost window drops it
    edge_check #(
      .ON_ACCESS    (1'b0),
      .AFTER_ACCESS (1'b1)
    ) u_capture_edges (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .gated_clk (top_clk),
      .access    (rd_en_reg),
      .discard   (!rst_n || lose[bank])
    );

    assign low_enable = (cap_reg & ~ready_reg) | word_change[bank];

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_enable),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      word0 <= word1;
      word1 <= word2;
    end

    assign rd_en_q[bank] = rd_en_reg;
    assign rd_addr_q[bank] = rd_addr_reg;
    assign age[bank] = age_reg;
    assign window0[bank] = word0;
  end

  assign nram_rd_en = rd_en_q;
  assign nram_rd_addr = rd_addr_q;

endmodule
