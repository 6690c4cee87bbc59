module civet_aie
  import civet_pkg::*;
(
  // Clocks, resets and test
  input  logic clk,
  input  logic strm_clk,
  input  logic rst_n,
  input  logic strm_rst_n,
  input  logic scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,

  // Reference tile, AXI4-Stream
  input  logic [63:0] ref_tdata,
  input  logic ref_tvalid,
  input  logic ref_tlast,
  input  logic [15:0] ref_tuser,
  output logic ref_tready,

  // Captured tile, AXI4-Stream
  input  logic [63:0] cap_tdata,
  input  logic cap_tvalid,
  input  logic cap_tlast,
  input  logic [15:0] cap_tuser,
  output logic cap_tready,

  // Defect records, AXI4-Stream
  output logic [63:0] rec_tdata,
  output logic rec_tvalid,
  input  logic rec_tready,

  // Register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Acquisition stream pass-through
  input  logic [511:0] strm_in_data,
  input  logic strm_in_valid,
  output logic [511:0] strm_out_data,
  output logic strm_out_valid
);

endmodule
