// Link and return stages in the ce channel, beside u_conv2 and u_conv3
module civet_aie_ce
  import civet_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Tile broadcast from the cw stage, to u_conv2 and u_conv3
  input  logic tin_valid_in,
  input  logic tin_first_in,
  input  logic [63:0] tin_ref_in,
  input  logic [63:0] tin_cap_in,
  input  logic run_in,
  output logic tin_valid,
  output logic tin_first,
  output logic [63:0] tin_ref,
  output logic [63:0] tin_cap,
  output logic run,

  // Busy, to the cw stage
  input  logic conv2_busy,
  input  logic conv3_busy,
  output logic busy,

  // Intensity returns to the contour
  input  logic conv2_ret_valid,
  input  logic [RET_WIDTH-1:0] conv2_ret_ref,
  input  logic [RET_WIDTH-1:0] conv2_ret_cap,
  input  logic conv3_ret_valid,
  input  logic [RET_WIDTH-1:0] conv3_ret_ref,
  input  logic [RET_WIDTH-1:0] conv3_ret_cap,
  output logic ret2_valid,
  output logic [RET_WIDTH-1:0] ret2_ref,
  output logic [RET_WIDTH-1:0] ret2_cap,
  output logic ret3_valid,
  output logic [RET_WIDTH-1:0] ret3_ref,
  output logic [RET_WIDTH-1:0] ret3_cap,

  // Configuration from the east channel
  input  logic [4:0] cfg_select_in,
  input  logic cfg_we_in,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr_in,
  input  logic [31:0] cfg_wdata_in,

  // Configuration to u_conv2, u_conv3, the contour and the cw stage
  output logic [1:0] west_cfg_select,
  output logic conv2_cfg_req,
  output logic conv3_cfg_req,
  output logic contour_cfg_req,
  output logic cfg_we,
  output logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic [31:0] cfg_wdata,

  // Configuration answers, to the east channel
  input  logic west_cfg_ack,
  input  logic [31:0] west_cfg_rdata,
  input  logic conv2_cfg_ack,
  input  logic [31:0] conv2_cfg_rdata,
  input  logic conv3_cfg_ack,
  input  logic [31:0] conv3_cfg_rdata,
  input  logic contour_cfg_ack,
  input  logic [31:0] contour_cfg_rdata,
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
      ret2_valid <= 1'b0;
      ret3_valid <= 1'b0;
      west_cfg_select <= '0;
      conv2_cfg_req <= 1'b0;
      conv3_cfg_req <= 1'b0;
      contour_cfg_req <= 1'b0;
      cfg_ack <= 1'b0;
      hold <= 1'b1;
      idle <= 1'b1;
      record_sent <= 1'b0;
      record_error <= 1'b0;
    end else begin
      tin_valid <= tin_valid_in;
      tin_first <= tin_first_in;
      run <= run_in;
      busy <= conv2_busy | conv3_busy;
      ret2_valid <= conv2_ret_valid;
      ret3_valid <= conv3_ret_valid;
      west_cfg_select <= cfg_select_in[1:0];
      conv2_cfg_req <= cfg_select_in[2];
      conv3_cfg_req <= cfg_select_in[3];
      contour_cfg_req <= cfg_select_in[4];
      cfg_ack <= west_cfg_ack | conv2_cfg_ack | conv3_cfg_ack | contour_cfg_ack;
      hold <= hold_in;
      idle <= idle_in;
      record_sent <= record_sent_in;
      record_error <= record_error_in;
    end
  end

  // Data
  // The west answer is already masked in the cw stage.
  always_ff @(posedge clk) begin
    tin_ref <= tin_ref_in;
    tin_cap <= tin_cap_in;
    ret2_ref <= conv2_ret_ref;
    ret2_cap <= conv2_ret_cap;
    ret3_ref <= conv3_ret_ref;
    ret3_cap <= conv3_ret_cap;
    cfg_we <= cfg_we_in;
    cfg_addr <= cfg_addr_in;
    cfg_wdata <= cfg_wdata_in;
    cfg_rdata <= west_cfg_rdata | ({32{conv2_cfg_ack}} & conv2_cfg_rdata) | ({32{conv3_cfg_ack}} & conv3_cfg_rdata) | ({32{contour_cfg_ack}} & contour_cfg_rdata);
  end

endmodule
