// Worst pair and unpaired edge counts of a site
module civet_contour_grade (
  input  logic clk,
  input  logic reset,
  input  logic clear,
  input  logic [5:0] site_limit,

  // Merge results
  input  logic pair_valid,
  input  logic missing_valid,
  input  logic extra_valid,
  input  logic [6:0] pair_epe,
  input  logic pair_column,
  input  logic [4:0] pair_line,
  input  logic [10:0] pair_position,
  input  logic merged,

  // Grade, valid with done
  output logic done,
  output logic prints,
  output logic fails,
  output logic [6:0] worst_epe,
  output logic worst_column,
  output logic [4:0] worst_line,
  output logic [10:0] worst_position,
  output logic [9:0] missing,
  output logic [9:0] extra
);

  logic [5:0] limit;
  logic [5:0] magnitude;
  logic [16:0] key;
  logic better;
  logic [5:0] worst_magnitude;
  logic [6:0] kept_epe;
  logic [16:0] kept_key;
  logic reported;

  // Working EPE limit
  always_ff @(posedge clk) begin
    if (clear) begin
      limit <= site_limit;
    end
  end

  // Worst pair, lowest key on a tie
  assign magnitude = pair_epe[6] ? 6'(-pair_epe) : pair_epe[5:0];
  assign key = {pair_column, pair_line, pair_position};
  assign better = magnitude > worst_magnitude || (magnitude == worst_magnitude && key < kept_key);

  always_ff @(posedge clk) begin
    if (reset) begin
      worst_magnitude <= '0;
    end else if (clear) begin
      worst_magnitude <= '0;
    end else if (pair_valid && better) begin
      worst_magnitude <= magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && better) begin
      kept_epe <= pair_epe;
      kept_key <= key;
    end
  end

  // Unpaired edges, saturating
  always_ff @(posedge clk) begin
    if (reset) begin
      missing <= '0;
      extra <= '0;
      done <= 1'b0;
    end else begin
      if (clear) begin
        missing <= '0;
      end else if (missing_valid && missing != 10'h3FF) begin
        missing <= missing + 10'd1;
      end
      if (clear) begin
        extra <= '0;
      end else if (extra_valid && extra != 10'h3FF) begin
        extra <= extra + 10'd1;
      end
      done <= merged;
    end
  end

  // A site whose worst EPE is 0 reports no position.
  assign reported = worst_magnitude != 6'd0;
  assign fails = worst_magnitude > limit;
  assign prints = fails || missing != 10'd0 || extra != 10'd0;
  assign worst_epe = reported ? kept_epe : 7'd0;
  assign worst_column = reported && kept_key[16];
  assign worst_line = reported ? kept_key[15:11] : 5'd0;
  assign worst_position = reported ? kept_key[10:0] : 11'd0;

endmodule
