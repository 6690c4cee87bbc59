// One register stage for half of the pass-through stream
module civet_aie_stream_stage (
  input  logic strm_clk,
  input  logic strm_rst,
  input  logic scan_en,
  input  logic valid_in,
  input  logic [255:0] data_in,
  output logic valid_out,
  output logic [255:0] data_out
);

  logic valid;
  logic data_clk;

  // Data clocked only with a valid word
  civet_clock_gate u_data_gate (
    .clk(strm_clk),
    .enable(valid_in),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge strm_clk) begin
    if (strm_rst) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_in;
    end
  end

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

  assign valid_out = valid & ~strm_rst;

endmodule
