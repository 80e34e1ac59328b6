// Sample delay lines

module sample_delay (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,
  input  logic       scan_en,
  input  logic       scan_mode,
  input  logic [7:0] ya1,
  input  logic [7:0] yb1,
  input  logic       s1_valid,
  output logic       dl_wr_en,
  output logic [9:0] dl_wr_addr,
  output logic [7:0] dl_wr_data_a,
  output logic [7:0] dl_wr_data_b,
  output logic       dl_rd_en,
  output logic [9:0] dl_rd_addr,
  input  logic [7:0] dl_rd_data_a,
  input  logic [7:0] dl_rd_data_b,
  output logic [7:0] ya_del,
  output logic [7:0] yb_del,
  output logic       del_valid
);

  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Carry samples to the write stage
  // Sample k is written in step k + 7. An earlier write would make the read
  // 1024 steps old, by which time the address holds the next sample.
  logic [5:0][15:0] carried_sample;
  logic [5:0]       carried_valid;

  always_ff @(posedge step_clk) begin
    carried_sample <= {carried_sample[4:0], ya1, yb1};
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      carried_valid <= '0;
    end else begin
      carried_valid <= {carried_valid[4:0], s1_valid};
    end
  end

  // Write address and first lap
  logic [9:0] write_address;
  logic       read_armed;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_armed <= 1'b0;
    end else if (carried_valid[5]) begin
      write_address <= write_address + 10'd1;
      if (write_address == 10'd1022) begin
        read_armed <= 1'b1;
      end
    end
  end

  // Write and read ports
  assign dl_wr_en = step && carried_valid[5];
  assign dl_wr_addr = write_address;
  assign dl_wr_data_a = carried_sample[5][15:8];
  assign dl_wr_data_b = carried_sample[5][7:0];
  assign dl_rd_en = step && read_armed;
  assign dl_rd_addr = write_address + 10'd1;

  // Read capture, two registers per line
  // A capture register is clocked only in the cycle after a read of its
  // parity, step or gap. The word is used two steps after its read.
  logic [1:0]       capture_enable;
  logic [1:0]       capture_clk;
  logic [1:0][15:0] captured_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= '0;
    end else begin
      capture_enable[0] <= dl_rd_en && !write_address[0];
      capture_enable[1] <= dl_rd_en && write_address[0];
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_capture
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable[parity]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[parity])
    );

    logic [15:0] sample;

    always_ff @(posedge capture_clk[parity]) begin
      sample <= {dl_rd_data_a, dl_rd_data_b};
    end

    // Capture exactly at the edge after a read with this parity, unless a
    // reset drops it
    edge_check #(
      .ON_ACCESS    (1'b0),
      .AFTER_ACCESS (1'b1)
    ) u_capture_edges (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .gated_clk (capture_clk[parity]),
      .access    (dl_rd_en && write_address[0] == 1'(parity)),
      .discard   (!rst_n)
    );

    assign captured_sample[parity] = sample;
  end

  // Samples of the pair at the reversal output
  logic [1:0] read_valid;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], read_armed};
    end
  end

  assign ya_del = captured_sample[write_address[0]][15:8];
  assign yb_del = captured_sample[write_address[0]][7:0];
  assign del_valid = read_valid[1];

  // Delay-line age
  // Writes run through the addresses in order, and each read finds its
  // address written exactly 1023 steps before, never 1024.
  // The check starts at the end of the first reset and stays on in
  // functional mode. Before that reset the registers hold whatever the
  // simulation started from, and scan test leaves the state of its shift, so
  // test mode turns the check off until the end of the next reset with
  // scan_en and scan_mode low. These two flags load nothing but the
  // properties, so synthesis removes them.
  logic reset_seen = 1'b0;
  logic age_checked = 1'b0;
  logic functional;

  assign functional = !scan_en && !scan_mode;

  always_ff @(posedge clk) begin
    reset_seen <= functional && (reset_seen || !rst_n);
    age_checked <= functional && (age_checked || (reset_seen && rst_n));
  end

  property write_order;
    @(posedge step_clk)
      (functional && age_checked && dl_wr_en && dl_wr_addr != 10'd0) |-> $past(dl_wr_en) && dl_wr_addr == $past(dl_wr_addr) + 10'd1;
  endproperty

  // verilator lint_off TICKCOUNT
  property read_age;
    @(posedge step_clk)
      (functional && age_checked && dl_rd_en) |-> $past({dl_wr_en, dl_wr_addr}, 1023) == {1'b1, dl_rd_addr};
  endproperty
  // verilator lint_on TICKCOUNT

  assert property (write_order);
  assert property (read_age);

endmodule
