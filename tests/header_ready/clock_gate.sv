// Clock gate as a black box

// No register in the cone of the properties has a gated clock, so the gate's
// output may be left free.
(* blackbox *)
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
