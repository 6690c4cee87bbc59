// Reset synchronizer, active-low pin to active-high synchronous reset
module civet_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic released;

  civet_sync u_sync (
    .clk(clk),
    .d(rst_n_pin),
    .q(released)
  );

  assign rst = ~released;

endmodule
