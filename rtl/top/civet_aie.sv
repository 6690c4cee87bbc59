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

  // Core reset and sequencer links
  logic rst;
  logic rst_sync;
  logic partition_rst_n;
  logic hw_tin_valid;
  logic hw_tin_first;
  logic [63:0] hw_tin_ref;
  logic [63:0] hw_tin_cap;
  logic hw_run;
  logic hw_idle;
  logic hw_record_sent;
  logic hw_record_error;

  // Contour site control and records
  logic site_start;
  logic [15:0] site_tag;
  logic [1:0] site_err;
  logic released;
  logic contour_rec_valid;
  logic [63:0] contour_rec_data;
  logic contour_rec_ready;

  // cw stage
  logic cw_tin_valid;
  logic cw_tin_first;
  logic [63:0] cw_tin_ref;
  logic [63:0] cw_tin_cap;
  logic cw_run;
  logic cw_busy;
  logic cw_hold;
  logic cw_idle;
  logic cw_record_sent;
  logic cw_record_error;
  logic cw_cfg_we;
  logic [CFG_ADDR_WIDTH-1:0] cw_cfg_addr;
  logic [31:0] cw_cfg_wdata;
  logic cw_cfg_ack;
  logic [31:0] cw_cfg_rdata;

  // ce stage
  logic ce_tin_valid;
  logic ce_tin_first;
  logic [63:0] ce_tin_ref;
  logic [63:0] ce_tin_cap;
  logic ce_run;
  logic ce_busy;
  logic ce_hold;
  logic ce_idle;
  logic ce_record_sent;
  logic ce_record_error;
  logic [1:0] ce_west_cfg_select;
  logic ce_cfg_we;
  logic [CFG_ADDR_WIDTH-1:0] ce_cfg_addr;
  logic [31:0] ce_cfg_wdata;
  logic ce_cfg_ack;
  logic [31:0] ce_cfg_rdata;

  // Register port
  logic he_hold;
  logic [4:0] he_cfg_select;
  logic he_cfg_we;
  logic [CFG_ADDR_WIDTH-1:0] he_cfg_addr;
  logic [31:0] he_cfg_wdata;

  // Partition links
  logic conv0_busy;
  logic conv1_busy;
  logic conv2_busy;
  logic conv3_busy;
  logic conv0_ret_valid;
  logic conv1_ret_valid;
  logic conv2_ret_valid;
  logic conv3_ret_valid;
  logic [RET_WIDTH-1:0] conv0_ret_ref;
  logic [RET_WIDTH-1:0] conv1_ret_ref;
  logic [RET_WIDTH-1:0] conv2_ret_ref;
  logic [RET_WIDTH-1:0] conv3_ret_ref;
  logic [RET_WIDTH-1:0] conv0_ret_cap;
  logic [RET_WIDTH-1:0] conv1_ret_cap;
  logic [RET_WIDTH-1:0] conv2_ret_cap;
  logic [RET_WIDTH-1:0] conv3_ret_cap;
  logic ret0_valid;
  logic ret1_valid;
  logic ret2_valid;
  logic ret3_valid;
  logic [RET_WIDTH-1:0] ret0_ref;
  logic [RET_WIDTH-1:0] ret1_ref;
  logic [RET_WIDTH-1:0] ret2_ref;
  logic [RET_WIDTH-1:0] ret3_ref;
  logic [RET_WIDTH-1:0] ret0_cap;
  logic [RET_WIDTH-1:0] ret1_cap;
  logic [RET_WIDTH-1:0] ret2_cap;
  logic [RET_WIDTH-1:0] ret3_cap;
  logic conv0_cfg_req;
  logic conv1_cfg_req;
  logic conv2_cfg_req;
  logic conv3_cfg_req;
  logic contour_cfg_req;
  logic conv0_cfg_ack;
  logic conv1_cfg_ack;
  logic conv2_cfg_ack;
  logic conv3_cfg_ack;
  logic contour_cfg_ack;
  logic [31:0] conv0_cfg_rdata;
  logic [31:0] conv1_cfg_rdata;
  logic [31:0] conv2_cfg_rdata;
  logic [31:0] conv3_cfg_rdata;
  logic [31:0] contour_cfg_rdata;

  // Stream
  logic strm_rst;
  logic stream_west_valid;
  logic stream_east_valid;
  logic [255:0] stream_west_data;
  logic [255:0] stream_east_data;

  // The partitions leave reset with the top logic
  assign partition_rst_n = ~rst;

  // West channel
  civet_aie_hw u_hw (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .rst_sync(rst_sync),
    .ref_tdata(ref_tdata),
    .ref_tvalid(ref_tvalid),
    .ref_tlast(ref_tlast),
    .ref_tuser(ref_tuser),
    .ref_tready(ref_tready),
    .cap_tdata(cap_tdata),
    .cap_tvalid(cap_tvalid),
    .cap_tlast(cap_tlast),
    .cap_tuser(cap_tuser),
    .cap_tready(cap_tready),
    .rec_tdata(rec_tdata),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .tin_valid(hw_tin_valid),
    .tin_first(hw_tin_first),
    .tin_ref(hw_tin_ref),
    .tin_cap(hw_tin_cap),
    .run(hw_run),
    .busy(cw_busy),
    .site_start(site_start),
    .site_tag(site_tag),
    .site_err(site_err),
    .released(released),
    .rec_valid(contour_rec_valid),
    .rec_data(contour_rec_data),
    .rec_ready(contour_rec_ready),
    .hold(cw_hold),
    .idle(hw_idle),
    .record_sent(hw_record_sent),
    .record_error(hw_record_error)
  );

  // Channel west of the contour
  civet_aie_cw u_cw (
    .clk(clk),
    .rst(rst),
    .tin_valid_in(hw_tin_valid),
    .tin_first_in(hw_tin_first),
    .tin_ref_in(hw_tin_ref),
    .tin_cap_in(hw_tin_cap),
    .run_in(hw_run),
    .tin_valid(cw_tin_valid),
    .tin_first(cw_tin_first),
    .tin_ref(cw_tin_ref),
    .tin_cap(cw_tin_cap),
    .run(cw_run),
    .conv0_busy(conv0_busy),
    .conv1_busy(conv1_busy),
    .east_busy(ce_busy),
    .busy(cw_busy),
    .conv0_ret_valid(conv0_ret_valid),
    .conv0_ret_ref(conv0_ret_ref),
    .conv0_ret_cap(conv0_ret_cap),
    .conv1_ret_valid(conv1_ret_valid),
    .conv1_ret_ref(conv1_ret_ref),
    .conv1_ret_cap(conv1_ret_cap),
    .ret0_valid(ret0_valid),
    .ret0_ref(ret0_ref),
    .ret0_cap(ret0_cap),
    .ret1_valid(ret1_valid),
    .ret1_ref(ret1_ref),
    .ret1_cap(ret1_cap),
    .cfg_select_in(ce_west_cfg_select),
    .cfg_we_in(ce_cfg_we),
    .cfg_addr_in(ce_cfg_addr),
    .cfg_wdata_in(ce_cfg_wdata),
    .conv0_cfg_req(conv0_cfg_req),
    .conv1_cfg_req(conv1_cfg_req),
    .cfg_we(cw_cfg_we),
    .cfg_addr(cw_cfg_addr),
    .cfg_wdata(cw_cfg_wdata),
    .conv0_cfg_ack(conv0_cfg_ack),
    .conv0_cfg_rdata(conv0_cfg_rdata),
    .conv1_cfg_ack(conv1_cfg_ack),
    .conv1_cfg_rdata(conv1_cfg_rdata),
    .cfg_ack(cw_cfg_ack),
    .cfg_rdata(cw_cfg_rdata),
    .hold_in(ce_hold),
    .hold(cw_hold),
    .idle_in(hw_idle),
    .record_sent_in(hw_record_sent),
    .record_error_in(hw_record_error),
    .idle(cw_idle),
    .record_sent(cw_record_sent),
    .record_error(cw_record_error)
  );

  // Channel east of the contour
  civet_aie_ce u_ce (
    .clk(clk),
    .rst(rst),
    .tin_valid_in(cw_tin_valid),
    .tin_first_in(cw_tin_first),
    .tin_ref_in(cw_tin_ref),
    .tin_cap_in(cw_tin_cap),
    .run_in(cw_run),
    .tin_valid(ce_tin_valid),
    .tin_first(ce_tin_first),
    .tin_ref(ce_tin_ref),
    .tin_cap(ce_tin_cap),
    .run(ce_run),
    .conv2_busy(conv2_busy),
    .conv3_busy(conv3_busy),
    .busy(ce_busy),
    .conv2_ret_valid(conv2_ret_valid),
    .conv2_ret_ref(conv2_ret_ref),
    .conv2_ret_cap(conv2_ret_cap),
    .conv3_ret_valid(conv3_ret_valid),
    .conv3_ret_ref(conv3_ret_ref),
    .conv3_ret_cap(conv3_ret_cap),
    .ret2_valid(ret2_valid),
    .ret2_ref(ret2_ref),
    .ret2_cap(ret2_cap),
    .ret3_valid(ret3_valid),
    .ret3_ref(ret3_ref),
    .ret3_cap(ret3_cap),
    .cfg_select_in(he_cfg_select),
    .cfg_we_in(he_cfg_we),
    .cfg_addr_in(he_cfg_addr),
    .cfg_wdata_in(he_cfg_wdata),
    .west_cfg_select(ce_west_cfg_select),
    .conv2_cfg_req(conv2_cfg_req),
    .conv3_cfg_req(conv3_cfg_req),
    .contour_cfg_req(contour_cfg_req),
    .cfg_we(ce_cfg_we),
    .cfg_addr(ce_cfg_addr),
    .cfg_wdata(ce_cfg_wdata),
    .west_cfg_ack(cw_cfg_ack),
    .west_cfg_rdata(cw_cfg_rdata),
    .conv2_cfg_ack(conv2_cfg_ack),
    .conv2_cfg_rdata(conv2_cfg_rdata),
    .conv3_cfg_ack(conv3_cfg_ack),
    .conv3_cfg_rdata(conv3_cfg_rdata),
    .contour_cfg_ack(contour_cfg_ack),
    .contour_cfg_rdata(contour_cfg_rdata),
    .cfg_ack(ce_cfg_ack),
    .cfg_rdata(ce_cfg_rdata),
    .hold_in(he_hold),
    .hold(ce_hold),
    .idle_in(cw_idle),
    .record_sent_in(cw_record_sent),
    .record_error_in(cw_record_error),
    .idle(ce_idle),
    .record_sent(ce_record_sent),
    .record_error(ce_record_error)
  );

  // East channel
  civet_aie_he u_he (
    .clk(clk),
    .rst(rst),
    .rst_sync(rst_sync),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .hold(he_hold),
    .idle(ce_idle),
    .record_sent(ce_record_sent),
    .record_error(ce_record_error),
    .cfg_select(he_cfg_select),
    .cfg_we(he_cfg_we),
    .cfg_addr(he_cfg_addr),
    .cfg_wdata(he_cfg_wdata),
    .cfg_ack(ce_cfg_ack),
    .cfg_rdata(ce_cfg_rdata)
  );

  // Convolution partitions
  civet_conv u_conv0 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .tin_valid(cw_tin_valid),
    .tin_first(cw_tin_first),
    .tin_ref(cw_tin_ref),
    .tin_cap(cw_tin_cap),
    .run(cw_run),
    .busy(conv0_busy),
    .ret_valid(conv0_ret_valid),
    .ret_ref(conv0_ret_ref),
    .ret_cap(conv0_ret_cap),
    .cfg_req(conv0_cfg_req),
    .cfg_we(cw_cfg_we),
    .cfg_addr(cw_cfg_addr),
    .cfg_wdata(cw_cfg_wdata),
    .cfg_ack(conv0_cfg_ack),
    .cfg_rdata(conv0_cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  civet_conv u_conv1 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .tin_valid(cw_tin_valid),
    .tin_first(cw_tin_first),
    .tin_ref(cw_tin_ref),
    .tin_cap(cw_tin_cap),
    .run(cw_run),
    .busy(conv1_busy),
    .ret_valid(conv1_ret_valid),
    .ret_ref(conv1_ret_ref),
    .ret_cap(conv1_ret_cap),
    .cfg_req(conv1_cfg_req),
    .cfg_we(cw_cfg_we),
    .cfg_addr(cw_cfg_addr),
    .cfg_wdata(cw_cfg_wdata),
    .cfg_ack(conv1_cfg_ack),
    .cfg_rdata(conv1_cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  civet_conv u_conv2 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .tin_valid(ce_tin_valid),
    .tin_first(ce_tin_first),
    .tin_ref(ce_tin_ref),
    .tin_cap(ce_tin_cap),
    .run(ce_run),
    .busy(conv2_busy),
    .ret_valid(conv2_ret_valid),
    .ret_ref(conv2_ret_ref),
    .ret_cap(conv2_ret_cap),
    .cfg_req(conv2_cfg_req),
    .cfg_we(ce_cfg_we),
    .cfg_addr(ce_cfg_addr),
    .cfg_wdata(ce_cfg_wdata),
    .cfg_ack(conv2_cfg_ack),
    .cfg_rdata(conv2_cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  civet_conv u_conv3 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .tin_valid(ce_tin_valid),
    .tin_first(ce_tin_first),
    .tin_ref(ce_tin_ref),
    .tin_cap(ce_tin_cap),
    .run(ce_run),
    .busy(conv3_busy),
    .ret_valid(conv3_ret_valid),
    .ret_ref(conv3_ret_ref),
    .ret_cap(conv3_ret_cap),
    .cfg_req(conv3_cfg_req),
    .cfg_we(ce_cfg_we),
    .cfg_addr(ce_cfg_addr),
    .cfg_wdata(ce_cfg_wdata),
    .cfg_ack(conv3_cfg_ack),
    .cfg_rdata(conv3_cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // Contour partition
  civet_contour u_contour (
    .clk(clk),
    .rst_n(partition_rst_n),
    .ret0_valid(ret0_valid),
    .ret0_ref(ret0_ref),
    .ret0_cap(ret0_cap),
    .ret1_valid(ret1_valid),
    .ret1_ref(ret1_ref),
    .ret1_cap(ret1_cap),
    .ret2_valid(ret2_valid),
    .ret2_ref(ret2_ref),
    .ret2_cap(ret2_cap),
    .ret3_valid(ret3_valid),
    .ret3_ref(ret3_ref),
    .ret3_cap(ret3_cap),
    .site_start(site_start),
    .site_tag(site_tag),
    .site_err(site_err),
    .released(released),
    .rec_valid(contour_rec_valid),
    .rec_data(contour_rec_data),
    .rec_ready(contour_rec_ready),
    .cfg_req(contour_cfg_req),
    .cfg_we(ce_cfg_we),
    .cfg_addr(ce_cfg_addr),
    .cfg_wdata(ce_cfg_wdata),
    .cfg_ack(contour_cfg_ack),
    .cfg_rdata(contour_cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  // Top scan chains are stitched in layout, so their inputs have no load in
  // the RTL and their outputs read 0.
  assign scan_out[23:20] = '0;

  // Stream reset
  civet_reset_sync u_ce_stream_reset (
    .clk(strm_clk),
    .rst_n_pin(strm_rst_n),
    .rst(strm_rst)
  );

  // Stream stages, bits 255:0 in cw and 511:256 with the output valid in ce
  civet_aie_stream_stage u_cw_stream_stage1 (
    .strm_clk(strm_clk),
    .strm_rst(strm_rst),
    .scan_en(scan_en),
    .valid_in(strm_in_valid),
    .data_in(strm_in_data[255:0]),
    .valid_out(stream_west_valid),
    .data_out(stream_west_data)
  );

  // strm_out_valid comes from the ce copy, so the valid output here is left open
  civet_aie_stream_stage u_cw_stream_stage2 (
    .strm_clk(strm_clk),
    .strm_rst(strm_rst),
    .scan_en(scan_en),
    .valid_in(stream_west_valid),
    .data_in(stream_west_data),
    .valid_out(),
    .data_out(strm_out_data[255:0])
  );

  civet_aie_stream_stage u_ce_stream_stage1 (
    .strm_clk(strm_clk),
    .strm_rst(strm_rst),
    .scan_en(scan_en),
    .valid_in(strm_in_valid),
    .data_in(strm_in_data[511:256]),
    .valid_out(stream_east_valid),
    .data_out(stream_east_data)
  );

  civet_aie_stream_stage u_ce_stream_stage2 (
    .strm_clk(strm_clk),
    .strm_rst(strm_rst),
    .scan_en(scan_en),
    .valid_in(stream_east_valid),
    .data_in(stream_east_data),
    .valid_out(strm_out_valid),
    .data_out(strm_out_data[511:256])
  );

endmodule
