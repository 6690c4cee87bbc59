// Contour partition
// We hold each returning group until all four convolution partitions have
// sent it, store the summed aerial images, and scan rows and column blocks as
// soon as they are stored. One divider per image places the crossings, a
// single merge pairs them, and the grade becomes the site's defect record.

// The scan ports are stitched in layout and only the low half of cfg_wdata is
// used, so lint accepts unused inputs in the port list.
/* verilator lint_off UNUSEDSIGNAL */
module civet_contour
  import civet_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Intensity returns from the four convolution partitions
  input  logic ret0_valid,
  input  logic [RET_WIDTH-1:0] ret0_ref,
  input  logic [RET_WIDTH-1:0] ret0_cap,
  input  logic ret1_valid,
  input  logic [RET_WIDTH-1:0] ret1_ref,
  input  logic [RET_WIDTH-1:0] ret1_cap,
  input  logic ret2_valid,
  input  logic [RET_WIDTH-1:0] ret2_ref,
  input  logic [RET_WIDTH-1:0] ret2_cap,
  input  logic ret3_valid,
  input  logic [RET_WIDTH-1:0] ret3_ref,
  input  logic [RET_WIDTH-1:0] ret3_cap,

  // Site control
  input  logic site_start,
  input  logic [15:0] site_tag,
  input  logic [1:0] site_err,
  output logic released,

  // Defect record
  output logic rec_valid,
  output logic [63:0] rec_data,
  input  logic rec_ready,

  // Configuration link
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // Scan, stitched in layout
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);
/* verilator lint_on UNUSEDSIGNAL */

  logic reset;
  logic site_start_q;
  logic [15:0] site_tag_q;
  logic [1:0] site_err_q;
  logic rec_ready_q;
  logic cfg_req_q;
  logic cfg_we_q;
  logic [CFG_ADDR_WIDTH-1:0] cfg_addr_q;
  logic [15:0] cfg_wdata_q;

  logic [15:0] threshold;
  logic [5:0] window;
  logic [5:0] limit;
  logic [15:0] work_tag;

  logic evaluating;
  logic record_pending;
  logic idle;
  logic start;
  logic evaluate;
  logic error_site;
  logic record_new;
  logic offered;
  logic accepted;

  logic group_valid;
  logic [RET_WIDTH-1:0] group_ref;
  logic [RET_WIDTH-1:0] group_cap;
  logic write_busy;
  logic [5:0] rows_stored;
  logic [1:0] scan_read;
  logic [1:0] scan_column;
  logic [1:0][7:0] scan_row_word;
  logic [1:0][7:0] scan_column_word;
  logic image_read;
  logic [3:0][63:0] read_data;
  logic [2:0] image_pending;
  logic [1:0][1:0] image_store;
  logic [1:0] image_half;
  logic [31:0] image_data;

  logic [1:0] release_credit;
  logic [1:0] crossing_valid;
  logic [1:0] crossing_end;
  logic [1:0] crossing_last;
  logic [1:0] crossing_rising;
  logic [1:0][4:0] crossing_index;
  logic [1:0][15:0] crossing_numerator;
  logic [1:0][15:0] crossing_denominator;
  logic [1:0] crossing_full;
  logic [1:0] placed_valid;
  logic [1:0] placed_end;
  logic [1:0] placed_last;
  logic [1:0] placed_rising;
  logic [1:0][10:0] placed_position;

  logic pair_valid;
  logic missing_valid;
  logic extra_valid;
  logic [6:0] pair_epe;
  logic pair_column;
  logic [4:0] pair_line;
  logic [10:0] pair_position;
  logic merged;
  logic graded;
  logic prints;
  logic fails;
  logic [6:0] worst_epe;
  logic worst_column;
  logic [4:0] worst_line;
  logic [10:0] worst_position;
  logic [9:0] missing;
  logic [9:0] extra;

  // Port registers
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      site_start_q <= 1'b0;
      rec_ready_q <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      site_start_q <= site_start;
      rec_ready_q <= rec_ready;
      cfg_req_q <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    site_tag_q <= site_tag;
    site_err_q <= site_err;
    cfg_we_q <= cfg_we;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[15:0];
  end

  assign scan_out = '0;

  // Site context
  // The scans, the merge and the grade copy T, W and L when a site starts, so
  // a write during a site acts from the next one.
  assign idle = !evaluating && !record_pending;
  assign start = site_start_q && idle;
  assign evaluate = start && site_err_q == 2'b00;
  assign error_site = start && site_err_q != 2'b00;
  assign record_new = error_site || graded;

  always_ff @(posedge clk) begin
    if (start) begin
      work_tag <= site_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      evaluating <= 1'b0;
      released <= 1'b0;
    end else begin
      if (evaluate) begin
        evaluating <= 1'b1;
      end else if (graded) begin
        evaluating <= 1'b0;
      end
      released <= idle && !site_start_q;
    end
  end

  // Record handover
  // The ready port is registered, so we cannot see a transfer until the cycle
  // after it. rec_valid is therefore offered every other cycle until a
  // transfer is seen, and never twice in a row.
  assign accepted = offered && rec_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_pending <= 1'b0;
      rec_valid <= 1'b0;
      offered <= 1'b0;
    end else begin
      if (record_new) begin
        record_pending <= 1'b1;
      end else if (accepted) begin
        record_pending <= 1'b0;
      end
      rec_valid <= (record_new || (record_pending && !accepted)) && !rec_valid;
      offered <= rec_valid;
    end
  end

  // site_err[0] is the frame error and site_err[1] the tag mismatch.
  always_ff @(posedge clk) begin
    if (error_site) begin
      rec_data <= {44'd0, site_err_q, 2'b00, site_tag_q};
    end else if (graded) begin
      rec_data <= {extra, missing, worst_position, worst_line, worst_column, worst_epe,
                   2'b00, fails, prints, work_tag};
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      threshold <= '0;
      window <= '0;
      limit <= '0;
    end else if (cfg_req_q && cfg_we_q) begin
      if (cfg_addr_q == 12'h000) begin
        threshold <= cfg_wdata_q[15:0];
      end
      if (cfg_addr_q == 12'h001) begin
        window <= cfg_wdata_q[5:0];
      end
      if (cfg_addr_q == 12'h002) begin
        limit <= cfg_wdata_q[5:0];
      end
    end
  end

  // Image reads
  // They are served only while idle, and read 0 otherwise.
  assign image_read = cfg_req_q && !cfg_we_q && cfg_addr_q[11] && idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      image_pending <= '0;
    end else begin
      image_pending <= {image_pending[1:0], image_read};
    end
  end

  always_ff @(posedge clk) begin
    image_store <= {image_store[0], cfg_addr_q[10:9]};
    image_half <= {image_half[0], cfg_addr_q[0]};
  end

  always_ff @(posedge clk) begin
    if (image_pending[1]) begin
      image_data <= image_half[1] ? read_data[image_store[1]][63:32] : read_data[image_store[1]][31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= (cfg_req_q && !image_read) || image_pending[2];
    end
  end

  always_ff @(posedge clk) begin
    if (image_pending[2]) begin
      cfg_rdata <= image_data;
    end else if (cfg_we_q || cfg_addr_q[11]) begin
      cfg_rdata <= '0;
    end else begin
      case (cfg_addr_q)
        12'h000: cfg_rdata <= {16'd0, threshold};
        12'h001: cfg_rdata <= {26'd0, window};
        12'h002: cfg_rdata <= {26'd0, limit};
        12'h003: cfg_rdata <= {31'd0, !idle};
        default: cfg_rdata <= '0;
      endcase
    end
  end

  // Datapath
  civet_contour_join u_join (
    .clk(clk),
    .reset(reset),
    .enable(evaluating),
    .ret_valid({ret3_valid, ret2_valid, ret1_valid, ret0_valid}),
    .ret_ref({ret3_ref, ret2_ref, ret1_ref, ret0_ref}),
    .ret_cap({ret3_cap, ret2_cap, ret1_cap, ret0_cap}),
    .group_valid(group_valid),
    .group_ref(group_ref),
    .group_cap(group_cap)
  );

  civet_contour_store u_store (
    .clk(clk),
    .reset(reset),
    .clear(evaluate),
    .group_valid(group_valid),
    .group_ref(group_ref),
    .group_cap(group_cap),
    .write_busy(write_busy),
    .rows_stored(rows_stored),
    .scan_read(scan_read),
    .scan_column(scan_column),
    .scan_row_word(scan_row_word),
    .scan_column_word(scan_column_word),
    .image_read(image_read),
    .image_store(cfg_addr_q[10:9]),
    .image_word(cfg_addr_q[8:1]),
    .read_data(read_data)
  );

  for (genvar image = 0; image < 2; image++) begin : g_scan
    civet_contour_scan u_scan (
      .clk(clk),
      .reset(reset),
      .clear(evaluate),
      .site_threshold(threshold),
      .rows_stored(rows_stored),
      .write_busy(write_busy),
      .read(scan_read[image]),
      .read_column(scan_column[image]),
      .row_word(scan_row_word[image]),
      .column_word(scan_column_word[image]),
      .row_data(read_data[2*image]),
      .column_data(read_data[2*image+1]),
      .release_credit(release_credit[image]),
      .crossing_valid(crossing_valid[image]),
      .crossing_end(crossing_end[image]),
      .crossing_last(crossing_last[image]),
      .crossing_rising(crossing_rising[image]),
      .crossing_index(crossing_index[image]),
      .crossing_numerator(crossing_numerator[image]),
      .crossing_denominator(crossing_denominator[image]),
      .crossing_full(crossing_full[image])
    );
  end

  for (genvar image = 0; image < 2; image++) begin : g_divider
    civet_contour_divider u_divider (
      .clk(clk),
      .reset(reset),
      .in_valid(crossing_valid[image]),
      .in_end(crossing_end[image]),
      .in_last(crossing_last[image]),
      .in_rising(crossing_rising[image]),
      .in_index(crossing_index[image]),
      .in_numerator(crossing_numerator[image]),
      .in_denominator(crossing_denominator[image]),
      .in_full(crossing_full[image]),
      .out_valid(placed_valid[image]),
      .out_end(placed_end[image]),
      .out_last(placed_last[image]),
      .out_rising(placed_rising[image]),
      .out_position(placed_position[image])
    );
  end

  civet_contour_merge u_merge (
    .clk(clk),
    .reset(reset),
    .clear(evaluate),
    .site_window(window),
    .crossing_valid(placed_valid),
    .crossing_end(placed_end),
    .crossing_last(placed_last),
    .crossing_rising(placed_rising),
    .crossing_position(placed_position),
    .release_credit(release_credit),
    .pair_valid(pair_valid),
    .missing_valid(missing_valid),
    .extra_valid(extra_valid),
    .pair_epe(pair_epe),
    .pair_column(pair_column),
    .pair_line(pair_line),
    .pair_position(pair_position),
    .merged(merged)
  );

  civet_contour_grade u_grade (
    .clk(clk),
    .reset(reset),
    .clear(evaluate),
    .site_limit(limit),
    .pair_valid(pair_valid),
    .missing_valid(missing_valid),
    .extra_valid(extra_valid),
    .pair_epe(pair_epe),
    .pair_column(pair_column),
    .pair_line(pair_line),
    .pair_position(pair_position),
    .merged(merged),
    .done(graded),
    .prints(prints),
    .fails(fails),
    .worst_epe(worst_epe),
    .worst_column(worst_column),
    .worst_line(worst_line),
    .worst_position(worst_position),
    .missing(missing),
    .extra(extra)
  );

endmodule
