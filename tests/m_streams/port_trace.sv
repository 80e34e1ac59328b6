// Port trace of a bench run

`timescale 1ns/100fs

// Runs as a second top beside gimlet_vd_tb and reads its ports one
// nanosecond before each edge of their own clock, where the bench reads them.
// The clk_sys outputs are read at clk_sys edges, because a netlist moves
// them a few unit delays after each clk_sys edge, and a read at a clk_det
// edge that falls there would see a different value on the RTL.
module port_trace;

  localparam real AHEAD_NS = 1.0;

  int    channel = 0;
  string path;
  int    det_cycle = 0;
  int    sys_cycle = 0;

  initial begin
    if (!$value$plusargs("trace=%s", path)) begin
      $display("ERROR: no +trace=FILE given");
      $finish;
    end
    channel = $fopen(path, "w");
    if (channel == 0) begin
      $display("ERROR: cannot write %s", path);
      $finish;
    end
  end

  // Decision port and scan outputs in every clk_det cycle
  // The cycle is numbered as the bench numbers the lines of a case. The
  // reset and sample inputs of the cycle come along for the latency count.
  always @(posedge gimlet_vd_tb.clk_det) begin
    det_cycle++;
    #(gimlet_vd_tb.period_ns - AHEAD_NS);
    $fdisplay(channel, "det %0d in %b%b%b out %b%b%b%b%b scan %h", det_cycle,
              gimlet_vd_tb.rst_det_n, gimlet_vd_tb.sample_valid, gimlet_vd_tb.sample_start,
              gimlet_vd_tb.decision_valid, gimlet_vd_tb.decision_start, gimlet_vd_tb.decision_no_neighbor,
              gimlet_vd_tb.decision_a, gimlet_vd_tb.decision_b, gimlet_vd_tb.scan_out);
  end

  // Link and pass-through bus in every clk_sys cycle
  always @(posedge gimlet_vd_tb.clk_sys) begin
    sys_cycle++;
    #(gimlet_vd_tb.sys_period_ps / 1000.0 - AHEAD_NS);
    $fdisplay(channel, "sys %0d ready %b bus %h %h", sys_cycle, gimlet_vd_tb.stream_ready,
              gimlet_vd_tb.bus_out_ctrl, gimlet_vd_tb.bus_out_data);
  end

  final begin
    if (channel != 0)
      $fclose(channel);
  end

endmodule
