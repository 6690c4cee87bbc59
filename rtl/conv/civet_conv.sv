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

endmodule
