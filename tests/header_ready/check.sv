// Properties of the stream side at a packet header

module check (
  input        clk_det,
  input        clk_sys,
  input        rst_det_n,
  input        rst_sys_n,
  input        scan_mode,
  input        stream_valid,
  input [31:0] stream_data,
  input        step,
  input        seg_start,
  input        data_step,
  input [11:0] seg_number,
  input        start_known,
  input        start_sets_number,
  input [11:0] pend_number,
  input [19:0] start_length,
  input        next_known,
  input [11:0] next_number,
  input [1:0]  release_free
);

  wire       stream_ready;
  wire       link_up;
  wire       header_open;
  wire       between_ready;
  wire       page_taken;
  wire       link_return;
  wire [1:0] held;
  wire [1:0] released;

  link_side u_link_side (
    .clk_det           (clk_det),
    .rst_det_n         (rst_det_n),
    .clk_sys           (clk_sys),
    .rst_sys_n         (rst_sys_n),
    .scan_mode         (scan_mode),
    .stream_valid      (stream_valid),
    .stream_data       (stream_data),
    .step              (step),
    .seg_start         (seg_start),
    .data_step         (data_step),
    .seg_number        (seg_number),
    .start_known       (start_known),
    .start_sets_number (start_sets_number),
    .pend_number       (pend_number),
    .start_length      (start_length),
    .next_known        (next_known),
    .next_number       (next_number),
    .release_free      (release_free),
    .stream_ready      (stream_ready),
    .link_up           (link_up),
    .header_open       (header_open),
    .between_ready     (between_ready),
    .page_taken        (page_taken),
    .link_return       (link_return),
    .held              (held),
    .released          (released)
  );

  // Count the clock edges inside each reset
  reg       first = 1'b1;
  reg       clk_det_last = 1'b0;
  reg       clk_sys_last = 1'b0;
  reg       rst_det_last = 1'b0;
  reg       rst_sys_last = 1'b0;
  reg [3:0] det_reset_det_edges = 4'd0;
  reg [3:0] det_reset_sys_edges = 4'd0;
  reg [3:0] sys_reset_det_edges = 4'd0;
  reg [3:0] sys_reset_sys_edges = 4'd0;

  wire det_edge = clk_det & ~clk_det_last;
  wire sys_edge = clk_sys & ~clk_sys_last;

  always @($global_clock) begin
    first <= 1'b0;
    clk_det_last <= clk_det;
    clk_sys_last <= clk_sys;
    rst_det_last <= rst_det_n;
    rst_sys_last <= rst_sys_n;
    if (rst_det_n) begin
      det_reset_det_edges <= 4'd0;
      det_reset_sys_edges <= 4'd0;
    end else begin
      if (det_edge && det_reset_det_edges != 4'd15)
        det_reset_det_edges <= det_reset_det_edges + 4'd1;
      if (sys_edge && det_reset_sys_edges != 4'd15)
        det_reset_sys_edges <= det_reset_sys_edges + 4'd1;
    end
    if (rst_sys_n) begin
      sys_reset_det_edges <= 4'd0;
      sys_reset_sys_edges <= 4'd0;
    end else begin
      if (det_edge && sys_reset_det_edges != 4'd15)
        sys_reset_det_edges <= sys_reset_det_edges + 4'd1;
      if (sys_edge && sys_reset_sys_edges != 4'd15)
        sys_reset_sys_edges <= sys_reset_sys_edges + 4'd1;
    end
  end

  // Start in both resets and hold each for its minimum length
  always @* begin
    if (first) begin
      assume (!rst_det_n);
      assume (!rst_sys_n);
    end
    if (rst_det_n && !rst_det_last) begin
      assume (det_reset_det_edges >= `DET_EDGES);
      assume (det_reset_sys_edges >= `SYS_EDGES);
    end
    if (rst_sys_n && !rst_sys_last) begin
      assume (sys_reset_det_edges >= `DET_EDGES);
      assume (sys_reset_sys_edges >= `SYS_EDGES);
    end
    assume (scan_mode == `SCAN_MODE);
  end

`ifdef HEADER_PROPERTY
  // Release only held banks, as the release tasks prove of the aligner
  always @* begin
    assume ((released & ~held) == 2'b00);
    if (header_open && link_up)
      assert (between_ready);
  end
`endif

`ifdef RELEASE_PROPERTY
  always @* begin
    assert ((released & ~held) == 2'b00);
  end
`endif

`ifdef COVER_PROPERTY
  always @* begin
    cover (page_taken && link_up);
    cover (link_return);
  end
`endif

endmodule
