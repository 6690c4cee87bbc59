// We synchronize reg_req into clk, capture the access and decode
// reg_addr[15:12]. Unit 0 is answered here, and units 1 to 5 go out on their
// cfg link and wait for its single cfg_ack. Store accesses are refused here
// unless hold is set and the block is idle, and so is any request that is
// still high when a core reset ends.
module civet_aie_he
  import civet_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_sync,

  // Register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Sequencer state, through the ce and cw stages
  output logic hold,
  input  logic idle,
  input  logic record_sent,
  input  logic record_error,

  // Configuration links, bit n of cfg_select for unit n + 1
  output logic [4:0] cfg_select,
  output logic cfg_we,
  output logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic cfg_ack,
  input  logic [31:0] cfg_rdata
);

  localparam logic [31:0] IDENTITY = 32'hC1AE0000 | 32'(P);

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    DECODE,
    FORWARD,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic request;
  logic acknowledge;
  logic write;
  logic [15:0] address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic refused;
  logic stale;
  logic [31:0] sites;
  logic [31:0] errors;

  logic [3:0] unit;
  logic [11:0] offset;
  logic to_top;
  logic to_conv;
  logic to_contour;
  logic kernel;
  logic tile;
  logic image;
  logic store;
  logic ignored;
  logic allowed;
  logic forward;
  logic refuse;
  logic [31:0] top_read;
  logic [4:0] select;

  civet_sync u_request_sync (
    .clk(clk),
    .d(reg_req),
    .q(request)
  );

  // Stale request
  // A request still high when reset ends may be one we answered just before
  // it, with reg_ack then cut by the reset, so we refuse every request until
  // reg_req has been low. The synchronizer has no reset, so at our first look
  // it shows reg_req as it was at the edge that ended the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b1;
    end else if (!request) begin
      stale <= 1'b0;
    end
  end

  // Access capture
  // The access fields are stable from before reg_req rises, so we simply load
  // them in every cycle of WAIT_REQUEST.
  always_ff @(posedge clk) begin
    if (state == WAIT_REQUEST) begin
      write <= reg_we;
      address <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // Decode
  assign unit = address[15:12];
  assign offset = address[11:0];
  assign to_top = unit == UNIT_TOP;
  assign to_conv = (unit >= UNIT_CONV0) & (unit < UNIT_CONTOUR);
  assign to_contour = unit == UNIT_CONTOUR;
  assign kernel = to_conv & (offset[11:8] == 4'h1);
  assign tile = to_conv & (offset[11:10] == 2'b10);
  assign image = to_contour & offset[11];
  assign store = kernel | tile | image;
  assign ignored = write & (tile | image);

  // Store gate
  // idle arrives three cycles late. We can still trust it, because accesses
  // are at least seven cycles apart and a load let in while hold was clear
  // keeps idle low for longer than that.
  assign allowed = hold & idle;
  assign refuse = stale | (store & ~ignored & ~allowed);
  assign forward = (to_conv | to_contour) & ~ignored & ~refuse;

  always_comb begin
    case (unit)
      4'd1: select = 5'b00001;
      4'd2: select = 5'b00010;
      4'd3: select = 5'b00100;
      4'd4: select = 5'b01000;
      4'd5: select = 5'b10000;
      default: select = 5'b00000;
    endcase
  end

  always_comb begin
    case (offset)
      12'h000: top_read = {31'd0, hold};
      12'h001: top_read = {30'd0, refused, idle};
      12'h002: top_read = sites;
      12'h003: top_read = errors;
      12'h004: top_read = IDENTITY;
      default: top_read = '0;
    endcase
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_REQUEST;
      acknowledge <= 1'b0;
      cfg_select <= '0;
    end else begin
      cfg_select <= '0;
      case (state)
        WAIT_REQUEST: begin
          if (request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (forward) begin
            cfg_select <= select;
            state <= FORWARD;
          end else begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        FORWARD: begin
          if (cfg_ack) begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= WAIT_REQUEST;
          end
        end
        default: begin
          state <= WAIT_REQUEST;
        end
      endcase
    end
  end

  // Read data, 0 after a write or a refused or unmapped access
  always_ff @(posedge clk) begin
    if (state == DECODE && !forward) begin
      read_data <= (to_top && !write && !refuse) ? top_read : '0;
    end else if (state == FORWARD && cfg_ack) begin
      read_data <= write ? '0 : cfg_rdata;
    end
  end

  assign reg_ack = acknowledge & ~rst_sync;
  assign reg_rdata = read_data;

  // Top registers
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b1;
      refused <= 1'b0;
    end else if (state == DECODE) begin
      if (refuse) begin
        refused <= 1'b1;
      end else if (to_top && write) begin
        if (offset == 12'h000) begin
          hold <= write_data[0];
        end
        if (offset == 12'h001 && write_data[1]) begin
          refused <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sites <= '0;
      errors <= '0;
    end else begin
      sites <= sites + 32'(record_sent);
      errors <= errors + 32'(record_error);
    end
  end

  // Link request fields hold still from DECODE until the answer
  assign cfg_we = write;
  assign cfg_addr = offset;
  assign cfg_wdata = write_data;

endmodule
