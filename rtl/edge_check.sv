// Clock edge check

module edge_check #(
  parameter bit ON_ACCESS    = 1'b1,
  parameter bit AFTER_ACCESS = 1'b1
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic scan_mode,
  input logic gated_clk,
  input logic access,
  input logic discard
);

  // Edges of the gated clock are counted here and compared half a cycle
  // after each edge of the free clock. An edge is due in the cycle of an
  // access (ON_ACCESS) and in the cycle after it (AFTER_ACCESS), and never
  // otherwise. A due edge may be missing where the access is discarded, at
  // its own edge or the next one, as a reset or a flushed read does. The
  // check starts after three clock edges, once its own history is known.
  // It loads nothing but the assertion, so synthesis removes it.
  logic [1:0] edges = '0;
  logic [1:0] edges_checked = '0;
  logic [1:0] ticks = '0;
  logic       access_last = 1'b0;
  logic       discard_last = 1'b0;
  logic       edge_due = 1'b0;
  logic       edge_optional = 1'b0;

  always_ff @(posedge gated_clk) begin
    edges <= edges + 2'd1;
  end

  always_ff @(posedge clk) begin
    access_last <= access;
    discard_last <= discard;
    edge_due <= (ON_ACCESS && access) || (AFTER_ACCESS && access_last);
    edge_optional <= discard || (AFTER_ACCESS && discard_last);
    if (ticks != 2'd3) begin
      ticks <= ticks + 2'd1;
    end
  end

  // Judge only edges in functional mode
  // Scan test runs the gates through their test enables and leaves the
  // history of the rule behind, so after test mode the check waits for the
  // end of a reset with scan_en and scan_mode low.
  logic test_seen = 1'b0;
  logic test_reset = 1'b0;
  logic judged = 1'b0;

  always_ff @(posedge clk) begin
    test_seen <= scan_en || scan_mode || (test_seen && !(test_reset && rst_n));
    test_reset <= !scan_en && !scan_mode && test_seen && (test_reset || !rst_n);
    judged <= !scan_en && !scan_mode && !test_seen;
  end

  // Unknown inputs before the first reset are left to the reset checks
  always_ff @(negedge clk) begin
    edges_checked <= edges;
    if (ticks == 2'd3 && judged) begin
      edge_rule: assert ($isunknown({edge_due, edge_optional, edges, edges_checked})
                         || edges - edges_checked == 2'(edge_due)
                         || (edge_due && edge_optional && edges == edges_checked))
        else $error("edge_check: %0d gated edges where %0d was due", edges - edges_checked, edge_due);
    end
  end

endmodule
