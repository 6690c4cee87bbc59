// We open a load when hold is clear, every convolution partition is idle and
// both inputs present a beat of a new frame, then pair the two head beats and
// broadcast each pair. If the first beats carry different tags, the input
// with the older tag drops that frame, the other keeps its beats for the next
// load, and the site goes out as a tag mismatch with nothing loaded. When
// either frame closes we note the site's errors, wait for the contour to
// release and pulse site_start, with run unless the site has an error. The
// rest of a frame that did not close with the pair is discarded.
module civet_aie_sequencer
  import civet_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Reference head beat
  input  logic ref_valid,
  input  logic [63:0] ref_data,
  input  logic [15:0] ref_user,
  input  logic ref_last,
  input  logic ref_close,
  input  logic ref_fresh,
  input  logic [15:0] ref_tag,
  output logic ref_pop,
  output logic ref_open,
  output logic ref_pause,
  output logic ref_drop,

  // Captured head beat
  input  logic cap_valid,
  input  logic [63:0] cap_data,
  input  logic [15:0] cap_user,
  input  logic cap_last,
  input  logic cap_close,
  input  logic cap_fresh,
  input  logic [15:0] cap_tag,
  output logic cap_pop,
  output logic cap_open,
  output logic cap_pause,
  output logic cap_drop,

  // Control and status
  input  logic hold,
  input  logic busy,
  output logic idle,

  // Tile broadcast and run
  output logic tin_valid,
  output logic tin_first,
  output logic [63:0] tin_ref,
  output logic [63:0] tin_cap,
  output logic run,

  // Site control
  output logic site_start,
  output logic [15:0] site_tag,
  output logic [1:0] site_err,
  input  logic released
);

  typedef enum logic [1:0] {
    WAIT_IDLE,
    LOAD,
    WAIT_RELEASE
  } state_t;

  state_t state;
  logic [7:0] index;
  logic ref_discard;
  logic cap_discard;
  logic tag_mismatch;
  logic frame_error;
  logic [3:0] settle;
  logic released_seen;
  logic offered;
  logic same_tag;
  logic ref_older;

  logic [15:0] tag_distance;
  logic both_heads;
  logic first;
  logic mismatch;
  logic pair;
  logic pair_close;
  logic clean_close;
  logic start_load;
  logic start_site;

  // Load and pairing
  // A beat that an input still has to drop is not offered, because a load
  // left open with no tiles coming would keep idle low under hold.
  assign start_load = (state == WAIT_IDLE) & ~hold & ~busy & (settle == 4'd0) & offered;
  assign ref_open = start_load;
  assign cap_open = start_load;

  assign both_heads = (state == LOAD) & ref_valid & cap_valid & ~ref_discard & ~cap_discard;
  assign first = index == 8'd0;
  assign mismatch = both_heads & first & ~same_tag;
  assign pair = both_heads & (~first | same_tag);
  assign pair_close = pair & (ref_close | cap_close);
  assign clean_close = (index == 8'(BEATS - 1)) & ref_last & cap_last;
  assign ref_pop = pair | (ref_discard & ref_valid);
  assign cap_pop = pair | (cap_discard & cap_valid);

  // Tag check
  // We compare the inputs' frame tags, which equal the tuser of a first beat
  // at the head, to keep the head's read mux off this path. The reference
  // tag is older when cap_tag - ref_tag lies in 1 to 32767. At exactly 32768
  // neither tag is older, and we then drop the captured frame.
  assign tag_distance = cap_tag - ref_tag;
  assign same_tag = ref_tag == cap_tag;
  assign ref_older = ~tag_distance[15];

  // Both inputs leave the load at a mismatch. The input with the newer tag
  // keeps its beats for the next load.
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_pause <= 1'b0;
      cap_pause <= 1'b0;
      ref_drop <= 1'b0;
      cap_drop <= 1'b0;
    end else begin
      ref_pause <= mismatch;
      cap_pause <= mismatch;
      ref_drop <= mismatch & ref_older;
      cap_drop <= mismatch & ~ref_older;
    end
  end

  // released falls within two cycles of site_start and arrives here one
  // cycle later. settle and the next load keep us away from it far longer.
  assign start_site = (state == WAIT_RELEASE) & released_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_IDLE;
    end else begin
      case (state)
        WAIT_IDLE: begin
          if (start_load) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (pair_close || mismatch) begin
            state <= WAIT_RELEASE;
          end
        end
        WAIT_RELEASE: begin
          if (start_site) begin
            state <= WAIT_IDLE;
          end
        end
        default: begin
          state <= WAIT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index <= '0;
    end else if (pair_close) begin
      index <= '0;
    end else if (pair) begin
      index <= index + 8'd1;
    end
  end

  // Rest of a frame that did not close with the pair
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_discard <= 1'b0;
      cap_discard <= 1'b0;
    end else begin
      if (pair_close) begin
        ref_discard <= ~ref_close;
      end else if (ref_discard && ref_valid && ref_close) begin
        ref_discard <= 1'b0;
      end
      if (pair_close) begin
        cap_discard <= ~cap_close;
      end else if (cap_discard && cap_valid && cap_close) begin
        cap_discard <= 1'b0;
      end
    end
  end

  // Site tag and errors
  always_ff @(posedge clk) begin
    if (mismatch || (pair && first)) begin
      site_tag <= (mismatch && !ref_older) ? cap_user : ref_user;
      tag_mismatch <= mismatch;
    end
    if (mismatch) begin
      frame_error <= 1'b0;
    end else if (pair_close) begin
      frame_error <= ~clean_close;
    end
  end

  assign site_err = {tag_mismatch, frame_error};

  // We ignore busy for 8 cycles after a start. run reaches u_conv2 and
  // u_conv3 three cycles after start_site, their busy counts only from the
  // fourth cycle after run, and it comes back through two stages.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else if (start_site) begin
      settle <= 4'd8;
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  // Registered outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      site_start <= 1'b0;
      run <= 1'b0;
      tin_valid <= 1'b0;
      tin_first <= 1'b0;
      released_seen <= 1'b1;
      idle <= 1'b1;
      offered <= 1'b0;
    end else begin
      site_start <= start_site;
      run <= start_site & ~tag_mismatch & ~frame_error;
      tin_valid <= pair;
      tin_first <= pair & first;
      released_seen <= released;
      offered <= ref_fresh & cap_fresh;
      idle <= (state == WAIT_IDLE) & (settle == 4'd0) & ~busy & released_seen;
    end
  end

  always_ff @(posedge clk) begin
    tin_ref <= ref_data;
    tin_cap <= cap_data;
  end

endmodule
