// Clock edge check as a black box

// The checker drives nothing, so it is left out of this proof. Read as
// itself, it would assert on the free outputs of the clock gate black boxes.
(* blackbox *)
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
endmodule
