// Four-state reset check of civet_aie
`timescale 1ns/1ps
module civet_aie_reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 40;

  logic clk = 1'b0;
  logic strm_clk = 1'b0;
  logic rst_n = 1'b0;
  logic strm_rst_n = 1'b0;
  wire ref_tready;
  wire cap_tready;
  wire rec_tvalid;
  wire reg_ack;
  wire strm_out_valid;

  civet_aie dut (
    .clk(clk),
    .strm_clk(strm_clk),
    .rst_n(rst_n),
    .strm_rst_n(strm_rst_n),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(),
    .ref_tdata(64'd0),
    .ref_tvalid(1'b0),
    .ref_tlast(1'b0),
    .ref_tuser(16'd0),
    .ref_tready(ref_tready),
    .cap_tdata(64'd0),
    .cap_tvalid(1'b0),
    .cap_tlast(1'b0),
    .cap_tuser(16'd0),
    .cap_tready(cap_tready),
    .rec_tdata(),
    .rec_tvalid(rec_tvalid),
    .rec_tready(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(),
    .strm_in_data(512'd0),
    .strm_in_valid(1'b0),
    .strm_out_data(),
    .strm_out_valid(strm_out_valid)
  );

  // Core clock, 0.943 ns
  initial forever begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  // Stream clock, 1.000 ns
  initial begin
    #0.2;
    forever #0.5 strm_clk = ~strm_clk;
  end

  int unknown = 0;

  task automatic check(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      if (unknown < 10) $display("cycle %0d after reset: %s is %b", cycle, name, value);
      unknown++;
    end
  endtask

  bit core_done = 1'b0;
  bit stream_done = 1'b0;

  // Both domains start in reset, and each output is judged in its own clock
  initial begin
    @(negedge clk);
    $display("before reset: ref_tready %b, cap_tready %b, rec_tvalid %b, reg_ack %b",
             ref_tready, cap_tready, rec_tvalid, reg_ack);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      check("ref_tready", ref_tready, cycle);
      check("cap_tready", cap_tready, cycle);
      check("rec_tvalid", rec_tvalid, cycle);
      check("reg_ack", reg_ack, cycle);
    end
    core_done = 1'b1;
  end

  initial begin
    @(negedge strm_clk);
    $display("before reset: strm_out_valid %b", strm_out_valid);
    repeat (RESET_CYCLES) @(posedge strm_clk);
    @(negedge strm_clk) strm_rst_n = 1'b1;
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge strm_clk);
      check("strm_out_valid", strm_out_valid, cycle);
    end
    stream_done = 1'b1;
  end

  initial begin
    wait (core_done && stream_done);
    if (unknown != 0) $fatal(1, "four-state civet_aie: %0d unknown control outputs", unknown);
    $display("four-state civet_aie: ref_tready, cap_tready, rec_tvalid, reg_ack and strm_out_valid known for %0d cycles after reset",
             RUN_CYCLES);
    $finish;
  end

endmodule
