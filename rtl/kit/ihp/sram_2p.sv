// Two-port SRAM, IHP SG13G2

module sram_2p #(
  parameter int WORDS = 256,
  parameter int BITS  = 32
) (
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  input  logic                     wr_en,
  input  logic [$clog2(WORDS)-1:0] wr_addr,
  input  logic [BITS-1:0]          wr_data,
  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  input  logic                     rd_en,
  input  logic [$clog2(WORDS)-1:0] rd_addr,
  output logic [BITS-1:0]          rd_data,
  input  logic                     scan_en,
  input  logic                     scan_mode
);

  localparam int ADDR_BITS = $clog2(WORDS);

  // Macro word width
  // The kit has no two-port 1024 x 8 macro, so the delay lines use 1024 x 16
  // with the upper byte written as zero and never read.
  localparam int MACRO_BITS = (BITS < 16) ? 16 : BITS;

  logic [MACRO_BITS-1:0] write_word;
  logic [MACRO_BITS-1:0] read_word;

  assign write_word = MACRO_BITS'(wr_data);
  assign rd_data = read_word[BITS-1:0];

  // Port clock gates
  // Each port clock runs in the cycle of an access and in the cycle after
  // it. The macro latches its chip select at the clock edge and keeps the
  // selected row open while the clock stays low, so the deselected edge
  // after an access is needed to close the row before the other port can
  // write it.
  logic wr_en_last;
  logic rd_en_last;
  logic wr_gated_clk;
  logic rd_gated_clk;

  always_ff @(posedge wr_clk) begin
    wr_en_last <= wr_en;
  end

  always_ff @(posedge rd_clk) begin
    rd_en_last <= rd_en;
  end

  clock_gate u_wr_gate (
    .clk         (wr_clk),
    .enable      (wr_en || wr_en_last),
    .test_enable (1'b0),
    .gated_clk   (wr_gated_clk)
  );

  clock_gate u_rd_gate (
    .clk         (rd_clk),
    .enable      (rd_en || rd_en_last),
    .test_enable (1'b0),
    .gated_clk   (rd_gated_clk)
  );

  // Port A writes only and port B reads only. DLY is tied high as the kit
  // requires, and the BIST inputs are held off.
  if (WORDS == 256 && BITS == 32) begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (wr_gated_clk),
      .A_MEN       (wr_en),
      .A_WEN       (wr_en),
      .A_REN       (1'b0),
      .A_ADDR      (wr_addr),
      .A_DIN       (write_word),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({MACRO_BITS{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({MACRO_BITS{1'b0}}),
      .A_BIST_BM   ({MACRO_BITS{1'b0}}),
      .B_CLK       (rd_gated_clk),
      .B_MEN       (rd_en),
      .B_WEN       (1'b0),
      .B_REN       (rd_en),
      .B_ADDR      (rd_addr),
      .B_DIN       ({MACRO_BITS{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (read_word),
      .B_BM        ({MACRO_BITS{1'b0}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .B_BIST_DIN  ({MACRO_BITS{1'b0}}),
      .B_BIST_BM   ({MACRO_BITS{1'b0}})
    );
  end else if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (wr_gated_clk),
      .A_MEN       (wr_en),
      .A_WEN       (wr_en),
      .A_REN       (1'b0),
      .A_ADDR      (wr_addr),
      .A_DIN       (write_word),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({MACRO_BITS{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({MACRO_BITS{1'b0}}),
      .A_BIST_BM   ({MACRO_BITS{1'b0}}),
      .B_CLK       (rd_gated_clk),
      .B_MEN       (rd_en),
      .B_WEN       (1'b0),
      .B_REN       (rd_en),
      .B_ADDR      (rd_addr),
      .B_DIN       ({MACRO_BITS{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (read_word),
      .B_BM        ({MACRO_BITS{1'b0}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .B_BIST_DIN  ({MACRO_BITS{1'b0}}),
      .B_BIST_BM   ({MACRO_BITS{1'b0}})
    );
  end else if (WORDS == 1024 && BITS == 8) begin : g_1024x8
    RM_IHPSG13_2P_1024x16_c2_bm_bist u_macro (
      .A_CLK       (wr_gated_clk),
      .A_MEN       (wr_en),
      .A_WEN       (wr_en),
      .A_REN       (1'b0),
      .A_ADDR      (wr_addr),
      .A_DIN       (write_word),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({MACRO_BITS{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({MACRO_BITS{1'b0}}),
      .A_BIST_BM   ({MACRO_BITS{1'b0}}),
      .B_CLK       (rd_gated_clk),
      .B_MEN       (rd_en),
      .B_WEN       (1'b0),
      .B_REN       (rd_en),
      .B_ADDR      (rd_addr),
      .B_DIN       ({MACRO_BITS{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (read_word),
      .B_BM        ({MACRO_BITS{1'b0}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .B_BIST_DIN  ({MACRO_BITS{1'b0}}),
      .B_BIST_BM   ({MACRO_BITS{1'b0}})
    );
  end

  // Judge the rules only in functional mode
  // After test mode each port waits for the end of a reset of its own clock
  // with scan_en and scan_mode low. These flags load nothing but the
  // properties, so synthesis removes them.
  logic wr_test_seen = 1'b0;
  logic wr_test_reset = 1'b0;
  logic rd_test_seen = 1'b0;
  logic rd_test_reset = 1'b0;

  always_ff @(posedge wr_clk) begin
    wr_test_seen <= scan_en || scan_mode || (wr_test_seen && !(wr_test_reset && wr_rst_n));
    wr_test_reset <= !scan_en && !scan_mode && wr_test_seen && (wr_test_reset || !wr_rst_n);
  end

  always_ff @(posedge rd_clk) begin
    rd_test_seen <= scan_en || scan_mode || (rd_test_seen && !(rd_test_reset && rd_rst_n));
    rd_test_reset <= !scan_en && !scan_mode && rd_test_seen && (rd_test_reset || !rd_rst_n);
  end

  // No read of the word written at the same edge. With one clock on both ports
  // the write values sampled at the read edge belong to that same edge. Where
  // the clocks differ the check still holds, because a bank is owned by one
  // side at a time.
  property no_same_address;
    @(posedge rd_clk) scan_en || scan_mode || wr_test_seen || rd_test_seen
      || !(rd_en === 1'b1 && wr_en === 1'b1 && rd_addr === wr_addr);
  endproperty

  assert property (no_same_address);

  // Port clock edges at the macro: one in every cycle with an access and
  // one in the cycle after it, and none in any other cycle
  edge_check u_wr_edges (
    .clk       (wr_clk),
    .rst_n     (wr_rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .gated_clk (wr_gated_clk),
    .access    (wr_en),
    .discard   (1'b0)
  );

  edge_check u_rd_edges (
    .clk       (rd_clk),
    .rst_n     (rd_rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .gated_clk (rd_gated_clk),
    .access    (rd_en),
    .discard   (1'b0)
  );

endmodule
