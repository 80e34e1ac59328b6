// sky130 clock gate cell for the proof

// The function of the kit's sky130_fd_sc_hd__sdlclkp: the latch is open
// while CLK is low, and GCLK is CLK while the latch holds GATE or SCE. The
// gating is written with bitwise operators, the form that the proof script
// recognizes when it turns each gate into an enable of the registers behind
// it.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic held;

  always_latch begin
    if (!CLK) begin
      held = GATE | SCE;
    end
  end

  assign GCLK = CLK & held;

endmodule
