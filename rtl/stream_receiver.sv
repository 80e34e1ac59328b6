// Buffer stream receiver

module stream_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stream_valid,
  input  logic [31:0] stream_data,
  output logic        stream_ready,
  input  logic        link_up,
  input  logic [1:0]  bank_free,
  input  logic        config_busy,
  output logic        config_send,
  output logic [1:0]  fill_done,
  output logic [23:0] fill_segment,
  output logic [11:0] fill_page,
  output logic [19:0] fill_offset,
  output logic [1:0]  nram_wr_en,
  output logic [8:0]  nram_wr_addr,
  output logic [31:0] nram_wr_data,
  output logic [29:0] shadow_word1,
  output logic [23:0] shadow_word2,
  output logic [23:0] shadow_word3,
  output logic [19:0] shadow_word4,
  output logic [11:0] shadow_word5
);

  typedef enum logic [1:0] {
    HEADER,
    PAGE_OFFSET,
    PAGE_DATA,
    CONFIG
  } parse_state_t;

  parse_state_t state;
  logic [8:0]   word_count;
  logic [8:0]   last_word;
  logic         fill_bank;
  logic [1:0]   filling;
  logic         config_have;
  logic         config_due;
  logic         link_was_up;

  // Place the accepted word in its packet
  logic       take;
  logic [3:0] header_type;
  logic       take_header;
  logic       take_offset;
  logic       take_payload;
  logic       take_config;
  logic       page_end;
  logic       config_end;
  logic       packet_end;

  assign take = stream_valid & stream_ready;
  assign header_type = stream_data[31:28];
  assign take_header = take & (state == HEADER);
  assign take_offset = take & (state == PAGE_OFFSET);
  assign take_payload = take & (state == PAGE_DATA);
  assign take_config = take & (state == CONFIG);
  assign page_end = take_payload & (word_count == last_word);
  assign config_end = take_config & (word_count == 9'd4);
  assign packet_end = page_end | config_end | (take_header & (header_type != 4'd1) & (header_type != 4'd2));

  // Pick a free bank for the next page
  logic [1:0] bank_open;
  logic       open_bank;

  assign bank_open = bank_free & ~filling;
  assign open_bank = ~bank_open[0];

  // Parse the packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      word_count <= '0;
      last_word <= '0;
      fill_bank <= 1'b0;
    end else begin
      if (take_header) begin
        if (header_type == 4'd1) begin
          state <= PAGE_OFFSET;
          last_word <= stream_data[8:0];
          fill_bank <= open_bank;
        end else if (header_type == 4'd2) begin
          state <= CONFIG;
          word_count <= '0;
        end
      end else if (take_offset) begin
        state <= PAGE_DATA;
        word_count <= '0;
      end else if (page_end || config_end) begin
        state <= HEADER;
      end else if (take_payload || take_config) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  // Hold the page tags while the bank is away
  for (genvar bank = 0; bank < 2; bank++) begin : g_tag
    logic [11:0] segment_reg;
    logic [5:0]  page_reg;
    logic [9:0]  offset_reg;

    always_ff @(posedge clk) begin
      if (take_header && header_type == 4'd1 && open_bank == 1'(bank)) begin
        segment_reg <= stream_data[27:16];
        page_reg <= stream_data[15:10];
      end
      if (take_offset && fill_bank == 1'(bank)) begin
        offset_reg <= stream_data[9:0];
      end
    end

    assign fill_segment[12*bank +: 12] = segment_reg;
    assign fill_page[6*bank +: 6] = page_reg;
    assign fill_offset[10*bank +: 10] = offset_reg;
  end

  // Register the bank writes on their way to the RAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nram_wr_en <= '0;
      fill_done <= '0;
      filling <= '0;
    end else begin
      nram_wr_en <= {2{take_payload}} & {fill_bank, ~fill_bank};
      fill_done <= {2{page_end}} & {fill_bank, ~fill_bank};
      filling <= (filling & ~fill_done) | ({2{take_header & (header_type == 4'd1)}} & {open_bank, ~open_bank});
    end
  end

  always_ff @(posedge clk) begin
    nram_wr_addr <= word_count;
    nram_wr_data <= stream_data;
  end

  // Write the configuration shadow, one gated word each
  logic [5:1] shadow_clk;
  logic [5:1] shadow_enable;

  for (genvar word = 1; word <= 5; word++) begin : g_shadow_gate
    assign shadow_enable[word] = take_config & (word_count == 9'(word - 1));

    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_enable[word]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[word])
    );
  end

  logic [29:0] shadow_word1_held;

  always_ff @(posedge shadow_clk[1]) begin
    shadow_word1_held <= {stream_data[30:28], stream_data[26:0]};
  end

  always_ff @(posedge shadow_clk[2]) begin
    shadow_word2 <= stream_data[23:0];
  end

  always_ff @(posedge shadow_clk[3]) begin
    shadow_word3 <= stream_data[23:0];
  end

  always_ff @(posedge shadow_clk[4]) begin
    shadow_word4 <= stream_data[19:0];
  end

  always_ff @(posedge shadow_clk[5]) begin
    shadow_word5 <= stream_data[11:0];
  end

  // Number the segments only from a header taken with the link up
  // A link drop clears the flag, so that a configuration sent again, or
  // one that a drop interrupted, leaves the segment number unknown. Its
  // set_segment would restore a number that the segment count has passed.
  logic shadow_numbered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_numbered <= 1'b0;
    end else if (!link_up) begin
      shadow_numbered <= 1'b0;
    end else if (take_header && header_type == 4'd2) begin
      shadow_numbered <= 1'b1;
    end
  end

  assign shadow_word1 = {shadow_word1_held[29:27], shadow_word1_held[26] & shadow_numbered, shadow_word1_held[25:0]};

  // Send the configuration, and again after the link returns
  assign config_send = link_up & ~config_busy & (config_end | (config_due & (state == HEADER)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_have <= 1'b0;
      config_due <= 1'b0;
      link_was_up <= 1'b0;
    end else begin
      link_was_up <= link_up;
      if (config_end) begin
        config_have <= 1'b1;
      end
      if (config_send) begin
        config_due <= 1'b0;
      end else if (config_end || (link_up && !link_was_up && config_have)) begin
        config_due <= 1'b1;
      end
    end
  end

  // Offer ready between packets only with a free bank and no transfer in flight
  // The configuration is due again from the cycle after the link returns, so
  // ready stays low in the return cycle too. A header taken with the resend
  // would otherwise overwrite the shadow while clk_det captures it.
  logic in_packet_next;
  logic between_ready;
  logic link_return;

  assign in_packet_next = ((state != HEADER) | take_header) & ~packet_end;
  assign link_return = link_up & ~link_was_up & config_have;
  assign between_ready = (|bank_open) & ~config_busy & ~config_due & ~config_end & ~link_return;

  // Only the clk_sys reset clears ready at once. A reset of clk_det reaches
  // it through link_up at a clk_sys edge, so that every register loaded by
  // take sees the same ready at each edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_ready <= 1'b0;
    end else begin
      stream_ready <= link_up & (in_packet_next | between_ready);
    end
  end

endmodule
