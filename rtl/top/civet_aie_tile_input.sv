// A transferred beat lands in the input register and moves on into a
// two-entry skid buffer (head and skid), whose head the sequencer pairs with
// the other input. We classify beats in order as they leave the input
// register, counting frame beats and marking the closing one (tlast or the
// 200th). After a frame closed at 200 without tlast, or one that lost the tag
// check, we drop the beats that still carry its tag, up to and including a
// tlast, whether or not a load is open. tready is high while a load is open
// for this input or while it drops, and the buffer has room.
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

  // Load control
  input  logic open_frame,
  input  logic pause,
  input  logic drop_frame,
  output logic fresh,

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
  logic open;
  logic open_next;
  logic [15:0] tag;
  logic ready;

  logic in_valid;
  logic [63:0] in_data;
  logic [15:0] in_user;
  logic in_last;

  logic head_first;
  logic skid_valid;
  logic [63:0] skid_data;
  logic [15:0] skid_user;
  logic skid_last;
  logic skid_close;
  logic skid_first;

  logic taken;
  logic closing;
  logic drop_done;
  logic room;
  logic in_drop;
  logic in_push;
  logic in_first;
  logic in_close;
  logic head_load;
  logic head_from_skid;
  logic skid_load;
  logic head_valid_next;
  logic skid_valid_next;
  logic ready_next;

  // Classify the beat leaving the input register
  // A drop is decided while the dropped frame's first beats are still held,
  // and they all carry its tag, so we clear them at once.
  assign drop_done = (head_valid & head_last) | (skid_valid & skid_last) | (in_valid & in_last);
  assign room = ~skid_valid | head_pop;
  assign in_drop = in_valid & (mode == DROP) & (in_user == tag);
  assign in_push = in_valid & ~in_drop & room & ~drop_frame;
  assign in_first = count == 8'd0;
  assign in_close = in_last | (count == 8'(BEATS - 1));

  always_comb begin
    mode_next = mode;
    count_next = count;
    if (drop_frame) begin
      mode_next = drop_done ? CLOSED : DROP;
      count_next = '0;
    end else if (in_drop) begin
      if (in_last) begin
        mode_next = CLOSED;
      end
    end else if (in_push) begin
      if (in_close) begin
        mode_next = in_last ? CLOSED : DROP;
        count_next = '0;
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
    end else begin
      mode <= mode_next;
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_push && in_first) begin
      tag <= in_user;
    end
  end

  // Skid buffer
  // ready is low whenever the skid entry is full, so the input register
  // always finds room and empties in every cycle in which ready is high.
  assign head_from_skid = skid_valid & head_pop;
  assign head_load = in_push & (~head_valid | (head_pop & ~skid_valid));
  assign skid_load = in_push & head_valid & ~(head_pop & ~skid_valid);
  assign head_valid_next = ~drop_frame & (in_push | (head_valid & ~head_pop) | skid_valid);
  assign skid_valid_next = ~drop_frame & ((skid_valid & ~head_pop) | skid_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_skid) begin
      head_data <= skid_data;
      head_user <= skid_user;
      head_last <= skid_last;
      head_close <= skid_close;
      head_first <= skid_first;
    end else if (head_load) begin
      head_data <= in_data;
      head_user <= in_user;
      head_last <= in_last;
      head_close <= in_close;
      head_first <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= in_data;
      skid_user <= in_user;
      skid_last <= in_last;
      skid_close <= in_close;
      skid_first <= in_first;
    end
  end

  // Ready for the next cycle
  // A beat taken now is the frame's beat count_next. After a closing beat we
  // close this input's part of the load, and a drop opens tready on its own.
  assign taken = ready & tvalid;
  assign closing = taken & (tlast | ((mode_next == FRAME) & (count_next == 8'(BEATS - 1))));
  assign open_next = (open | open_frame) & ~pause & ~drop_frame & ~closing;
  assign ready_next = ~skid_valid_next & ~(taken & tlast) & (open_next | (mode_next == DROP));

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      ready <= 1'b0;
    end else begin
      open <= open_next;
      ready <= ready_next;
    end
  end

  assign tready = ready & ~rst_sync;

  // A beat of a new frame: held at the head, or waiting at the port with
  // nothing of the last frame left here
  assign fresh = (head_valid & head_first)
      | ((mode == CLOSED) & tvalid & ~in_valid & ~head_valid & ~skid_valid);

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (ready) begin
      in_valid <= tvalid;
    end else if (in_push || in_drop || drop_frame) begin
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

endmodule
