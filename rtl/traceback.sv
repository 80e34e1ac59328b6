// Survivor memory traceback

module traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [31:0] dec_word,
  input  logic        s4_valid,
`ifdef SURVIVOR_TWO_MACROS
  output logic [1:0]  surv_wr_en,
  output logic [8:0]  surv_wr_addr,
  output logic [31:0] surv_wr_data,
  output logic [1:0]  surv_rd_en,
  output logic [8:0]  surv_rd_addr,
  input  logic [31:0] surv_rd_data0,
  input  logic [31:0] surv_rd_data1,
`else
  output logic [3:0]  surv_wr_en,
  output logic [7:0]  surv_wr_addr,
  output logic [31:0] surv_wr_data,
  output logic [3:0]  surv_rd_en,
  output logic [7:0]  surv_rd_addr,
  input  logic [31:0] surv_rd_data0,
  input  logic [31:0] surv_rd_data1,
  input  logic [31:0] surv_rd_data2,
  input  logic [31:0] surv_rd_data3,
`endif
  output logic        dec_valid,
  output logic        dec_a,
  output logic        dec_b,
  output logic [7:0]  dec_index,
  output logic        dec_block_odd
);

  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Write position, bank and address
  logic [9:0] write_position;
  logic [1:0] write_bank;
  logic [7:0] write_address;
  logic [1:0] blocks_written;

  assign write_bank = write_position[9:8];
  assign write_address = write_position[7:0];

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
    end else if (s4_valid) begin
      write_position <= write_position + 10'd1;
    end
  end

  // Count whole blocks up to three, so that no unwritten bank is read
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_written <= '0;
    end else if (s4_valid && write_address == 8'd255 && blocks_written != 2'd3) begin
      blocks_written <= blocks_written + 2'd1;
    end
  end

  // Bank schedule
  logic       merge_read;
  logic       decode_read;
  logic [1:0] merge_bank;
  logic [1:0] decode_bank;

  assign merge_read = s4_valid && blocks_written != 2'd0;
  assign decode_read = s4_valid && blocks_written == 2'd3;
  assign merge_bank = write_bank - 2'd1;
  assign decode_bank = write_bank + 2'd1;

`ifdef SURVIVOR_TWO_MACROS
  // Two-macro map
  // Logical bank L lives in macro L[1] at address {L[0], index}. The merge
  // bank and the decode bank lie two banks apart, so they are always in
  // different macros and in the same half, the one that the write of this
  // block does not use: each macro is read once a step, on port 1, in the
  // half opposite the write.
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      surv_wr_en[macro] = step && s4_valid && write_bank[1] == 1'(macro);
      surv_rd_en[macro] = step && ((merge_read && merge_bank[1] == 1'(macro)) ||
                                   (decode_read && decode_bank[1] == 1'(macro)));
    end
  end

  assign surv_wr_addr = {write_bank[0], write_address};
  assign surv_wr_data = dec_word;
  assign surv_rd_addr = {merge_bank[0], ~write_address};

  // Read capture, two registers per macro
  // A capture register is clocked only in the cycle after a read of its
  // macro and parity, step or gap, because the macro's data is valid only at
  // that edge. The parity keeps a word until the step two steps after its
  // read.
  logic [3:0]       capture_enable;
  logic [3:0]       capture_clk;
  logic [1:0][31:0] read_data;
  logic [3:0][31:0] capture_word;

  assign read_data[0] = surv_rd_data0;
  assign read_data[1] = surv_rd_data1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= '0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        capture_enable[2 * macro] <= surv_rd_en[macro] && !write_address[0];
        capture_enable[2 * macro + 1] <= surv_rd_en[macro] && write_address[0];
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_capture
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[slot])
    );

    logic [31:0] word;

    always_ff @(posedge capture_clk[slot]) begin
      word <= read_data[slot / 2];
    end

    // Capture exactly at the edge after a read of the macro with this
    // parity, unless a reset drops it
    edge_check #(
      .ON_ACCESS    (1'b0),
      .AFTER_ACCESS (1'b1)
    ) u_capture_edges (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .gated_clk (capture_clk[slot]),
      .access    (surv_rd_en[slot / 2] && write_address[0] == 1'(slot % 2)),
      .discard   (!rst_n)
    );

    assign capture_word[slot] = word;
  end
`else
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      surv_wr_en[bank] = step && s4_valid && write_bank == 2'(bank);
      surv_rd_en[bank] = step && ((merge_read && merge_bank == 2'(bank)) || (decode_read && decode_bank == 2'(bank)));
    end
  end

  assign surv_wr_addr = write_address;
  assign surv_wr_data = dec_word;
  assign surv_rd_addr = ~write_address;

  // Read capture, two registers per bank
  // A capture register is clocked only in the cycle after a read of its bank
  // and parity, step or gap, because the macro's data is valid only at that
  // edge. The parity keeps a word until the step two steps after its read.
  logic [7:0]       capture_enable;
  logic [7:0]       capture_clk;
  logic [3:0][31:0] read_data;
  logic [7:0][31:0] capture_word;

  assign read_data[0] = surv_rd_data0;
  assign read_data[1] = surv_rd_data1;
  assign read_data[2] = surv_rd_data2;
  assign read_data[3] = surv_rd_data3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        capture_enable[2 * bank] <= surv_rd_en[bank] && !write_address[0];
        capture_enable[2 * bank + 1] <= surv_rd_en[bank] && write_address[0];
      end
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_capture
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[slot])
    );

    logic [31:0] word;

    always_ff @(posedge capture_clk[slot]) begin
      word <= read_data[slot / 2];
    end

    // Capture exactly at the edge after a read of the bank with this parity,
    // unless a reset drops it
    edge_check #(
      .ON_ACCESS    (1'b0),
      .AFTER_ACCESS (1'b1)
    ) u_capture_edges (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .gated_clk (capture_clk[slot]),
      .access    (surv_rd_en[slot / 2] && write_address[0] == 1'(slot % 2)),
      .discard   (!rst_n)
    );

    assign capture_word[slot] = word;
  end
`endif

  // Carry each read to the step that uses it
  logic       issued_merge;
  logic       issued_decode;
  logic [9:0] issued_position;
  logic       use_merge;
  logic       use_decode;
  logic [9:0] use_position;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_merge <= 1'b0;
      issued_decode <= 1'b0;
      issued_position <= '0;
      use_merge <= 1'b0;
      use_decode <= 1'b0;
      use_position <= '0;
    end else begin
      issued_merge <= merge_read;
      issued_decode <= decode_read;
      issued_position <= write_position;
      use_merge <= issued_merge;
      use_decode <= issued_decode;
      use_position <= issued_position;
    end
  end

  // Select the captured words
  logic [1:0]  use_bank;
  logic [7:0]  use_address;
  logic [1:0]  use_merge_bank;
  logic [1:0]  use_decode_bank;
  logic [31:0] merge_word;
  logic [31:0] decode_word;

  assign use_bank = use_position[9:8];
  assign use_address = use_position[7:0];
  assign use_merge_bank = use_bank - 2'd1;
  assign use_decode_bank = use_bank + 2'd1;
`ifdef SURVIVOR_TWO_MACROS
  // A bank's words come from its macro, bank[1]
  assign merge_word = capture_word[{use_merge_bank[1], use_address[0]}];
  assign decode_word = capture_word[{use_decode_bank[1], use_address[0]}];
`else
  assign merge_word = capture_word[{use_merge_bank, use_address[0]}];
  assign decode_word = capture_word[{use_decode_bank, use_address[0]}];
`endif

  // Merge and decode states
  // The merge restarts from state 0 at each block's newest word. Its state at
  // the end of a block is the decode's start for the next block, and both
  // switch over at the same edge.
  // The predecessor of state s along decision d is {s[2], d[1], s[0], d[0]}.
  logic [3:0] merge_state;
  logic [3:0] decode_state;
  logic [3:0] merge_start;
  logic [3:0] decode_start;
  logic [1:0] merge_choice;
  logic [1:0] decode_choice;

  assign merge_start = use_address == 8'd0 ? 4'd0 : merge_state;
  assign decode_start = use_address == 8'd0 ? merge_state : decode_state;
  assign merge_choice = merge_word[2 * merge_start +: 2];
  assign decode_choice = decode_word[2 * decode_start +: 2];

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_state <= '0;
    end else if (use_merge) begin
      merge_state <= {merge_start[2], merge_choice[1], merge_start[0], merge_choice[0]};
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_state <= '0;
    end else if (use_decode) begin
      decode_state <= {decode_start[2], decode_choice[1], decode_start[0], decode_choice[0]};
    end
  end

  // Decoded pair
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= use_decode;
    end
  end

  always_ff @(posedge step_clk) begin
    dec_a <= decode_start[3];
    dec_b <= decode_start[1];
    dec_index <= use_address;
    dec_block_odd <= use_bank[0];
  end

endmodule
