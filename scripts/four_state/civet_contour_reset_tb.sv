// Four-state reset check of civet_contour
`timescale 1ns/1ps
module civet_contour_reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire released;
  wire rec_valid;
  wire cfg_ack;

  civet_contour dut (
    .clk(clk),
    .rst_n(rst_n),
    .ret0_valid(1'b0),
    .ret0_ref('0),
    .ret0_cap('0),
    .ret1_valid(1'b0),
    .ret1_ref('0),
    .ret1_cap('0),
    .ret2_valid(1'b0),
    .ret2_ref('0),
    .ret2_cap('0),
    .ret3_valid(1'b0),
    .ret3_ref('0),
    .ret3_cap('0),
    .site_start(1'b0),
    .site_tag(16'd0),
    .site_err(2'd0),
    .released(released),
    .rec_valid(rec_valid),
    .rec_data(),
    .rec_ready(1'b1),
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
    $display("before reset: released %b, rec_valid %b, cfg_ack %b", released, rec_valid, cfg_ack);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      check("released", released, cycle);
      check("rec_valid", rec_valid, cycle);
      check("cfg_ack", cfg_ack, cycle);
    end
    if (unknown != 0) $fatal(1, "four-state civet_contour: %0d unknown control outputs", unknown);
    $display("four-state civet_contour: released, rec_valid and cfg_ack known for %0d cycles after reset", RUN_CYCLES);
    $finish;
  end

endmodule
