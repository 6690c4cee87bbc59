// Tile banks holding the even and odd words of both tiles
module civet_conv_tile_store (
  input  logic clk,

  // Beat writes
  input  logic write,
  input  logic [7:0] write_beat,
  input  logic [63:0] write_ref,
  input  logic [63:0] write_cap,

  // Sequencer reads
  input  logic read,
  input  logic [6:0] read_address_even,
  input  logic [6:0] read_address_odd,

  // Configuration reads
  input  logic cfg_read,
  input  logic [1:0] cfg_bank,
  input  logic [6:0] cfg_address,

  // Bank 0 and 1 reference, 2 and 3 captured
  output logic [3:0][63:0] read_data
);

  logic [3:0] enable;
  logic [3:0] bank_write;
  logic [3:0][6:0] address;
  logic [1:0][6:0] read_address;

  assign read_address = {read_address_odd, read_address_even};

  // Bank control, where a beat wins over a read of the same bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic write_here;
    logic cfg_here;

    assign write_here = write & (write_beat[0] == 1'(bank % 2));
    assign cfg_here = cfg_read & (cfg_bank == 2'(bank));
    assign address[bank] = write_here ? write_beat[7:1] : (cfg_here ? cfg_address : read_address[bank % 2]);
    assign enable[bank] = write_here | cfg_here | read;
    assign bank_write[bank] = write_here;
  end

  // Reference banks
  civet_sram_128x64 u_ref_even (
    .clk(clk),
    .enable(enable[0]),
    .write(bank_write[0]),
    .address(address[0]),
    .write_data(write_ref),
    .read_data(read_data[0])
  );

  civet_sram_128x64 u_ref_odd (
    .clk(clk),
    .enable(enable[1]),
    .write(bank_write[1]),
    .address(address[1]),
    .write_data(write_ref),
    .read_data(read_data[1])
  );

  // Captured banks
  civet_sram_128x64 u_cap_even (
    .clk(clk),
    .enable(enable[2]),
    .write(bank_write[2]),
    .address(address[2]),
    .write_data(write_cap),
    .read_data(read_data[2])
  );

  civet_sram_128x64 u_cap_odd (
    .clk(clk),
    .enable(enable[3]),
    .write(bank_write[3]),
    .address(address[3]),
    .write_data(write_cap),
    .read_data(read_data[3])
  );

endmodule
