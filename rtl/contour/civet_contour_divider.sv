// Crossing position, 64n + floor(64 num / den), one quotient bit a stage
module civet_contour_divider (
  input  logic clk,
  input  logic reset,
  input  logic in_valid,
  input  logic in_end,
  input  logic in_last,
  input  logic in_rising,
  input  logic [4:0] in_index,
  input  logic [15:0] in_numerator,
  input  logic [15:0] in_denominator,
  input  logic in_full,
  output logic out_valid,
  output logic out_end,
  output logic out_last,
  output logic out_rising,
  output logic [10:0] out_position
);

  localparam int STAGES = 6;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] token;
  logic [STAGES-1:0] last;
  logic [STAGES-1:0] rising;
  logic [STAGES-1:0] full;
  logic [STAGES-1:0][4:0] index;
  logic [STAGES-2:0][16:0] remainder;
  logic [STAGES-2:0][15:0] denominator;
  logic [STAGES-1:0][5:0] quotient;
  logic [STAGES-1:0][16:0] remainder_in;
  logic [STAGES-1:0][15:0] denominator_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    token <= {token[STAGES-2:0], in_end};
    last <= {last[STAGES-2:0], in_last};
    rising <= {rising[STAGES-2:0], in_rising};
    full <= {full[STAGES-2:0], in_full};
    index <= {index[STAGES-2:0], in_index};
  end

  // Non-restoring steps
  // The remainder stays between -den and den with its sign in bit 16. A
  // negative remainder adds den instead of subtracting it, which gives the
  // same quotient bits as a restoring divider without a select after the adder.
  assign remainder_in[0] = {1'b0, in_numerator};
  assign denominator_in[0] = in_denominator;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic negative;
    logic [16:0] doubled;
    logic [16:0] operand;
    logic bit_set;

    if (stage > 0) begin : g_chain
      assign remainder_in[stage] = remainder[stage-1];
      assign denominator_in[stage] = denominator[stage-1];
    end

    assign negative = remainder_in[stage][16];
    assign doubled = {remainder_in[stage][15:0], 1'b0};
    assign operand = negative ? {1'b0, denominator_in[stage]} : ~{1'b0, denominator_in[stage]};

    if (stage < STAGES - 1) begin : g_remainder
      logic [8:0] low;
      logic [8:0] high_carry;
      logic [8:0] high_plain;
      logic [16:0] trial;

      // We form the upper half for both carries out of the lower half, to
      // keep one step within a cycle.
      assign low = {1'b0, doubled[7:0]} + {1'b0, operand[7:0]} + 9'(!negative);
      assign high_carry = doubled[16:8] + operand[16:8] + 9'd1;
      assign high_plain = doubled[16:8] + operand[16:8];
      assign trial = {low[8] ? high_carry : high_plain, low[7:0]};
      assign bit_set = !trial[16];

      always_ff @(posedge clk) begin
        remainder[stage] <= trial;
        denominator[stage] <= denominator_in[stage];
      end
    end else begin : g_final
      // The last trial is non-negative exactly when the sum carries out.
      assign bit_set = ({1'b0, doubled} + {1'b0, operand} + 18'(!negative)) > 18'h1FFFF;
    end

    if (stage == 0) begin : g_first
      always_ff @(posedge clk) begin
        quotient[stage] <= {bit_set, 5'd0};
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        quotient[stage] <= quotient[stage-1] | (6'(bit_set) << (STAGES - 1 - stage));
      end
    end
  end

  // A full quotient of 64 puts the crossing on the next sample
  assign out_valid = valid[STAGES-1];
  assign out_end = token[STAGES-1];
  assign out_last = last[STAGES-1];
  assign out_rising = rising[STAGES-1];
  assign out_position = full[STAGES-1] ? {index[STAGES-1] + 5'd1, 6'd0} : {index[STAGES-1], quotient[STAGES-1]};

endmodule
