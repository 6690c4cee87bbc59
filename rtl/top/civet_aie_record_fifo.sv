// Two-entry record FIFO between the contour and the record port
module civet_aie_record_fifo (
  input  logic clk,
  input  logic rst,
  input  logic rst_sync,

  // From the contour partition
  input  logic in_valid,
  input  logic [63:0] in_data,
  output logic in_ready,

  // Record port, AXI4-Stream master
  output logic [63:0] rec_tdata,
  output logic rec_tvalid,
  input  logic rec_tready,

  // Record counts for the top registers
  output logic sent,
  output logic sent_error
);

  logic filled;
  logic full;
  logic filled_next;
  logic full_next;
  logic [63:0] head;
  logic [63:0] tail;
  logic push;
  logic pop;

  assign push = in_valid & in_ready;
  assign pop = rec_tvalid & rec_tready;

  // Occupancy
  always_comb begin
    filled_next = filled;
    full_next = full;
    if (push && !pop) begin
      filled_next = 1'b1;
      full_next = filled;
    end else if (pop && !push) begin
      filled_next = full;
      full_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= 1'b0;
      full <= 1'b0;
      in_ready <= 1'b0;
      sent <= 1'b0;
      sent_error <= 1'b0;
    end else begin
      filled <= filled_next;
      full <= full_next;
      in_ready <= ~full_next;
      sent <= pop;
      sent_error <= pop & (head[18] | head[19]);
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (pop || !filled) begin
      head <= full ? tail : in_data;
    end
    if (push) begin
      tail <= in_data;
    end
  end

  assign rec_tdata = head;
  assign rec_tvalid = filled & ~rst_sync;

endmodule
