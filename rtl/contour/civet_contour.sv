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

endmodule
