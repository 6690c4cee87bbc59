// Magnitude and weight unit shared by the lanes.
// After each group we read the holding registers one value per cycle, the real part of a
// pixel before its imaginary part and reference pixels before captured ones. Each value is
// shifted, clamped and squared, the two squares of a pixel are added, and the sum is
// multiplied by the weight, shifted down by 16 and clamped. Every result is written straight
// into its lane of the return registers, and ret_valid is raised with the last lane.
module civet_conv_magnitude
  import civet_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic capture,
  input  logic [4*P-1:0][31:0] hold,
  input  logic [15:0] weight,
  input  logic [4:0] shift,

  output logic ret_valid,
  output logic [RET_WIDTH-1:0] ret_ref,
  output logic [RET_WIDTH-1:0] ret_cap
);

  localparam int VALUES = 4 * P;
  localparam int INDEX_WIDTH = $clog2(VALUES);
  localparam int LANE_WIDTH = INDEX_WIDTH - 1;

  // Carry-save adder, carry in the upper half
  function automatic logic [95:0] add_three(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Eight terms to carry-save form in four adder levels
  function automatic logic [95:0] reduce_eight(input logic [7:0][47:0] term);
    logic [95:0] first_a;
    logic [95:0] first_b;
    logic [95:0] second_a;
    logic [95:0] second_b;
    logic [95:0] third;
    first_a = add_three(term[0], term[1], term[2]);
    first_b = add_three(term[3], term[4], term[5]);
    second_a = add_three(first_a[47:0], first_a[95:48], first_b[47:0]);
    second_b = add_three(first_b[95:48], term[6], term[7]);
    third = add_three(second_a[47:0], second_a[95:48], second_b[47:0]);
    return add_three(third[47:0], third[95:48], second_b[95:48]);
  endfunction

  // Two carry-save pairs to one
  function automatic logic [95:0] reduce_four(input logic [3:0][47:0] vector);
    logic [95:0] first;
    first = add_three(vector[0], vector[1], vector[2]);
    return add_three(first[47:0], first[95:48], vector[3]);
  endfunction

  // Holding register read
  logic reading;
  logic [INDEX_WIDTH-1:0] index;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else if (capture) begin
      reading <= 1'b1;
    end else if (reading && index == INDEX_WIDTH'(VALUES - 1)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      index <= '0;
    end else if (reading) begin
      index <= index + 1'b1;
    end
  end

  // Valid and value index of every stage
  localparam int VALUE_STAGES = 6;
  logic [VALUE_STAGES-1:0] value_valid;
  logic [VALUE_STAGES-1:0][INDEX_WIDTH-1:0] value_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      value_valid <= '0;
    end else begin
      value_valid <= {value_valid[VALUE_STAGES-2:0], reading};
    end
  end

  always_ff @(posedge clk) begin
    value_index <= {value_index[VALUE_STAGES-2:0], index};
  end

  // Select, shift, clamp and take the absolute value
  logic signed [31:0] value;
  logic signed [31:0] scaled;
  logic in_range;
  logic [15:0] amplitude;

  assign in_range = (scaled[31:15] == '0) | (scaled[31:15] == '1);

  // The amplitude of -32768 is 32768, which still fits 16 unsigned bits
  always_ff @(posedge clk) begin
    value <= hold[index];
    scaled <= value >>> shift;
    if (!in_range) begin
      amplitude <= scaled[31] ? 16'h8000 : 16'h7fff;
    end else if (scaled[31]) begin
      amplitude <= -scaled[15:0];
    end else begin
      amplitude <= scaled[15:0];
    end
  end

  // Square, as sixteen partial products
  // The square fits 31 bits, so synthesis drops the upper bits of its carry-save vectors.
  logic [15:0][47:0] square_term;
  logic [3:0][47:0] square_vector;
  logic [1:0][47:0] square_pair;
  logic [30:0] square;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      square_term[b] = amplitude[b] ? 48'(amplitude) << b : '0;
    end
  end

  always_ff @(posedge clk) begin
    {square_vector[1], square_vector[0]} <= reduce_eight(square_term[7:0]);
    {square_vector[3], square_vector[2]} <= reduce_eight(square_term[15:8]);
    square_pair <= reduce_four(square_vector);
    square <= 31'(square_pair[0] + square_pair[1]);
  end

  // Real and imaginary squares of one pixel
  logic [30:0] real_square;
  logic magnitude_valid;
  logic [LANE_WIDTH-1:0] magnitude_lane;
  logic [31:0] magnitude;
  logic square_valid;
  logic square_imaginary;

  assign square_valid = value_valid[VALUE_STAGES-1];
  assign square_imaginary = value_index[VALUE_STAGES-1][0];

  always_ff @(posedge clk) begin
    if (square_valid && !square_imaginary) begin
      real_square <= square;
    end
  end

  always_ff @(posedge clk) begin
    magnitude <= 32'(real_square) + 32'(square);
    magnitude_lane <= value_index[VALUE_STAGES-1][INDEX_WIDTH-1:1];
  end

  // Weight, as sixteen partial products
  logic [15:0][47:0] weight_term;
  logic [3:0][47:0] weight_vector;
  logic [1:0][47:0] weight_pair;
  logic [30:0] weighted_scaled;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      weight_term[b] = weight[b] ? 48'(magnitude) << b : '0;
    end
  end

  always_ff @(posedge clk) begin
    {weight_vector[1], weight_vector[0]} <= reduce_eight(weight_term[7:0]);
    {weight_vector[3], weight_vector[2]} <= reduce_eight(weight_term[15:8]);
    weight_pair <= reduce_four(weight_vector);
    weighted_scaled <= 31'((weight_pair[0] + weight_pair[1]) >> 16);
  end

  // Valid and lane of the weight stages
  localparam int WEIGHT_STAGES = 3;
  logic [WEIGHT_STAGES-1:0] weight_valid;
  logic [WEIGHT_STAGES-1:0][LANE_WIDTH-1:0] weight_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      magnitude_valid <= 1'b0;
      weight_valid <= '0;
    end else begin
      magnitude_valid <= square_valid & square_imaginary;
      weight_valid <= {weight_valid[WEIGHT_STAGES-2:0], magnitude_valid};
    end
  end

  always_ff @(posedge clk) begin
    weight_lane <= {weight_lane[WEIGHT_STAGES-2:0], magnitude_lane};
  end

  // Clamp and return
  logic intensity_valid;
  logic [LANE_WIDTH-1:0] intensity_lane;
  logic [15:0] intensity;

  assign intensity_valid = weight_valid[WEIGHT_STAGES-1];
  assign intensity_lane = weight_lane[WEIGHT_STAGES-1];
  assign intensity = (weighted_scaled[30:16] != '0) ? 16'hffff : weighted_scaled[15:0];

  always_ff @(posedge clk) begin
    for (int p = 0; p < P; p++) begin
      if (intensity_valid && intensity_lane == LANE_WIDTH'(p)) begin
        ret_ref[16*p +: 16] <= intensity;
      end
      if (intensity_valid && intensity_lane == LANE_WIDTH'(P + p)) begin
        ret_cap[16*p +: 16] <= intensity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= intensity_valid && intensity_lane == LANE_WIDTH'(2 * P - 1);
    end
  end

endmodule
