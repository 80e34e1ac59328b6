// sky130 clock gate cell for the proof

// The latch is open while CLK is low and holds GATE or SCE through the high
// phase, and GCLK is CLK while the held value is set. This is the function
// of the kit's sky130_fd_sc_hd__sdlclkp, whose Verilog model is built from
// primitives that the proof tools do not read.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic held;

  always_latch begin
    if (!CLK) begin
      held = GATE || SCE;
    end
  end

  assign GCLK = CLK && held;

endmodule
