// Edge rule at both ports of the wrapper

// Every step of the proof is one tick of the global clock, and both port
// clocks and all inputs are free. The wrapper's gated clocks are brought
// out as ports by the proof script.
module check (
  input                     wr_clk,
  input                     wr_en,
  input [`ADDR_BITS-1:0]    wr_addr,
  input [`BITS-1:0]         wr_data,
  input                     rd_clk,
  input                     rd_en,
  input [`ADDR_BITS-1:0]    rd_addr
);

  wire [`BITS-1:0] rd_data;
  wire             wr_gated_clk;
  wire             rd_gated_clk;

  sram_2p u_sram (
    .wr_clk       (wr_clk),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_clk       (rd_clk),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .wr_gated_clk (wr_gated_clk),
    .rd_gated_clk (rd_gated_clk)
  );

  edge_rule u_wr_rule (
    .clk       (wr_clk),
    .gated_clk (wr_gated_clk),
    .access    (wr_en)
  );

  edge_rule u_rd_rule (
    .clk       (rd_clk),
    .gated_clk (rd_gated_clk),
    .access    (rd_en)
  );

endmodule

// One port: an edge of the gated clock comes exactly at each edge of the
// free clock at which the port was enabled, or was enabled at the edge
// before, and at no other time. The first edge only starts the check,
// because the registered enable has no reset. Both edge detectors start
// high, so that the first tick is never taken for an edge.
module edge_rule (
  input clk,
  input gated_clk,
  input access
);

  reg clk_last = 1'b1;
  reg gated_last = 1'b1;
  reg access_last = 1'b0;
  reg access_at_edge = 1'b0;
  reg armed = 1'b0;

  wire clk_rise = clk && !clk_last;
  wire gated_rise = gated_clk && !gated_last;

  always @($global_clock) begin
    clk_last <= clk;
    gated_last <= gated_clk;
    access_last <= access;
    if (clk_rise) begin
      access_at_edge <= access_last;
      armed <= 1'b1;
    end
  end

  // Check every tick once the first edge has passed
  always @* begin
    if (armed) begin
      if (clk_rise) begin
        assert (gated_rise == (access_last || access_at_edge));
      end else begin
        assert (!gated_rise);
      end
    end
  end

`ifdef COVER_PROPERTY
  // Reach an access, its deselected edge and an idle edge
  reg [1:0] seen = 2'd0;

  always @($global_clock) begin
    if (armed && clk_rise) begin
      if (seen == 2'd0 && access_last) begin
        seen <= 2'd1;
      end else if (seen == 2'd1 && !access_last && gated_rise) begin
        seen <= 2'd2;
      end else if (seen == 2'd2 && !access_last && !gated_rise) begin
        seen <= 2'd3;
      end
    end
  end

  always @* begin
    cover (seen == 2'd3);
  end
`endif

endmodule
