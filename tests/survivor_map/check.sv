// Survivor map of the derivative against the released map

// Both versions of gimlet_vd keep only their traceback and survivor macros,
// and take the traceback's inputs from the ports below. Every clock gate has
// become an enable of its registers, so one step of the proof is one cycle
// of clk_det.
module check (
  input         clk_det,
  input         rst_n,
  input         scan_en,
  input         step,
  input         s4_valid,
  input  [31:0] dec_word,
  input  [31:0] shared_bank0,
  input  [31:0] shared_bank1,
  input  [31:0] shared_bank2,
  input  [31:0] shared_bank3
);

  // Watched word, logical bank and index
  // Each macro model holds only the watched word. A read of any other row
  // returns the shared word of the logical bank that the read address names,
  // the same word in both versions. A map that reads another row than the
  // released map still fails, with either of the two rows watched.
  (* anyconst *) reg [1:0] watched_bank;
  (* anyconst *) reg [7:0] watched_index;

  // Released map, bank L in survivor_ramL at index
  wire [9:0]   released_write_position;
  wire [1:0]   released_blocks_written;
  wire [7:0]   released_capture_enable;
  wire [255:0] released_capture_word;
  wire         released_issued_merge;
  wire         released_issued_decode;
  wire [9:0]   released_issued_position;
  wire         released_use_merge;
  wire         released_use_decode;
  wire [9:0]   released_use_position;
  wire [31:0]  released_merge_word;
  wire [31:0]  released_decode_word;
  wire [3:0]   released_merge_state;
  wire [3:0]   released_decode_state;
  wire         released_dec_valid;
  wire         released_dec_a;
  wire         released_dec_b;
  wire [7:0]   released_dec_index;
  wire         released_dec_block_odd;
  wire [3:0]   released_read_valid;
  wire [3:0]   released_read_watched;
  wire [31:0]  released_watched_word0;
  wire [31:0]  released_watched_word1;
  wire [31:0]  released_watched_word2;
  wire [31:0]  released_watched_word3;

  gimlet_vd_r u_released (
    .clk_det                         (clk_det),
    .scan_en                         (scan_en),
    .det_rst_n                       (rst_n),
    .step                            (step),
    .s4_valid                        (s4_valid),
    .dec_word                        (dec_word),
    .traceback_write_position        (released_write_position),
    .traceback_blocks_written        (released_blocks_written),
    .traceback_capture_enable        (released_capture_enable),
    .traceback_capture_word          (released_capture_word),
    .traceback_issued_merge          (released_issued_merge),
    .traceback_issued_decode         (released_issued_decode),
    .traceback_issued_position       (released_issued_position),
    .traceback_use_merge             (released_use_merge),
    .traceback_use_decode            (released_use_decode),
    .traceback_use_position          (released_use_position),
    .traceback_merge_word            (released_merge_word),
    .traceback_decode_word           (released_decode_word),
    .traceback_merge_state           (released_merge_state),
    .traceback_decode_state          (released_decode_state),
    .traceback_dec_valid             (released_dec_valid),
    .traceback_dec_a                 (released_dec_a),
    .traceback_dec_b                 (released_dec_b),
    .traceback_dec_index             (released_dec_index),
    .traceback_dec_block_odd         (released_dec_block_odd),
    .survivor_ram0_watch             (watched_bank == 2'd0),
    .survivor_ram0_watched_address   (watched_index),
    .survivor_ram0_shared_word       (shared_bank0),
    .survivor_ram0_watched_word      (released_watched_word0),
    .survivor_ram0_read_valid        (released_read_valid[0]),
    .survivor_ram0_read_watched      (released_read_watched[0]),
    .survivor_ram1_watch             (watched_bank == 2'd1),
    .survivor_ram1_watched_address   (watched_index),
    .survivor_ram1_shared_word       (shared_bank1),
    .survivor_ram1_watched_word      (released_watched_word1),
    .survivor_ram1_read_valid        (released_read_valid[1]),
    .survivor_ram1_read_watched      (released_read_watched[1]),
    .survivor_ram2_watch             (watched_bank == 2'd2),
    .survivor_ram2_watched_address   (watched_index),
    .survivor_ram2_shared_word       (shared_bank2),
    .survivor_ram2_watched_word      (released_watched_word2),
    .survivor_ram2_read_valid        (released_read_valid[2]),
    .survivor_ram2_read_watched      (released_read_watched[2]),
    .survivor_ram3_watch             (watched_bank == 2'd3),
    .survivor_ram3_watched_address   (watched_index),
    .survivor_ram3_shared_word       (shared_bank3),
    .survivor_ram3_watched_word      (released_watched_word3),
    .survivor_ram3_read_valid        (released_read_valid[3]),
    .survivor_ram3_read_watched      (released_read_watched[3])
  );

  // Derivative map, bank L in survivor_ram{L[1]} at {L[0], index}
  wire [9:0]   derivative_write_position;
  wire [1:0]   derivative_blocks_written;
  wire [3:0]   derivative_capture_enable;
  wire [127:0] derivative_capture_word;
  wire         derivative_issued_merge;
  wire         derivative_issued_decode;
  wire [9:0]   derivative_issued_position;
  wire         derivative_use_merge;
  wire         derivative_use_decode;
  wire [9:0]   derivative_use_position;
  wire [31:0]  derivative_merge_word;
  wire [31:0]  derivative_decode_word;
  wire [3:0]   derivative_merge_state;
  wire [3:0]   derivative_decode_state;
  wire         derivative_dec_valid;
  wire         derivative_dec_a;
  wire         derivative_dec_b;
  wire [7:0]   derivative_dec_index;
  wire         derivative_dec_block_odd;
  wire [1:0]   derivative_read_valid;
  wire [1:0]   derivative_read_watched;
  wire [1:0]   derivative_read_upper;
  wire [31:0]  derivative_watched_word0;
  wire [31:0]  derivative_watched_word1;
  wire         ram0_wr_en;
  wire [8:0]   ram0_wr_addr;
  wire         ram0_rd_en;
  wire [8:0]   ram0_rd_addr;
  wire         ram1_wr_en;
  wire [8:0]   ram1_wr_addr;
  wire         ram1_rd_en;
  wire [8:0]   ram1_rd_addr;

  gimlet_vd_m u_derivative (
    .clk_det                         (clk_det),
    .scan_en                         (scan_en),
    .det_rst_n                       (rst_n),
    .step                            (step),
    .s4_valid                        (s4_valid),
    .dec_word                        (dec_word),
    .traceback_write_position        (derivative_write_position),
    .traceback_blocks_written        (derivative_blocks_written),
    .traceback_capture_enable        (derivative_capture_enable),
    .traceback_capture_word          (derivative_capture_word),
    .traceback_issued_merge          (derivative_issued_merge),
    .traceback_issued_decode         (derivative_issued_decode),
    .traceback_issued_position       (derivative_issued_position),
    .traceback_use_merge             (derivative_use_merge),
    .traceback_use_decode            (derivative_use_decode),
    .traceback_use_position          (derivative_use_position),
    .traceback_merge_word            (derivative_merge_word),
    .traceback_decode_word           (derivative_decode_word),
    .traceback_merge_state           (derivative_merge_state),
    .traceback_decode_state          (derivative_decode_state),
    .traceback_dec_valid             (derivative_dec_valid),
    .traceback_dec_a                 (derivative_dec_a),
    .traceback_dec_b                 (derivative_dec_b),
    .traceback_dec_index             (derivative_dec_index),
    .traceback_dec_block_odd         (derivative_dec_block_odd),
    .survivor_ram0_wr_en             (ram0_wr_en),
    .survivor_ram0_wr_addr           (ram0_wr_addr),
    .survivor_ram0_rd_en             (ram0_rd_en),
    .survivor_ram0_rd_addr           (ram0_rd_addr),
    .survivor_ram0_watch             (watched_bank[1] == 1'b0),
    .survivor_ram0_watched_address   ({watched_bank[0], watched_index}),
    .survivor_ram0_shared_lower      (shared_bank0),
    .survivor_ram0_shared_upper      (shared_bank1),
    .survivor_ram0_watched_word      (derivative_watched_word0),
    .survivor_ram0_read_valid        (derivative_read_valid[0]),
    .survivor_ram0_read_watched      (derivative_read_watched[0]),
    .survivor_ram0_read_upper        (derivative_read_upper[0]),
    .survivor_ram1_wr_en             (ram1_wr_en),
    .survivor_ram1_wr_addr           (ram1_wr_addr),
    .survivor_ram1_rd_en             (ram1_rd_en),
    .survivor_ram1_rd_addr           (ram1_rd_addr),
    .survivor_ram1_watch             (watched_bank[1] == 1'b1),
    .survivor_ram1_watched_address   ({watched_bank[0], watched_index}),
    .survivor_ram1_shared_lower      (shared_bank2),
    .survivor_ram1_shared_upper      (shared_bank3),
    .survivor_ram1_watched_word      (derivative_watched_word1),
    .survivor_ram1_read_valid        (derivative_read_valid[1]),
    .survivor_ram1_read_watched      (derivative_read_watched[1]),
    .survivor_ram1_read_upper        (derivative_read_upper[1])
  );

  // Watched word as each version holds it
  reg [31:0] released_watched_word;
  reg [31:0] derivative_watched_word;

  always @* begin
    case (watched_bank)
      2'd0: released_watched_word = released_watched_word0;
      2'd1: released_watched_word = released_watched_word1;
      2'd2: released_watched_word = released_watched_word2;
      default: released_watched_word = released_watched_word3;
    endcase
    derivative_watched_word = watched_bank[1] ? derivative_watched_word1 : derivative_watched_word0;
  end

  // Start in reset with the same contents in both memories
  // A row that was never written then reads the same in both versions, so
  // this proof does not show that no such row is read.
  reg first = 1'b1;

  always @(posedge clk_det) begin
    first <= 1'b0;
  end

  always @* begin
    if (first) begin
      assume (!rst_n);
      assume (released_watched_word == derivative_watched_word);
    end
  end

  // Compare from a reset in functional mode on
  // With scan_en asserted every capture gate opens, and both versions then
  // capture the macros' unknown output, so the comparison waits for the
  // next reset.
  reg armed = 1'b0;

  always @(posedge clk_det) begin
    if (scan_en) begin
      armed <= 1'b0;
    end else if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // Same words into the merge and the decode, and the same decisions
  always @* begin
    if (armed) begin
      if (released_use_merge) begin
        merge_word_equal: assert (released_merge_word == derivative_merge_word);
      end
      if (released_use_decode) begin
        decode_word_equal: assert (released_decode_word == derivative_decode_word);
      end
      recursion_equal: assert (released_merge_state == derivative_merge_state &&
                               released_decode_state == derivative_decode_state &&
                               released_dec_valid == derivative_dec_valid);
      if (released_dec_valid) begin
        decision_equal: assert ({released_dec_a, released_dec_b, released_dec_index, released_dec_block_odd} ==
                                {derivative_dec_a, derivative_dec_b, derivative_dec_index, derivative_dec_block_odd});
      end
    end
  end

  // No row of either macro read and written in the same cycle
  always @* begin
    ram0_row_free: assert (!(ram0_wr_en && ram0_rd_en && ram0_wr_addr == ram0_rd_addr));
    ram1_row_free: assert (!(ram1_wr_en && ram1_rd_en && ram1_wr_addr == ram1_rd_addr));
  end

`ifdef INVARIANTS
  // Invariants for the induction
  // The schedule and the memory contents agree from the first reset on. A
  // capture is pending for one cycle after each read, only for the read
  // that issued_position describes, and both versions' macros then hold
  // the same read. Once captured, the word that the next step will use
  // agrees in both versions.
  wire [9:0] issued_position = released_issued_position;
  wire [1:0] issued_merge_bank = issued_position[9:8] - 2'd1;
  wire [1:0] issued_decode_bank = issued_position[9:8] + 2'd1;
  wire [2:0] issued_merge_slot = {issued_merge_bank, issued_position[0]};
  wire [2:0] issued_decode_slot = {issued_decode_bank, issued_position[0]};
  wire [1:0] issued_merge_macro_slot = {issued_merge_bank[1], issued_position[0]};
  wire [1:0] issued_decode_macro_slot = {issued_decode_bank[1], issued_position[0]};

  always @* begin
    schedule_equal: assert (released_write_position == derivative_write_position &&
                            released_blocks_written == derivative_blocks_written &&
                            released_issued_merge == derivative_issued_merge &&
                            released_issued_decode == derivative_issued_decode &&
                            released_issued_position == derivative_issued_position &&
                            released_use_merge == derivative_use_merge &&
                            released_use_decode == derivative_use_decode &&
                            released_use_position == derivative_use_position);
    if (released_issued_merge || released_issued_decode) begin
      issued_next: assert (released_write_position == released_issued_position + 10'd1);
    end
    if (released_use_merge || released_use_decode) begin
      use_next: assert (released_issued_position == released_use_position + 10'd1);
    end
`ifndef WRITES_IN_GAPS
    watched_equal: assert (released_watched_word == derivative_watched_word);
`endif
    capture_map: assert (derivative_capture_enable ==
                         {released_capture_enable[7] | released_capture_enable[5],
                          released_capture_enable[6] | released_capture_enable[4],
                          released_capture_enable[3] | released_capture_enable[1],
                          released_capture_enable[2] | released_capture_enable[0]});
  end

  genvar slot;
  for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
    always @* begin
      if (released_capture_enable[slot]) begin
        assert (released_issued_merge && issued_merge_slot == slot ||
                released_issued_decode && issued_decode_slot == slot);
        assert (released_read_valid[slot / 2] &&
                derivative_read_valid[slot / 4] &&
                derivative_read_watched[slot / 4] == released_read_watched[slot / 2] &&
                derivative_read_upper[slot / 4] == slot / 2 % 2);
      end
    end
  end

  always @* begin
    if (armed && released_issued_merge && !released_capture_enable[issued_merge_slot]) begin
      merge_slot_equal: assert (released_capture_word[32 * issued_merge_slot +: 32] ==
                                derivative_capture_word[32 * issued_merge_macro_slot +: 32]);
    end
    if (armed && released_issued_decode && !released_capture_enable[issued_decode_slot]) begin
      decode_slot_equal: assert (released_capture_word[32 * issued_decode_slot +: 32] ==
                                 derivative_capture_word[32 * issued_decode_macro_slot +: 32]);
    end
  end

`ifdef WRITES_IN_GAPS
  // Watched word with writes in gaps
  // A gap write puts the row of the next step into the derivative early,
  // and a reset can leave that word behind. The watched words may then
  // differ while the watched row is the next one written or is not yet
  // written since the reset, because no read reaches such a row. Every read
  // of the watched row finds equal words. Outside a comparison the words
  // may differ anywhere, since in scan mode the write position moves
  // without a step.
  wire [9:0] watched_position = {watched_bank, watched_index};
  wire       watched_next = released_write_position == watched_position;
  wire       watched_unwritten = watched_position >= released_write_position &&
                                 (released_blocks_written != 2'd3 || released_write_position[9:8] == 2'd3);
  wire       watched_read = |released_capture_enable[2 * watched_bank +: 2] && released_read_watched[watched_bank];

  always @* begin
    blocks_in_order: assert (released_blocks_written == 2'd3 ||
                             released_write_position[9:8] == released_blocks_written);
    if (armed && !watched_next && !watched_unwritten) begin
      watched_equal_written: assert (released_watched_word == derivative_watched_word);
    end
    if (armed && watched_read) begin
      watched_equal_read: assert (released_watched_word == derivative_watched_word);
    end
  end
`endif
`endif

endmodule
