// Decision order reversal

module output_reversal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        scan_en,
  input  logic        dec_valid,
  input  logic        dec_a,
  input  logic        dec_b,
  input  logic [7:0]  dec_index,
  input  logic        dec_block_odd,
  output logic        rev_valid,
  output logic        rev_a,
  output logic        rev_b,
  output logic [10:0] rev_index
);

  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Entry of this step
  // Odd blocks run the addresses backwards, so each entry is read out one
  // block after it was written, in time order.
  logic [7:0] entry;

  assign entry = dec_block_odd ? ~dec_index : dec_index;

  // Pair buffer
  // Each group of sixteen entries has its own clock gate, enabled only in
  // a step that writes one of its entries, since an entry is written once
  // in 256 steps.
  logic [255:0][1:0] pairs;

  for (genvar group = 0; group < 16; group++) begin : g_pair_group
    logic             group_clk;
    logic [15:0][1:0] group_pairs;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (step && dec_valid && entry[7:4] == 4'(group)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_pairs <= '0;
      end else if (dec_valid) begin
        group_pairs[entry[3:0]] <= {dec_a, dec_b};
      end
    end

    assign pairs[16 * group +: 16] = group_pairs;
  end

  // Valid from the second decoded block
  logic       block_held;
  logic [2:0] output_block;
  logic       block_last;

  assign block_last = dec_valid && dec_index == 8'd255;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_held <= 1'b0;
      output_block <= '0;
    end else if (block_last) begin
      block_held <= 1'b1;
      output_block <= output_block + 3'(block_held);
    end
  end

  // Pair read out in time order
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      rev_valid <= 1'b0;
    end else begin
      rev_valid <= dec_valid && block_held;
    end
  end

  always_ff @(posedge step_clk) begin
    rev_a <= pairs[entry][1];
    rev_b <= pairs[entry][0];
    rev_index <= {output_block, dec_index};
  end

endmodule
