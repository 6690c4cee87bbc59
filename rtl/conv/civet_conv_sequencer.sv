// Address sequencer for one site: rows, groups of P pixels and 81 taps per group.
// Every cycle it reads both banks of each tile at the two words under the current tap
// window, and the kernel word of the tap. Valid and last-tap flags then follow the data
// through the read, window, partial-product and product stages of the lanes. The array
// clock is enabled while any of those stages holds a tap, and the holding registers
// are clocked once per group, in the cycle after its last tap was accumulated.
module civet_conv_sequencer
  import civet_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic start,

  // Store reads
  output logic read,
  output logic [6:0] address_even,
  output logic [6:0] address_odd,
  output logic [7:0] tap_address,

  // Window select, in the cycle after the read
  output logic swap,
  output logic [2:0] offset,
  output logic first,

  // Lane clocks
  output logic array_enable,
  output logic capture
);

  localparam int GROUP_WIDTH = $clog2(GROUPS_PER_ROW);
  localparam int ROW_WIDTH = $clog2(IMAGE);
  localparam int COLUMN_WIDTH = $clog2(TILE);
  localparam int WORD_WIDTH = $clog2(BEATS);
  localparam int TAP_WIDTH = $clog2(TAPS);

  // Position counters
  logic active;
  logic [TAP_WIDTH-1:0] tap;
  logic [3:0] tap_column;
  logic [GROUP_WIDTH-1:0] group;
  logic [ROW_WIDTH-1:0] row;
  logic [WORD_WIDTH-1:0] group_word;
  logic [WORD_WIDTH-1:0] row_word;
  logic [COLUMN_WIDTH-1:0] group_column;
  logic [COLUMN_WIDTH-1:0] column;
  logic group_end;
  logic row_end;
  logic site_end;

  assign group_end = tap == TAP_WIDTH'(TAPS - 1);
  assign row_end = group == GROUP_WIDTH'(GROUPS_PER_ROW - 1);
  assign site_end = row == ROW_WIDTH'(IMAGE - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (active && group_end && row_end && site_end) begin
      active <= 1'b0;
    end
  end

  // group_word is the first word of tile row y, row_word that of tile row y + i
  always_ff @(posedge clk) begin
    if (start) begin
      tap <= '0;
      tap_column <= '0;
      group <= '0;
      row <= '0;
      group_word <= '0;
      row_word <= '0;
      group_column <= '0;
      column <= '0;
    end else if (active) begin
      if (group_end) begin
        tap <= '0;
        tap_column <= '0;
        if (row_end) begin
          group <= '0;
          row <= row + 1'b1;
          group_word <= group_word + WORD_WIDTH'(WORDS_PER_ROW);
          row_word <= group_word + WORD_WIDTH'(WORDS_PER_ROW);
          group_column <= '0;
          column <= '0;
        end else begin
          group <= group + 1'b1;
          row_word <= group_word;
          group_column <= group_column + COLUMN_WIDTH'(P);
          column <= group_column + COLUMN_WIDTH'(P);
        end
      end else if (tap_column == 4'(KSIZE - 1)) begin
        tap <= tap + 1'b1;
        tap_column <= '0;
        row_word <= row_word + WORD_WIDTH'(WORDS_PER_ROW);
        column <= group_column;
      end else begin
        tap <= tap + 1'b1;
        tap_column <= tap_column + 1'b1;
        column <= column + 1'b1;
      end
    end
  end

  // Read stage
  logic [WORD_WIDTH-1:0] word;
  logic [6:0] next_address;
  logic read_swap;
  logic [2:0] read_offset;
  logic read_first;
  logic read_last;

  assign word = row_word + WORD_WIDTH'(column[COLUMN_WIDTH-1:3]);
  assign next_address = 7'((row_word + WORD_WIDTH'(column[COLUMN_WIDTH-1:3]) + 1'b1) >> 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      read <= 1'b0;
    end else begin
      read <= active;
    end
  end

  // The even bank holds whichever of words n and n + 1 is even, at (n + 1) / 2
  always_ff @(posedge clk) begin
    address_even <= next_address;
    address_odd <= word[WORD_WIDTH-1:1];
    tap_address <= 8'(tap);
    read_swap <= word[0];
    read_offset <= column[2:0];
    read_first <= tap == '0;
    read_last <= group_end;
  end

  // Lane pipeline tracking
  logic data_valid;
  logic window_valid;
  logic partial_valid;
  logic product_valid;
  logic data_last;
  logic window_last;
  logic partial_last;
  logic product_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      window_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      capture <= 1'b0;
    end else begin
      data_valid <= read;
      window_valid <= data_valid;
      partial_valid <= window_valid;
      product_valid <= partial_valid;
      capture <= product_valid & product_last;
    end
  end

  always_ff @(posedge clk) begin
    swap <= read_swap;
    offset <= read_offset;
    first <= read_first;
    data_last <= read_last;
    window_last <= data_last;
    partial_last <= window_last;
    product_last <= partial_last;
  end

  // Hold the array clock until the last tap has left the product stage
  assign array_enable = data_valid | window_valid | partial_valid | product_valid;

endmodule
