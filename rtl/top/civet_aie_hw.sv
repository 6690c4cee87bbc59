// West channel: core reset, tile inputs, site sequencer and record FIFO
module civet_aie_hw (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_sync,

  // Reference tile
  input  logic [63:0] ref_tdata,
  input  logic ref_tvalid,
  input  logic ref_tlast,
  input  logic [15:0] ref_tuser,
  output logic ref_tready,

  // Captured tile
  input  logic [63:0] cap_tdata,
  input  logic cap_tvalid,
  input  logic cap_tlast,
  input  logic [15:0] cap_tuser,
  output logic cap_tready,

  // Defect records
  output logic [63:0] rec_tdata,
  output logic rec_tvalid,
  input  logic rec_tready,

  // Tile broadcast and run, to the cw stage
  output logic tin_valid,
  output logic tin_first,
  output logic [63:0] tin_ref,
  output logic [63:0] tin_cap,
  output logic run,
  input  logic busy,

  // Contour site control and records
  output logic site_start,
  output logic [15:0] site_tag,
  output logic [1:0] site_err,
  input  logic released,
  input  logic rec_valid,
  input  logic [63:0] rec_data,
  output logic rec_ready,

  // Register port state, through the cw and ce stages
  input  logic hold,
  output logic idle,
  output logic record_sent,
  output logic record_error
);

  logic rst_extend;

  logic ref_head_valid;
  logic [63:0] ref_head_data;
  logic [15:0] ref_head_user;
  logic ref_head_last;
  logic ref_head_close;
  logic ref_head_pop;
  logic ref_fresh;
  logic [15:0] ref_tag;
  logic ref_pause;
  logic ref_open;
  logic ref_drop;

  logic cap_head_valid;
  logic [63:0] cap_head_data;
  logic [15:0] cap_head_user;
  logic cap_head_last;
  logic cap_head_close;
  logic cap_head_pop;
  logic cap_fresh;
  logic [15:0] cap_tag;
  logic cap_pause;
  logic cap_open;
  logic cap_drop;

  // Core reset
  civet_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_pin(rst_n),
    .rst(rst_sync)
  );

  // We hold the logic in reset one cycle past the synchronizer. The
  // partitions register rst_n and clear their outputs a cycle late, and
  // without the extra cycle a one-cycle reset lets a stale cfg_ack through.
  always_ff @(posedge clk) begin
    rst_extend <= rst_sync;
  end

  assign rst = rst_sync | rst_extend;

  // Tile inputs
  civet_aie_tile_input u_ref_input (
    .clk(clk),
    .rst(rst),
    .rst_sync(rst_sync),
    .tdata(ref_tdata),
    .tvalid(ref_tvalid),
    .tlast(ref_tlast),
    .tuser(ref_tuser),
    .tready(ref_tready),
    .open_frame(ref_open),
    .pause(ref_pause),
    .drop_frame(ref_drop),
    .fresh(ref_fresh),
    .frame_tag(ref_tag),
    .head_valid(ref_head_valid),
    .head_data(ref_head_data),
    .head_user(ref_head_user),
    .head_last(ref_head_last),
    .head_close(ref_head_close),
    .head_pop(ref_head_pop)
  );

  civet_aie_tile_input u_cap_input (
    .clk(clk),
    .rst(rst),
    .rst_sync(rst_sync),
    .tdata(cap_tdata),
    .tvalid(cap_tvalid),
    .tlast(cap_tlast),
    .tuser(cap_tuser),
    .tready(cap_tready),
    .open_frame(cap_open),
    .pause(cap_pause),
    .drop_frame(cap_drop),
    .fresh(cap_fresh),
    .frame_tag(cap_tag),
    .head_valid(cap_head_valid),
    .head_data(cap_head_data),
    .head_user(cap_head_user),
    .head_last(cap_head_last),
    .head_close(cap_head_close),
    .head_pop(cap_head_pop)
  );

  // Site sequencer
  civet_aie_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .ref_valid(ref_head_valid),
    .ref_data(ref_head_data),
    .ref_user(ref_head_user),
    .ref_last(ref_head_last),
    .ref_close(ref_head_close),
    .ref_fresh(ref_fresh),
    .ref_tag(ref_tag),
    .ref_pop(ref_head_pop),
    .ref_open(ref_open),
    .ref_pause(ref_pause),
    .ref_drop(ref_drop),
    .cap_valid(cap_head_valid),
    .cap_data(cap_head_data),
    .cap_user(cap_head_user),
    .cap_last(cap_head_last),
    .cap_close(cap_head_close),
    .cap_fresh(cap_fresh),
    .cap_tag(cap_tag),
    .cap_pop(cap_head_pop),
    .cap_open(cap_open),
    .cap_pause(cap_pause),
    .cap_drop(cap_drop),
    .hold(hold),
    .busy(busy),
    .idle(idle),
    .tin_valid(tin_valid),
    .tin_first(tin_first),
    .tin_ref(tin_ref),
    .tin_cap(tin_cap),
    .run(run),
    .site_start(site_start),
    .site_tag(site_tag),
    .site_err(site_err),
    .released(released)
  );

  // Records
  civet_aie_record_fifo u_record_fifo (
    .clk(clk),
    .rst(rst),
    .rst_sync(rst_sync),
    .in_valid(rec_valid),
    .in_data(rec_data),
    .in_ready(rec_ready),
    .rec_tdata(rec_tdata),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .sent(record_sent),
    .sent_error(record_error)
  );

endmodule
