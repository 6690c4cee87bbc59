// Link and return stages in the cw channel, beside u_conv0 and u_conv1
module civet_aie_cw
  import civet_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Tile broadcast from the west channel
  input  logic tin_valid_in,
  input  logic tin_first_in,
  input  logic [63:0] tin_ref_in,
  input  logic [63:0] tin_cap_in,
  input  logic run_in,

  // Tile broadcast to u_conv0, u_conv1 and the ce stage
  output logic tin_valid,
  output logic tin_first,
  output logic [63:0] tin_ref,
  output logic [63:0] tin_cap,
  output logic run,

  // Busy
  input  logic conv0_busy,
  input  logic conv1_busy,
  input  logic east_busy,
  output logic busy,

  // Intensity returns to the contour
  input  logic conv0_ret_valid,
  input  logic [RET_WIDTH-1:0] conv0_ret_ref,
  input  logic [RET_WIDTH-1:0] conv0_ret_cap,
  input  logic conv1_ret_valid,
  input  logic [RET_WIDTH-1:0] conv1_ret_ref,
  input  logic [RET_WIDTH-1:0] conv1_ret_cap,
  output logic ret0_valid,
  output logic [RET_WIDTH-1:0] ret0_ref,
  output logic [RET_WIDTH-1:0] ret0_cap,
  output logic ret1_valid,
  output logic [RET_WIDTH-1:0] ret1_ref,
  output logic [RET_WIDTH-1:0] ret1_cap,

  // Configuration from the ce stage
  input  logic [1:0] cfg_select_in,
  input  logic cfg_we_in,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr_in,
  input  logic [31:0] cfg_wdata_in,
  output logic conv0_cfg_req,
  output logic conv1_cfg_req,
  output logic cfg_we,
  output logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic [31:0] cfg_wdata,

  // Configuration answers, to the ce stage
  input  logic conv0_cfg_ack,
  input  logic [31:0] conv0_cfg_rdata,
  input  logic conv1_cfg_ack,
  input  logic [31:0] conv1_cfg_rdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // Register port state
  input  logic hold_in,
  output logic hold,
  input  logic idle_in,
  input  logic record_sent_in,
  input  logic record_error_in,
  output logic idle,
  output logic record_sent,
  output logic record_error
);

  // Control bits
  always_ff @(posedge clk) begin
    if (rst) begin
      tin_valid <= 1'b0;
      tin_first <= 1'b0;
      run <= 1'b0;
      busy <= 1'b0;
      ret0_valid <= 1'b0;
      ret1_valid <= 1'b0;
      conv0_cfg_req <= 1'b0;
      conv1_cfg_req <= 1'b0;
      cfg_ack <= 1'b0;
      hold <= 1'b1;
      idle <= 1'b1;
      record_sent <= 1'b0;
      record_error <= 1'b0;
    end else begin
      tin_valid <= tin_valid_in;
      tin_first <= tin_first_in;
      run <= run_in;
      busy <= conv0_busy | conv1_busy | east_busy;
      ret0_valid <= conv0_ret_valid;
      ret1_valid <= conv1_ret_valid;
      conv0_cfg_req <= cfg_select_in[0];
      conv1_cfg_req <= cfg_select_in[1];
      cfg_ack <= conv0_cfg_ack | conv1_cfg_ack;
      hold <= hold_in;
      idle <= idle_in;
      record_sent <= record_sent_in;
      record_error <= record_error_in;
    end
  end

  // Data
  // We mask cfg_rdata with its ack, since a partition need not drive 0
  // between answers.
  always_ff @(posedge clk) begin
    tin_ref <= tin_ref_in;
    tin_cap <= tin_cap_in;
    ret0_ref <= conv0_ret_ref;
    ret0_cap <= conv0_ret_cap;
    ret1_ref <= conv1_ret_ref;
    ret1_cap <= conv1_ret_cap;
    cfg_we <= cfg_we_in;
    cfg_addr <= cfg_addr_in;
    cfg_wdata <= cfg_wdata_in;
    cfg_rdata <= ({32{conv0_cfg_ack}} & conv0_cfg_rdata) | ({32{conv1_cfg_ack}} & conv1_cfg_rdata);
  end

endmodule
