// sky130 SRAM masters for the survivor map proof

// Writes and reads take effect at the rising edge, where the kit's model
// acts at the falling edge. The caller captures read data at the next rising
// edge, which sees the same word either way. After an edge without a read,
// or a read of the row that port 0 writes at the same edge, port 1 returns
// the model's own unknown word. The proof script drives watch,
// watched_address, the shared words and unknown_word.

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic        watch;
  logic [7:0]  watched_address;
  logic [31:0] shared_word;
  logic [31:0] unknown_word;

  logic [31:0] watched_word;
  logic        read_valid;
  logic        read_watched;

  // Write the watched word
  always_ff @(posedge clk0) begin
    if (!csb0 && !web0 && wmask0 == 4'hf && watch && addr0 == watched_address) begin
      watched_word <= din0;
    end
  end

  // Read on port 1
  always_ff @(posedge clk1) begin
    read_valid <= !csb1 && !(!csb0 && !web0 && addr0 == addr1);
    read_watched <= watch && addr1 == watched_address;
  end

  assign dout1 = !read_valid ? unknown_word : read_watched ? watched_word : shared_word;
  assign dout0 = unknown_word;

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic        watch;
  logic [8:0]  watched_address;
  logic [31:0] shared_lower;
  logic [31:0] shared_upper;
  logic [31:0] unknown_word;

  logic [31:0] watched_word;
  logic        read_valid;
  logic        read_watched;
  logic        read_upper;

  // Write the watched word
  always_ff @(posedge clk0) begin
    if (!csb0 && !web0 && wmask0 == 4'hf && watch && addr0 == watched_address) begin
      watched_word <= din0;
    end
  end

  // Read on port 1
  // The shared word is chosen by the half that the read addressed.
  always_ff @(posedge clk1) begin
    read_valid <= !csb1 && !(!csb0 && !web0 && addr0 == addr1);
    read_watched <= watch && addr1 == watched_address;
    read_upper <= addr1[8];
  end

  assign dout1 = !read_valid ? unknown_word :
                 read_watched ? watched_word :
                 read_upper ? shared_upper : shared_lower;
  assign dout0 = unknown_word;

endmodule

// The delay lines are cut from the proof, so this master needs no model
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input  logic       clk0,
  input  logic       csb0,
  input  logic       web0,
  input  logic       wmask0,
  input  logic [9:0] addr0,
  input  logic [7:0] din0,
  output logic [7:0] dout0,
  input  logic       clk1,
  input  logic       csb1,
  input  logic [9:0] addr1,
  output logic [7:0] dout1
);
endmodule
