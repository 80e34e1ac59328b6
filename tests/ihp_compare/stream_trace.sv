// Output trace of a bench run

`timescale 1ns/100fs

// Runs as a second top beside gimlet_vd_tb and reads its ports by name, one
// nanosecond before each edge, where the bench reads them too.
module stream_trace;

  localparam real AHEAD_NS = 1.0;

  int    channel = 0;
  string path;
  int    det_cycle = 0;
  int    sys_cycle = 0;
  logic  ready_last = 1'bx;

  // Decision latency, per clk_det reset
  int    det_high = -1;
  int    start_cycle = -1;
  bit    decision_seen = 1'b0;
  int    gap_count = 0;
  bit    gap_previous = 1'b0;

  // Bus latency
  localparam int BUS_DEPTH = 8;
  logic [135:0] bus_history [0:BUS_DEPTH-1];
  int    bus_matches [1:BUS_DEPTH-1];
  int    bus_compared = 0;

  initial begin
    foreach (bus_matches[delay])
      bus_matches[delay] = 0;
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

  // Decided pairs by clk_det cycle
  always @(posedge gimlet_vd_tb.clk_det) begin
    det_cycle++;
    #(gimlet_vd_tb.period_ns - AHEAD_NS);
    if (gimlet_vd_tb.decision_valid !== 1'b0)
      $fdisplay(channel, "decision %0d valid %b start %b no_neighbor %b a %b b %b", det_cycle,
                gimlet_vd_tb.decision_valid, gimlet_vd_tb.decision_start, gimlet_vd_tb.decision_no_neighbor,
                gimlet_vd_tb.decision_a, gimlet_vd_tb.decision_b);
    measure_decision_latency();
  end

  // Count the cycles from the sample_start that starts detection to the
  // first decision. The reset synchronizer drops a sample_start in the first
  // two cycles with rst_det_n high, so the count starts at the third. Gaps
  // up to the last sample that the first decision waits for, two cycles
  // before it, are counted apart.
  task automatic measure_decision_latency();
    bit gap;

    if (gimlet_vd_tb.rst_det_n !== 1'b1) begin
      det_high = 0;
      start_cycle = -1;
      decision_seen = 1'b0;
      gap_previous = 1'b0;
      return;
    end
    if (det_high < 0)
      return;
    det_high++;

    gap = 1'b0;
    if (start_cycle >= 0) begin
      gap = gimlet_vd_tb.sample_valid !== 1'b1;
      gap_count += gap;
    end else if (det_high >= 3 && gimlet_vd_tb.sample_valid === 1'b1 && gimlet_vd_tb.sample_start === 1'b1) begin
      start_cycle = det_cycle;
      gap_count = 0;
    end

    if (gimlet_vd_tb.decision_valid === 1'b1 && !decision_seen) begin
      decision_seen = 1'b1;
      if (start_cycle >= 0)
        $fdisplay(channel, "latency decision %0d from %0d to %0d with %0d gaps", det_cycle - start_cycle, start_cycle,
                  det_cycle, gap_count - gap - gap_previous);
      else
        $fdisplay(channel, "latency decision none to %0d", det_cycle);
    end
    gap_previous = gap;
  endtask

  // Pass-through bus in every clk_sys cycle, stream_ready where it changes
  always @(posedge gimlet_vd_tb.clk_sys) begin
    sys_cycle++;
    #(gimlet_vd_tb.sys_period_ps / 1000.0 - AHEAD_NS);
    $fdisplay(channel, "bus %0d %h %h", sys_cycle, gimlet_vd_tb.bus_out_ctrl, gimlet_vd_tb.bus_out_data);
    if (gimlet_vd_tb.stream_ready !== ready_last)
      $fdisplay(channel, "ready %0d %b", sys_cycle, gimlet_vd_tb.stream_ready);
    ready_last = gimlet_vd_tb.stream_ready;
    measure_bus_latency();
  end

  // Match bus_out against each of the last bus_in values. The bench drives
  // random data in every cycle, so only the true delay matches throughout.
  task automatic measure_bus_latency();
    logic [135:0] bus_out;

    bus_out = {gimlet_vd_tb.bus_out_ctrl, gimlet_vd_tb.bus_out_data};
    if (sys_cycle > BUS_DEPTH) begin
      bus_compared++;
      for (int delay = 1; delay < BUS_DEPTH; delay++)
        if (bus_out === bus_history[(sys_cycle - delay) % BUS_DEPTH])
          bus_matches[delay]++;
    end
    bus_history[sys_cycle % BUS_DEPTH] = {gimlet_vd_tb.bus_in_ctrl, gimlet_vd_tb.bus_in_data};
  endtask

  // Report the bus delay that held in every compared cycle
  final begin
    if (channel != 0) begin
      for (int delay = 1; delay < BUS_DEPTH; delay++)
        if (bus_matches[delay] > 0)
          $fdisplay(channel, "latency bus %0d in %0d of %0d cycles", delay, bus_matches[delay], bus_compared);
      $fclose(channel);
    end
  end

endmodule
