// One pixel of a group for both images: a copy of the tap, four multipliers and their accumulators.
// A multiplier reduces its eight partial products to carry-save form in one stage and adds the
// two vectors in the next, so the accumulate has its cycle to itself. The first tap of a group
// loads the product instead of adding it. After the last tap the sums move into the holding registers.
module civet_conv_lane (
  input  logic clk,
  input  logic scan_en,
  input  logic array_enable,
  input  logic hold_enable,

  // Window stage inputs
  input  logic first,
  input  logic [31:0] tap_word,
  input  logic [7:0] pixel_ref,
  input  logic [7:0] pixel_cap,

  // Reference real and imaginary, then captured real and imaginary
  output logic [3:0][31:0] hold
);

  // Carry-save adder, carry in the upper half
  function automatic logic [47:0] add_three(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Eight terms to carry-save form in four adder levels
  function automatic logic [47:0] reduce_eight(input logic [7:0][23:0] term);
    logic [47:0] first_a;
    logic [47:0] first_b;
    logic [47:0] second_a;
    logic [47:0] second_b;
    logic [47:0] third;
    first_a = add_three(term[0], term[1], term[2]);
    first_b = add_three(term[3], term[4], term[5]);
    second_a = add_three(first_a[23:0], first_a[47:24], first_b[23:0]);
    second_b = add_three(first_b[47:24], term[6], term[7]);
    third = add_three(second_a[23:0], second_a[47:24], second_b[23:0]);
    return add_three(third[23:0], third[47:24], second_b[47:24]);
  endfunction

  // Lane clocks
  logic array_clock;
  logic hold_clock;

  civet_clock_gate u_array_gate (
    .clk(clk),
    .enable(array_enable),
    .scan_en(scan_en),
    .gclk(array_clock)
  );

  civet_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_enable),
    .scan_en(scan_en),
    .gclk(hold_clock)
  );

  // Window stage
  // The tap register is this lane's own copy of the kernel word. It is kept so that
  // synthesis does not merge the P copies into one register driving every multiplier.
  (* keep *) logic [31:0] tap;
  logic [1:0][7:0] pixel;
  logic first_window;
  logic first_partial;
  logic first_product;

  always_ff @(posedge array_clock) begin
    tap <= tap_word;
    pixel[0] <= pixel_ref;
    pixel[1] <= pixel_cap;
    first_window <= first;
    first_partial <= first_window;
    first_product <= first_partial;
  end

  // Multipliers and accumulators
  for (genvar k = 0; k < 4; k++) begin : g_multiplier
    logic [7:0] sample;
    logic signed [15:0] coefficient;
    logic [7:0][23:0] term;
    logic [23:0] partial_sum;
    logic [23:0] partial_carry;
    logic signed [23:0] product;
    logic signed [31:0] accumulator;

    assign sample = pixel[k / 2];
    assign coefficient = (k % 2 == 0) ? tap[15:0] : tap[31:16];

    always_comb begin
      for (int b = 0; b < 8; b++) begin
        term[b] = sample[b] ? 24'(coefficient) << b : '0;
      end
    end

    always_ff @(posedge array_clock) begin
      {partial_carry, partial_sum} <= reduce_eight(term);
      product <= partial_sum + partial_carry;
      accumulator <= first_product ? 32'(product) : accumulator + 32'(product);
    end

    always_ff @(posedge hold_clock) begin
      hold[k] <= accumulator;
    end
  end

endmodule
