// A transferred beat lands in the input register and moves on into a
// two-entry skid buffer, whose head the sequencer pairs with the other
// input. We classify beats in order as they leave the input
// register, counting frame beats and marking the closing one (tlast or the
// 200th). After a frame closed at 200 without tlast, or one that lost the tag
// check, we drop the beats that still carry its tag, up to and including a
// tlast, whether or not a load is open, and the first beat with another tuser
// starts the next frame. tready is high while a load is open for this input
// or while it drops, and the buffer has room.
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
  output logic [15:0] frame_tag,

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
  mode_t mode_now;
  mode_t mode_next;
  logic [7:0] count;
  logic [7:0] count_now;
  logic [7:0] count_next;
  logic open;
  logic open_next;
  logic [15:0] tag;
  logic ready;

  logic in_valid;
  logic [63:0] in_data;
  logic [15:0] in_user;
  logic in_last;

  logic [63:0] entry_data [2];
  logic [15:0] entry_user [2];
  logic [1:0] entry_last;
  logic [1:0] entry_close;
  logic [1:0] entry_first;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] held;
  logic [1:0] held_now;
  logic [1:0] held_next;
  logic read_next;
  logic head_first;
  logic full;

  logic taken;
  logic closing;
  logic held_last;
  logic second_last;
  logic keep_second;
  logic drop_ended;
  logic room;
  logic in_drop;
  logic in_push;
  logic in_first;
  logic in_close;
  logic ready_next;

  // Load and drop
  // A load is decided while only the first beats of one frame are held, so a
  // held tlast closes that frame.
  assign held_last = (head_valid & head_last) | (full & entry_last[~read_pointer]) | (in_valid & in_last);

  // A drop comes at a tag mismatch, with the dropped frame's first beat at the
  // head and nothing popped. Behind a frame cut short without tlast, the
  // second entry can already hold the next frame's first beat. We clear the
  // head, and the second entry only while it still carries the tag, then
  // classify the beat in the input register in the same cycle, so a tlast of
  // a later frame never ends the drop.
  assign second_last = entry_last[~read_pointer];
  assign keep_second = drop_frame & full & (head_last | (entry_user[~read_pointer] != tag));
  assign drop_ended = (head_valid & head_last) | (full & second_last);

  always_comb begin
    mode_now = mode;
    count_now = count;
    held_now = held;
    if (keep_second) begin
      mode_now = mode_t'(second_last ? CLOSED : FRAME);
      count_now = second_last ? 8'd0 : 8'd1;
      held_now = 2'd1;
    end else if (drop_frame) begin
      mode_now = mode_t'(drop_ended ? CLOSED : DROP);
      count_now = '0;
      held_now = '0;
    end
  end

  // Classify the beat leaving the input register
  assign room = held_now != 2'd2;
  assign in_drop = in_valid & (mode_now == DROP) & (in_user == tag);
  assign in_push = in_valid & ~in_drop & room;
  assign in_first = count_now == 8'd0;
  assign in_close = in_last | (count_now == 8'(BEATS - 1));

  always_comb begin
    mode_next = mode_now;
    count_next = count_now;
    if (in_drop) begin
      if (in_last) begin
        mode_next = CLOSED;
      end
    end else if (in_push) begin
      if (in_close) begin
        if (in_last) begin
          mode_next = CLOSED;
        end else begin
          mode_next = DROP;
        end
        count_next = '0;
      end else begin
        mode_next = FRAME;
        count_next = count_now + 8'd1;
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
    end else if (keep_second) begin
      tag <= entry_user[~read_pointer];
    end
  end

  // Skid buffer
  // The entries stay where they were written and the head is picked by the
  // read pointer, so a pop moves only the pointers and the count. A beat
  // waits in the input register while both entries are full, even in a
  // cycle that pops, and ready is low whenever they are full.
  assign full = held == 2'd2;
  assign head_valid = held != 2'd0;
  assign head_data = entry_data[read_pointer];
  assign head_user = entry_user[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_close = entry_close[read_pointer];
  assign head_first = entry_first[read_pointer];
  assign held_next = held_now + 2'(in_push) - 2'(head_pop);
  assign read_next = drop_frame ? write_pointer ^ keep_second : read_pointer ^ head_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      held <= held_next;
      write_pointer <= write_pointer ^ in_push;
      read_pointer <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_push) begin
      entry_data[write_pointer] <= in_data;
      entry_user[write_pointer] <= in_user;
      entry_last[write_pointer] <= in_last;
      entry_close[write_pointer] <= in_close;
      entry_first[write_pointer] <= in_first;
    end
    if (keep_second) begin
      entry_first[~read_pointer] <= 1'b1;
      entry_close[~read_pointer] <= second_last;
    end
  end

  // Ready for the next cycle
  // A beat taken now is the frame's beat count_next. After a closing beat we
  // close this input's part of the load, and a drop opens tready on its own.
  // A load finds the whole frame here when its tlast came in before, and
  // then leaves the input closed so that the next frame's beats stay out.
  assign taken = ready & tvalid;
  assign closing = taken & (tlast | ((mode_next == FRAME) & (count_next == 8'(BEATS - 1))));
  assign open_next = (open | (open_frame & ~held_last)) & ~pause & ~drop_frame & ~closing;
  assign ready_next = (held_next != 2'd2) & ~(taken & tlast) & (open_next | (mode_next == DROP));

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
  assign frame_tag = tag;

  // A beat of a new frame: held at the head, or waiting at the port with
  // nothing of the last frame left here
  assign fresh = (head_valid & head_first)
      | ((mode == CLOSED) & tvalid & ~in_valid & ~head_valid);

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (ready) begin
      in_valid <= tvalid;
    end else if (in_push || in_drop) begin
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
