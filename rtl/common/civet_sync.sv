// Two-flop synchronizer
module civet_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  (* keep *) logic stage1;
  (* keep *) logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
