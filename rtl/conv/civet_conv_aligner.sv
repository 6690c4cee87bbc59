// Window aligner, picking P adjacent pixels out of two consecutive tile words
module civet_conv_aligner
  import civet_pkg::*;
(
  input  logic [63:0] even_word,
  input  logic [63:0] odd_word,
  input  logic swap,
  input  logic [2:0] offset,
  output logic [P-1:0][7:0] pixel
);

  // Word n in the low half, word n + 1 in the high half
  logic [127:0] pair;

  assign pair = swap ? {even_word, odd_word} : {odd_word, even_word};

  for (genvar p = 0; p < P; p++) begin : g_pixel
    assign pixel[p] = pair[8 * (int'(offset) + p) +: 8];
  end

endmodule
