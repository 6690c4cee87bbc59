// CIVET-AIE shared sizes
package civet_pkg;

  // Pixels per group and image, set from the first synthesis
  localparam int P = 4;

  // Tile and image geometry
  localparam int TILE = 40;
  localparam int IMAGE = 32;
  localparam int KSIZE = 9;
  localparam int TAPS = KSIZE * KSIZE;
  localparam int BEATS = TILE * TILE / 8;
  localparam int WORDS_PER_ROW = TILE / 8;
  localparam int GROUPS_PER_ROW = (IMAGE + P - 1) / P;

  // Partition links
  localparam int RET_WIDTH = 16 * P;
  localparam int CFG_ADDR_WIDTH = 12;
  localparam int SCAN_CHAINS = 4;

  // Register port units, from reg_addr[15:12]
  localparam logic [3:0] UNIT_TOP = 4'd0;
  localparam logic [3:0] UNIT_CONV0 = 4'd1;
  localparam logic [3:0] UNIT_CONTOUR = 4'd5;

endpackage
