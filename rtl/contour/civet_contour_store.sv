// Aerial image stores and their port sharing
// A group is written to the row store of each image in one write and to the
// column store by read-modify-write of four words, because the stores have no
// write mask. Scan and configuration reads use the stores only while no group
// is written.
module civet_contour_store (
  input  logic clk,
  input  logic reset,
  input  logic clear,

  // Group writes
  input  logic group_valid,
  input  logic [63:0] group_ref,
  input  logic [63:0] group_cap,
  output logic write_busy,
  output logic [5:0] rows_stored,

  // Scan reads, one pair of stores per image
  input  logic [1:0] scan_read,
  input  logic [1:0] scan_column,
  input  logic [1:0][7:0] scan_row_word,
  input  logic [1:0][7:0] scan_column_word,

  // Configuration reads
  input  logic image_read,
  input  logic [1:0] image_store,
  input  logic [7:0] image_word,

  // Store outputs, two cycles after the request
  output logic [3:0][63:0] read_data
);

  logic [8:0] stored;
  logic writing;
  logic [2:0] step;
  logic [4:0] row;
  logic [2:0] group;
  logic [1:0] lane;
  logic [3:0] enable_next;
  logic [3:0] write_next;
  logic [3:0][7:0] address_next;
  logic [3:0] enable;
  logic [3:0] write;
  logic [3:0][7:0] address;
  logic [1:0][63:0] image_group;
  logic [1:0][63:0] column_data;

  assign row = stored[7:3];
  assign group = stored[2:0];
  assign lane = {step[2], step[0]};
  assign write_busy = writing;
  assign rows_stored = stored[8:3];
  assign image_group[0] = group_ref;
  assign image_group[1] = group_cap;

  // Write sequence
  // Column words go read 0, read 1, write 0, write 1, read 2, read 3, write 2,
  // write 3, so each write finds its own read data on the store output.
  always_ff @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
      step <= '0;
      stored <= '0;
    end else begin
      if (group_valid) begin
        writing <= 1'b1;
      end else if (step == 3'd7) begin
        writing <= 1'b0;
      end
      if (writing) begin
        step <= step + 3'd1;
      end
      if (clear) begin
        stored <= '0;
      end else if (writing && step == 3'd7) begin
        stored <= stored + 9'd1;
      end
    end
  end

  // Port requests
  // Scan addresses go to the stores whenever no group is written, so only
  // the enables wait for the scan's read decision.
  always_comb begin
    enable_next = '0;
    write_next = '0;
    if (writing) begin
      enable_next = {1'b1, step == 3'd0, 1'b1, step == 3'd0};
      write_next = {step[1], 1'b1, step[1], 1'b1};
      address_next[0] = {row, group};
      address_next[1] = {group, lane, row[4:2]};
      address_next[2] = {row, group};
      address_next[3] = {group, lane, row[4:2]};
    end else if (image_read) begin
      enable_next[image_store] = 1'b1;
      address_next = {4{image_word}};
    end else begin
      enable_next = {scan_read[1] && scan_column[1], scan_read[1], scan_read[0] && scan_column[0], scan_read[0]};
      address_next[0] = scan_row_word[0];
      address_next[1] = scan_column_word[0];
      address_next[2] = scan_row_word[1];
      address_next[3] = scan_column_word[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= '0;
    end else begin
      enable <= enable_next;
    end
  end

  always_ff @(posedge clk) begin
    write <= write_next;
    address <= address_next;
  end

  // Column lane merge
  for (genvar image = 0; image < 2; image++) begin : g_merge
    logic [15:0] pixel;

    assign pixel = image_group[image][16*lane +: 16];

    always_ff @(posedge clk) begin
      for (int word_lane = 0; word_lane < 4; word_lane++) begin
        if (row[1:0] == 2'(word_lane)) begin
          column_data[image][16*word_lane +: 16] <= pixel;
        end else begin
          column_data[image][16*word_lane +: 16] <= read_data[2*image+1][16*word_lane +: 16];
        end
      end
    end
  end

  // Stores: 0 reference rows, 1 reference columns, 2 captured rows, 3 captured columns
  civet_sram_256x64 u_ref_rows (
    .clk(clk),
    .enable(enable[0]),
    .write(write[0]),
    .address(address[0]),
    .write_data(group_ref),
    .read_data(read_data[0])
  );

  civet_sram_256x64 u_ref_columns (
    .clk(clk),
    .enable(enable[1]),
    .write(write[1]),
    .address(address[1]),
    .write_data(column_data[0]),
    .read_data(read_data[1])
  );

  civet_sram_256x64 u_cap_rows (
    .clk(clk),
    .enable(enable[2]),
    .write(write[2]),
    .address(address[2]),
    .write_data(group_cap),
    .read_data(read_data[2])
  );

  civet_sram_256x64 u_cap_columns (
    .clk(clk),
    .enable(enable[3]),
    .write(write[3]),
    .address(address[3]),
    .write_data(column_data[1]),
    .read_data(read_data[3])
  );

endmodule
