// Configuration registers and store access of the convolution partition.
// A request is decoded in the cycle after its port register and the stores are accessed
// in that cycle, so cfg_ack always follows cfg_req by three cycles. Kernel and tile
// accesses are served only while no site runs, and a tile read is also refused in a cycle
// that writes a beat. A refused access has no effect and reads 0.
module civet_conv_config
  import civet_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // Registered request
  input  logic request,
  input  logic write,
  input  logic [CFG_ADDR_WIDTH-1:0] address,
  input  logic [15:0] write_data,

  // Partition state
  input  logic busy,
  input  logic tile_write,

  // Control registers
  output logic [15:0] weight,
  output logic [4:0] shift,

  // Store access
  output logic kernel_access,
  output logic tile_access,
  input  logic [31:0] kernel_word,
  input  logic [3:0][63:0] tile_word,

  // Response
  output logic cfg_ack,
  output logic [31:0] cfg_rdata
);

  localparam logic [CFG_ADDR_WIDTH-1:0] WEIGHT_ADDRESS = 12'h000;
  localparam logic [CFG_ADDR_WIDTH-1:0] SHIFT_ADDRESS = 12'h001;
  localparam logic [CFG_ADDR_WIDTH-1:0] STATUS_ADDRESS = 12'h002;

  // Decode
  logic kernel_space;
  logic tile_space;

  assign kernel_space = address[11:8] == 4'h1;
  assign tile_space = address[11:10] == 2'b10;
  assign kernel_access = request & kernel_space & ~busy;
  assign tile_access = request & tile_space & ~write & ~busy & ~tile_write;

  // WEIGHT and SHIFT
  always_ff @(posedge clk) begin
    if (reset) begin
      weight <= '0;
      shift <= '0;
    end else if (request && write) begin
      if (address == WEIGHT_ADDRESS) begin
        weight <= write_data[15:0];
      end
      if (address == SHIFT_ADDRESS) begin
        shift <= write_data[4:0];
      end
    end
  end

  // Register reads
  logic [15:0] register_data;

  always_comb begin
    register_data = '0;
    if (request && !write) begin
      case (address)
        WEIGHT_ADDRESS: register_data = weight;
        SHIFT_ADDRESS: register_data = 16'(shift);
        STATUS_ADDRESS: register_data = 16'(busy);
        default: register_data = '0;
      endcase
    end
  end

  // Store data arrives in the response cycle
  logic respond;
  logic read_kernel;
  logic read_tile;
  logic [1:0] tile_bank;
  logic tile_half;
  logic [15:0] response_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      respond <= 1'b0;
    end else begin
      respond <= request;
    end
  end

  always_ff @(posedge clk) begin
    read_kernel <= kernel_access & ~write;
    read_tile <= tile_access;
    tile_bank <= address[9:8];
    tile_half <= address[0];
    response_data <= register_data;
  end

  // Response port
  logic [63:0] tile_selected;

  assign tile_selected = tile_word[tile_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= respond;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      if (read_kernel) begin
        cfg_rdata <= kernel_word;
      end else if (read_tile) begin
        cfg_rdata <= tile_half ? tile_selected[63:32] : tile_selected[31:0];
      end else begin
        cfg_rdata <= 32'(response_data);
      end
    end
  end

endmodule
