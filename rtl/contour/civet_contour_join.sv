// Joins the four intensity returns of a group and sums them per pixel
module civet_contour_join
  import civet_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic [3:0] ret_valid,
  input  logic [3:0][RET_WIDTH-1:0] ret_ref,
  input  logic [3:0][RET_WIDTH-1:0] ret_cap,
  output logic group_valid,
  output logic [RET_WIDTH-1:0] group_ref,
  output logic [RET_WIDTH-1:0] group_cap
);

  logic [3:0] held;
  logic [3:0][RET_WIDTH-1:0] held_ref;
  logic [3:0][RET_WIDTH-1:0] held_cap;
  logic complete;
  logic summed;

  // Return port registers
  // One entry per partition is enough, because the four copies of a group
  // arrive a few cycles apart while groups are at least 81 cycles apart.
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      if (ret_valid[unit]) begin
        held_ref[unit] <= ret_ref[unit];
        held_cap[unit] <= ret_cap[unit];
      end
    end
  end

  assign complete = &held;

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      summed <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      held <= (ret_valid & {4{enable}}) | (held & ~{4{complete}});
      summed <= complete;
      group_valid <= summed;
    end
  end

  // Sum of the four intensities, in pairs first
  // The group keeps the 18-bit sums and is clamped on its way to the stores.
  for (genvar lane = 0; lane < P; lane++) begin : g_lane
    logic [16:0] pair_ref [2];
    logic [16:0] pair_cap [2];
    logic [17:0] total_ref;
    logic [17:0] total_cap;

    always_ff @(posedge clk) begin
      if (complete) begin
        pair_ref[0] <= 17'(held_ref[0][16*lane +: 16]) + 17'(held_ref[1][16*lane +: 16]);
        pair_ref[1] <= 17'(held_ref[2][16*lane +: 16]) + 17'(held_ref[3][16*lane +: 16]);
        pair_cap[0] <= 17'(held_cap[0][16*lane +: 16]) + 17'(held_cap[1][16*lane +: 16]);
        pair_cap[1] <= 17'(held_cap[2][16*lane +: 16]) + 17'(held_cap[3][16*lane +: 16]);
      end
    end

    always_ff @(posedge clk) begin
      if (summed) begin
        total_ref <= 18'(pair_ref[0]) + 18'(pair_ref[1]);
        total_cap <= 18'(pair_cap[0]) + 18'(pair_cap[1]);
      end
    end

    assign group_ref[16*lane +: 16] = (total_ref[17:16] != 2'b00) ? 16'hFFFF : total_ref[15:0];
    assign group_cap[16*lane +: 16] = (total_cap[17:16] != 2'b00) ? 16'hFFFF : total_cap[15:0];
  end

endmodule
