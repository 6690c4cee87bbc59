// A transferred beat lands in the input register and moves on to the head
// register, where the sequencer pairs it with the other input. We classify
// beats in order as they leave the input register, counting frame beats and
// marking the closing one (tlast or the 200th). After a frame closed at 200
// without tlast, or one whose first beat had the older tag at the tag check,
// we drop the beats that still carry its tag, up to and including a tlast.
// tready falls after a closing beat until the sequencer opens the next frame.
module civet_aie_tile_input
  import civet_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_sync,

  // AXI4-Stream slave
  input  logic [63:0] tdata,
  input  logic tvalid,
  input  logic tlast,
  input  logic [15:0] tuser,
  output logic tready,

  // One pulse per load, lets the next frame in
  input  logic open_frame,

  // Tag check
  input  logic drop_frame,
  output logic held,

  // Head beat
  output logic head_valid,
  output logic [63:0] head_data,
  output logic [15:0] head_user,
  output logic head_last,
  output logic head_close,
  input  logic head_pop
);

  typedef enum logic [1:0] {
    CLOSED,
    FRAME,
    DROP
  } mode_t;

  mode_t mode;
  mode_t mode_next;
  logic [7:0] count;
  logic [7:0] count_next;
  logic drop_after;
  logic drop_after_next;
  logic permit;
  logic permit_next;
  logic [15:0] tag;
  logic ready;

  logic in_valid;
  logic [63:0] in_data;
  logic [15:0] in_user;
  logic in_last;

  logic same_tag;
  logic in_drop;
  logic in_take;
  logic in_push;
  logic in_close;
  logic in_keep;
  logic head_valid_next;
  logic open_next;
  logic last_next;
  logic ready_next;

  // Classify the beat leaving the input register
  assign same_tag = in_user == tag;
  assign in_drop = (mode == DROP) & same_tag;
  assign in_take = in_valid & (mode != CLOSED) & (in_drop | ~head_valid | head_pop);
  assign in_push = in_take & ~in_drop;
  assign in_close = in_last | (count == 8'(BEATS - 1));

  always_comb begin
    mode_next = mode;
    count_next = count;
    drop_after_next = drop_after;
    permit_next = permit | open_frame;
    if (drop_frame) begin
      mode_next = CLOSED;
      count_next = '0;
      drop_after_next = ~head_last;
    end else if (mode == CLOSED) begin
      if (permit | open_frame) begin
        if (drop_after) begin
          mode_next = DROP;
        end else begin
          mode_next = FRAME;
        end
        permit_next = 1'b0;
      end
    end else if (in_take) begin
      if (in_drop) begin
        if (in_last) begin
          mode_next = FRAME;
        end
      end else if (in_close) begin
        mode_next = CLOSED;
        count_next = '0;
        drop_after_next = ~in_last;
      end else begin
        mode_next = FRAME;
        count_next = count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= CLOSED;
      count <= '0;
      drop_after <= 1'b0;
      permit <= 1'b0;
    end else begin
      mode <= mode_next;
      count <= count_next;
      drop_after <= drop_after_next;
      permit <= permit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_push && count == 8'd0) begin
      tag <= in_user;
    end
  end

  // Ready for the next cycle
  // While ready is high the input register empties in the same cycle, so a
  // transfer needs only a free head register. We lower ready after a tlast
  // beat even while dropping, because with another tag it closes a one-beat
  // frame, and raise it again a cycle later if the beat was dropped.
  assign in_keep = in_valid & ~in_take;
  assign head_valid_next = (in_push | (head_valid & ~head_pop)) & ~drop_frame;
  assign open_next = mode_next != CLOSED;
  assign last_next = (mode_next == FRAME) & (count_next == 8'(BEATS - 1));

  always_comb begin
    if (ready && tvalid) begin
      ready_next = open_next & ~head_valid_next & ~tlast & ~last_next;
    end else begin
      ready_next = open_next & ~(in_keep & head_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  assign tready = ready & ~rst_sync;
  assign held = in_valid | head_valid;

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (ready) begin
      in_valid <= tvalid;
    end else if (in_take) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      in_data <= tdata;
      in_user <= tuser;
      in_last <= tlast;
    end
  end

  // Head register
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_push) begin
      head_data <= in_data;
      head_user <= in_user;
      head_last <= in_last;
      head_close <= in_close;
    end
  end

endmodule
