// Four-state reset check of civet_conv
`timescale 1ns/1ps
module civet_conv_reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire busy;
  wire ret_valid;
  wire cfg_ack;

  civet_conv dut (
    .clk(clk),
    .rst_n(rst_n),
    .tin_valid(1'b0),
    .tin_first(1'b0),
    .tin_ref(64'd0),
    .tin_cap(64'd0),
    .run(1'b0),
    .busy(busy),
    .ret_valid(ret_valid),
    .ret_ref(),
    .ret_cap(),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // Core clock, 0.943 ns
  initial forever begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  int unknown = 0;

  task automatic check(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      if (unknown < 10) $display("cycle %0d after reset: %s is %b", cycle, name, value);
      unknown++;
    end
  endtask

  initial begin
    @(negedge clk);
    $display("before reset: busy %b, ret_valid %b, cfg_ack %b", busy, ret_valid, cfg_ack);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      check("busy", busy, cycle);
      check("ret_valid", ret_valid, cycle);
      check("cfg_ack", cfg_ack, cycle);
    end
    if (unknown != 0) $fatal(1, "four-state civet_conv: %0d unknown control outputs", unknown);
    $display("four-state civet_conv: busy, ret_valid and cfg_ack known for %0d cycles after reset", RUN_CYCLES);
    $finish;
  end

endmodule
