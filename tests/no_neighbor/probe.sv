// Probe of decision_no_neighbor against the neighbor term of its own step
//
// Simulation only, on the RTL: it reads nets inside the block. At every step
// it records whether the input stage subtracts any neighbor term (nbit_ok[0]
// or hist_use, the controls of s_N); with both low, s_N is zero. The pairs
// leave in step order, so pair p belongs to step p after the last clk_det
// reset, and its decision_no_neighbor must equal "no neighbor term" of that
// step. The pair must also show in the cycle after the edge that ends step
// p + 1032.
//
// For each link drop that clk_det sees while the segment has its neighbor,
// it prints the clk_det edges from the fall of rst_sys_n to the first cycle
// with the link low (the drop cycle), whether that cycle is a step or a gap,
// the first step without neighbor data and the cycle of its pair, and checks
// the specification's relation: the first step without neighbor data is the
// first step in the drop cycle or after it.
//
// The probe ends with PROBE PASS, or PROBE FAIL and the number of misses.

`timescale 1ns/100fs

module no_neighbor_probe;

  localparam int LATENCY_STEPS = 1032;
  localparam int MESSAGE_LIMIT = 20;

  gimlet_vd_tb bench ();

  // The cycle that the next clk_det edge ends, numbered like the lines of a
  // case: edge c ends cycle c.
  int cycle = 0;
  bit step_off [$];
  int step_cycle [$];
  int pairs = 0;
  int steps_total = 0;
  int pairs_total = 0;
  int misses = 0;
  int drops = 0;
  int edges_since_fall = -1;
  int fall_edges = -1;
  bit link_before = 1'b0;
  bit had_neighbor = 1'b0;
  bit watching = 1'b0;
  int drop_cycle = 0;
  bit drop_in_step = 1'b0;
  int drop_edges = 0;
  bit seen_reset = 1'b0;
  int last_checked_drop = -1;

  // Steps whose pair is traced: the first step without neighbor after each
  // watched drop, with the drop's figures
  int traced_step [$];
  string traced_text [$];

  task automatic miss(string message);
    misses++;
    if (misses <= MESSAGE_LIMIT)
      $display("PROBE MISS at cycle %0d: %s", cycle, message);
  endtask

  // Count clk_det edges after rst_sys_n falls
  always @(negedge bench.rst_sys_n) begin
    edges_since_fall = 0;
  end

  always @(posedge bench.clk_det) begin
    if (edges_since_fall >= 0)
      edges_since_fall++;

    if (!bench.dut.det_rst_n) begin
      // A clk_det reset empties the pipeline; pairs count from the next step.
      // Nothing is judged before the first reset.
      seen_reset = 1'b1;
      traced_step.delete();
      traced_text.delete();
      step_off.delete();
      step_cycle.delete();
      pairs = 0;
      watching = 1'b0;
      had_neighbor = 1'b0;
      link_before = 1'b0;
    end else if (seen_reset) begin
      // A link drop seen in this cycle
      if (link_before && !bench.dut.link_up_det) begin
        drops++;
        if (had_neighbor) begin
          watching = 1'b1;
          drop_cycle = cycle;
          drop_in_step = bench.dut.step;
          drop_edges = edges_since_fall;
        end
      end
      link_before = bench.dut.link_up_det;

      if (bench.dut.step) begin
        automatic bit off = !(bench.dut.nbit_ok[0] || bench.dut.hist_use);
        if (watching) begin
          // The first step in or after the drop cycle
          if (!off)
            miss($sformatf("step %0d in or after the drop cycle %0d still has a neighbor term",
                           step_off.size(), drop_cycle));
          traced_step.push_back(step_off.size());
          traced_text.push_back($sformatf("rst_sys_n fell %0d clk_det edges before the end of drop cycle %0d (%s); first step without neighbor data: sample %0d, step cycle %0d",
                                          drop_edges, drop_cycle, drop_in_step ? "step" : "gap",
                                          step_off.size(), cycle));
          watching = 1'b0;
        end
        had_neighbor = !off;
        steps_total++;
        step_off.push_back(off);
        step_cycle.push_back(cycle);
      end

      // The pair presented in this cycle
      if (bench.decision_valid) begin
        if (pairs >= step_off.size()) begin
          miss($sformatf("pair %0d has no step", pairs));
        end else begin
          if (bench.decision_no_neighbor !== step_off[pairs])
            miss($sformatf("pair %0d: decision_no_neighbor %b, but its step %s neighbor term",
                           pairs, bench.decision_no_neighbor, step_off[pairs] ? "had no" : "had a"));
          if (pairs + LATENCY_STEPS >= step_cycle.size() || step_cycle[pairs + LATENCY_STEPS] + 1 != cycle)
            miss($sformatf("pair %0d shows in cycle %0d, not in the cycle after step %0d", pairs, cycle,
                           pairs + LATENCY_STEPS));
          foreach (traced_step[i]) begin
            if (traced_step[i] == pairs) begin
              $display("PROBE DROP %s; its pair shows in cycle %0d with decision_no_neighbor %b",
                       traced_text[i], cycle, bench.decision_no_neighbor);
              if (bench.decision_no_neighbor !== 1'b1 || (pairs > 0 && step_off[pairs - 1]))
                miss($sformatf("the pair of sample %0d is not the first flagged pair after the drop", pairs));
            end
          end
        end
        pairs++;
        pairs_total++;
      end
    end
    cycle++;
  end

  final begin
    $display("probe: %0d steps, %0d pairs compared, %0d link drops, %0d traced since the last clk_det reset",
             steps_total, pairs_total, drops, traced_step.size());
    if (misses == 0)
      $display("PROBE PASS");
    else
      $display("PROBE FAIL: %0d misses", misses);
  end

endmodule
