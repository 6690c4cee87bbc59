// The convolution partition applies one complex 9x9 kernel to the reference and captured tiles.
// Beats are written into two banks per image, and the sequencer then walks 256 groups of
// 81 taps. Each of the P lanes multiplies and accumulates one pixel of both images, and the
// shared magnitude unit turns the sums of a group into weighted intensities on the return port.
module civet_conv
  import civet_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Tile broadcast
  input  logic tin_valid,
  input  logic tin_first,
  input  logic [63:0] tin_ref,
  input  logic [63:0] tin_cap,

  // Site control
  input  logic run,
  output logic busy,

  // Intensity return
  output logic ret_valid,
  output logic [RET_WIDTH-1:0] ret_ref,
  output logic [RET_WIDTH-1:0] ret_cap,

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

  localparam int GROUPS = IMAGE * GROUPS_PER_ROW;
  localparam int GROUP_COUNT_WIDTH = $clog2(GROUPS);
  localparam int BEAT_WIDTH = $clog2(BEATS);

  // Reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Input port registers
  logic tin_valid_reg;
  logic tin_first_reg;
  logic [63:0] tin_ref_reg;
  logic [63:0] tin_cap_reg;
  logic run_reg;
  logic cfg_req_reg;
  logic cfg_we_reg;
  logic [CFG_ADDR_WIDTH-1:0] cfg_addr_reg;
  logic [31:0] cfg_wdata_reg;

  always_ff @(posedge clk) begin
    if (reset) begin
      tin_valid_reg <= 1'b0;
      tin_first_reg <= 1'b0;
      run_reg <= 1'b0;
      cfg_req_reg <= 1'b0;
    end else begin
      tin_valid_reg <= tin_valid;
      tin_first_reg <= tin_first;
      run_reg <= run;
      cfg_req_reg <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    tin_ref_reg <= tin_ref;
    tin_cap_reg <= tin_cap;
    cfg_we_reg <= cfg_we;
    cfg_addr_reg <= cfg_addr;
    cfg_wdata_reg <= cfg_wdata;
  end

  // Beat position within the frame
  logic [BEAT_WIDTH-1:0] beat_count;
  logic [BEAT_WIDTH-1:0] beat;

  assign beat = tin_first_reg ? '0 : beat_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
    end else if (tin_valid_reg) begin
      beat_count <= beat + 1'b1;
    end
  end

  // Site control
  logic [15:0] weight;
  logic [4:0] shift;
  logic [15:0] site_weight;
  logic [4:0] site_shift;
  logic site_busy;
  logic start;
  logic [GROUP_COUNT_WIDTH-1:0] returned;

  assign start = run_reg & ~site_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      site_busy <= 1'b0;
    end else if (start) begin
      site_busy <= 1'b1;
    end else if (ret_valid && returned == GROUP_COUNT_WIDTH'(GROUPS - 1)) begin
      site_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      returned <= '0;
      site_weight <= weight;
      site_shift <= shift;
    end else if (ret_valid) begin
      returned <= returned + 1'b1;
    end
  end

  assign busy = site_busy;

  // Sequencer
  logic tile_read;
  logic [6:0] address_even;
  logic [6:0] address_odd;
  logic [7:0] tap_address;
  logic swap;
  logic [2:0] offset;
  logic first;
  logic array_enable;
  logic capture;

  civet_conv_sequencer u_sequencer (
    .clk(clk),
    .reset(reset),
    .start(start),
    .read(tile_read),
    .address_even(address_even),
    .address_odd(address_odd),
    .tap_address(tap_address),
    .swap(swap),
    .offset(offset),
    .first(first),
    .array_enable(array_enable),
    .capture(capture)
  );

  // Tile banks
  logic tile_access;
  logic [3:0][63:0] tile_word;

  civet_conv_tile_store u_tiles (
    .clk(clk),
    .write(tin_valid_reg),
    .write_beat(beat),
    .write_ref(tin_ref_reg),
    .write_cap(tin_cap_reg),
    .read(tile_read),
    .read_address_even(address_even),
    .read_address_odd(address_odd),
    .cfg_read(tile_access),
    .cfg_bank(cfg_addr_reg[9:8]),
    .cfg_address(cfg_addr_reg[7:1]),
    .read_data(tile_word)
  );

  // Kernel store
  logic kernel_access;
  logic [31:0] kernel_word;

  civet_sram_256x32 u_kernel (
    .clk(clk),
    .enable(tile_read | kernel_access),
    .write(kernel_access & cfg_we_reg),
    .address(kernel_access ? cfg_addr_reg[7:0] : tap_address),
    .write_data(cfg_wdata_reg),
    .read_data(kernel_word)
  );

  // Window aligners
  logic [P-1:0][7:0] window_ref;
  logic [P-1:0][7:0] window_cap;

  civet_conv_aligner u_align_ref (
    .even_word(tile_word[0]),
    .odd_word(tile_word[1]),
    .swap(swap),
    .offset(offset),
    .pixel(window_ref)
  );

  civet_conv_aligner u_align_cap (
    .even_word(tile_word[2]),
    .odd_word(tile_word[3]),
    .swap(swap),
    .offset(offset),
    .pixel(window_cap)
  );

  // Lanes
  logic [P-1:0][3:0][31:0] lane_hold;
  logic [4*P-1:0][31:0] hold;

  for (genvar p = 0; p < P; p++) begin : g_lane
    civet_conv_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .array_enable(array_enable),
      .hold_enable(capture),
      .first(first),
      .tap_word(kernel_word),
      .pixel_ref(window_ref[p]),
      .pixel_cap(window_cap[p]),
      .hold(lane_hold[p])
    );

    // The magnitude unit reads reference pixels first, real before imaginary
    assign hold[2*p] = lane_hold[p][0];
    assign hold[2*p+1] = lane_hold[p][1];
    assign hold[2*P+2*p] = lane_hold[p][2];
    assign hold[2*P+2*p+1] = lane_hold[p][3];
  end

  // Magnitude and weight
  civet_conv_magnitude u_magnitude (
    .clk(clk),
    .reset(reset),
    .capture(capture),
    .hold(hold),
    .weight(site_weight),
    .shift(site_shift),
    .ret_valid(ret_valid),
    .ret_ref(ret_ref),
    .ret_cap(ret_cap)
  );

  // Configuration link
  civet_conv_config u_config (
    .clk(clk),
    .reset(reset),
    .request(cfg_req_reg),
    .write(cfg_we_reg),
    .address(cfg_addr_reg),
    .write_data(cfg_wdata_reg[15:0]),
    .busy(site_busy),
    .tile_write(tin_valid_reg),
    .weight(weight),
    .shift(shift),
    .kernel_access(kernel_access),
    .tile_access(tile_access),
    .kernel_word(kernel_word),
    .tile_word(tile_word),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // Scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

endmodule
