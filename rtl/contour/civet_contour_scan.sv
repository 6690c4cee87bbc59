// Edge scan of one image
// We walk the segments of a site in a fixed order, rows 4k to 4k+3 and then
// the 32 columns of block k, each as soon as its rows are stored. Every word
// read is compared with T and its crossings go to the divider one per cycle,
// with a token closing each segment whose last crossing is not marked. Each
// image has its own scan, so neither waits on the other's crossings.
module civet_contour_scan (
  input  logic clk,
  input  logic reset,
  input  logic clear,
  input  logic [15:0] site_threshold,

  // Store access
  input  logic [5:0] rows_stored,
  input  logic write_busy,
  output logic read,
  output logic read_column,
  output logic [7:0] row_word,
  output logic [7:0] column_word,
  input  logic [63:0] row_data,
  input  logic [63:0] column_data,

  // Crossings, one a cycle
  input  logic release_credit,
  output logic crossing_valid,
  output logic crossing_end,
  output logic crossing_last,
  output logic crossing_rising,
  output logic [4:0] crossing_index,
  output logic [15:0] crossing_numerator,
  output logic [15:0] crossing_denominator,
  output logic crossing_full
);

  // Merge queue depth, which covers every crossing in flight
  localparam int CREDITS = 8;

  logic [15:0] threshold;
  logic running;
  logic [2:0] block;
  logic [5:0] segment;
  logic [2:0] word;
  logic column;
  logic [4:0] column_index;
  logic ready;
  logic final_read;

  logic request_valid;
  logic request_column;
  logic request_first;
  logic request_close;
  logic [2:0] request_base;
  logic [1:0] request_lane;
  logic arrive_valid;
  logic arrive_column;
  logic arrive_first;
  logic arrive_close;
  logic [2:0] arrive_base;
  logic [1:0] arrive_lane;
  logic loaded;
  logic loaded_column;
  logic loaded_first;
  logic loaded_close;
  logic [2:0] loaded_base;
  logic last_level;
  logic [63:0] arrive_sample;
  logic [15:0] arrive_above;
  logic [4:0] high_greater;
  logic [4:0] high_equal;
  logic [4:0] loaded_greater;
  logic [4:0] loaded_equal;

  logic [3:0][15:0] sample;
  logic [15:0] above;
  logic [15:0] last_sample;
  logic [4:0] level;
  logic [3:0] edges;
  logic word_valid;
  logic word_column;
  logic word_first;
  logic word_close;
  logic [2:0] word_base;
  logic [4:0] bright;
  logic [3:0] taken;
  logic closed;
  logic [3:0] remaining;
  logic close_pending;
  logic word_finishing;

  logic [3:0] allocated;
  logic emit;
  logic found;
  logic [1:0] pick;
  logic [3:0] remaining_next;
  logic picked_valid;
  logic picked_end;
  logic picked_last;
  logic picked_rising;
  logic picked_full;
  logic [4:0] picked_index;
  logic [15:0] left;
  logic [15:0] right;
  logic [15:0] numerator_high;
  logic [15:0] numerator_low;
  logic [15:0] denominator_high;
  logic [15:0] denominator_low;

  // Working threshold
  always_ff @(posedge clk) begin
    if (clear) begin
      threshold <= site_threshold;
    end
  end

  // Segment order
  // Reads are at least four cycles apart, so a registered ready has caught
  // up with a new segment before it is used.
  assign column = segment >= 6'd4;
  assign column_index = 5'(segment - 6'd4);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      ready <= 1'b0;
    end else begin
      ready <= rows_stored > {1'b0, block, column ? 2'b11 : segment[1:0]};
    end
  end

  assign final_read = column || word == 3'd7;
  assign read = running && ready && !write_busy && !request_valid && !arrive_valid && !loaded
              && (!word_valid || word_finishing);
  assign read_column = column;
  assign row_word = column ? {block - 3'd1, 2'b11, column_index[4:2]} : {block, segment[1:0], word};
  assign column_word = {column_index, block};

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      block <= '0;
      segment <= '0;
      word <= '0;
    end else if (clear) begin
      running <= 1'b1;
      block <= '0;
      segment <= '0;
      word <= '0;
    end else if (read) begin
      word <= final_read ? 3'd0 : word + 3'd1;
      if (final_read) begin
        segment <= (segment == 6'd35) ? 6'd0 : segment + 6'd1;
        if (segment == 6'd35) begin
          block <= block + 3'd1;
          running <= block != 3'd7;
        end
      end
    end
  end

  // Read pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      arrive_valid <= 1'b0;
      loaded <= 1'b0;
    end else begin
      request_valid <= read;
      arrive_valid <= request_valid;
      loaded <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_column <= column;
    request_first <= column ? block == 3'd0 : word == 3'd0;
    request_close <= !column && word == 3'd7;
    request_base <= column ? block : word;
    request_lane <= column_index[1:0];
    arrive_column <= request_column;
    arrive_first <= request_first;
    arrive_close <= request_close;
    arrive_base <= request_base;
    arrive_lane <= request_lane;
  end

  // Word capture and threshold
  // The compare with T is split over two cycles, high bytes as the word is
  // captured and low bytes after, to keep the store output path short. The
  // sample above a row word is the last one of the word before, so we keep
  // its level instead of comparing it again.
  assign arrive_sample = arrive_column ? column_data : row_data;
  assign arrive_above = row_data[16*arrive_lane +: 16];
  assign high_greater[0] = arrive_above[15:8] > threshold[15:8];
  assign high_equal[0] = arrive_above[15:8] == threshold[15:8];

  for (genvar lane = 0; lane < 4; lane++) begin : g_high
    assign high_greater[lane+1] = arrive_sample[16*lane+8 +: 8] > threshold[15:8];
    assign high_equal[lane+1] = arrive_sample[16*lane+8 +: 8] == threshold[15:8];
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      loaded_column <= arrive_column;
      loaded_first <= arrive_first;
      loaded_close <= arrive_close;
      loaded_base <= arrive_base;
      loaded_greater <= high_greater;
      loaded_equal <= high_equal;
      sample <= arrive_sample;
      above <= arrive_column ? arrive_above : last_sample;
      last_sample <= row_data[63:48];
    end
  end

  assign level[0] = loaded_column ? loaded_greater[0] || (loaded_equal[0] && above[7:0] >= threshold[7:0]) : last_level;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign level[lane+1] = loaded_greater[lane+1] || (loaded_equal[lane+1] && sample[lane][7:0] >= threshold[7:0]);
  end

  always_ff @(posedge clk) begin
    if (loaded) begin
      bright <= level;
      last_level <= level[4];
      word_column <= loaded_column;
      word_first <= loaded_first;
      word_close <= loaded_close;
      word_base <= loaded_base;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      taken <= '0;
      closed <= 1'b0;
    end else if (loaded) begin
      word_valid <= 1'b1;
      taken <= '0;
      closed <= 1'b0;
    end else begin
      if (word_finishing) begin
        word_valid <= 1'b0;
      end
      if (emit && found) begin
        taken <= taken | (4'd1 << pick);
      end
      if (emit && !found) begin
        closed <= 1'b1;
      end
    end
  end

  // Edges of the word
  // A row closes after its last word, and a column without crossings closes
  // at once.
  assign edges[0] = !word_first && (bright[0] != bright[1]);
  assign edges[3:1] = bright[3:1] ^ bright[4:2];
  assign remaining = edges & ~taken;
  assign close_pending = !closed && (word_close || (word_column && edges == 4'd0));

  // Crossing extraction
  // The samples either side of the lowest remaining edge are picked in the
  // order of their subtraction, and subtracted in the next cycle.
  assign found = remaining != 4'd0;
  assign pick = remaining[0] ? 2'd0
              : remaining[1] ? 2'd1
              : remaining[2] ? 2'd2
              : 2'd3;
  assign emit = word_valid && allocated < 4'(CREDITS) && (found || close_pending);
  assign remaining_next = remaining & ~(4'd1 << pick);
  assign word_finishing = word_valid && (emit ? (remaining_next == 4'd0 && !(close_pending && found))
                                              : (!found && !close_pending));

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= '0;
    end else begin
      allocated <= allocated + 4'(emit) - 4'(release_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      picked_valid <= 1'b0;
    end else begin
      picked_valid <= emit;
    end
  end

  assign left = (pick == 2'd0) ? above : sample[pick-2'd1];
  assign right = sample[pick];

  always_ff @(posedge clk) begin
    picked_end <= !found;
    picked_last <= word_column && remaining_next == 4'd0;
    picked_rising <= bright[pick+3'd1];
    picked_full <= bright[pick+3'd1] && right == threshold;
    picked_index <= 5'({word_base, pick} - 5'd1);
    if (bright[pick+3'd1]) begin
      numerator_high <= threshold;
      numerator_low <= left;
      denominator_high <= right;
      denominator_low <= left;
    end else begin
      numerator_high <= left;
      numerator_low <= threshold;
      denominator_high <= left;
      denominator_low <= right;
    end
  end

  // Divider operands
  always_ff @(posedge clk) begin
    if (reset) begin
      crossing_valid <= 1'b0;
    end else begin
      crossing_valid <= picked_valid;
    end
  end

  always_ff @(posedge clk) begin
    crossing_end <= picked_end;
    crossing_last <= picked_last;
    crossing_rising <= picked_rising;
    crossing_index <= picked_index;
    crossing_full <= picked_full;
    crossing_numerator <= picked_full ? 16'd0 : numerator_high - numerator_low;
    crossing_denominator <= denominator_high - denominator_low;
  end

endmodule
