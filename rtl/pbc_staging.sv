// Staging buffer
module pbc_staging (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         write_low,
  input  logic [8:0]   address_low,
  input  logic [127:0] data_low,
  input  logic         write_high,
  input  logic [8:0]   address_high,
  input  logic [127:0] data_high,
  input  logic         read,
  input  logic [8:0]   read_address,
  output logic [255:0] read_data
);

  // SRAMs 0 to 3 hold the even quarters, 4 to 7 the odd ones
  for (genvar index = 0; index < 8; index++) begin : gen_sram
    logic        write;
    logic [8:0]  write_address;
    logic [31:0] write_data;

    if (index < 4) begin : gen_low
      assign write = write_low;
      assign write_address = address_low;
      assign write_data = data_low[32*index +: 32];
    end else begin : gen_high
      assign write = write_high;
      assign write_address = address_high;
      assign write_data = data_high[32*(index-4) +: 32];
    end

    pbc_sram_512x32 u_sram (
      .clock(clock),
      .reset_n(reset_n),
      .write(write),
      .write_address(write_address),
      .write_data(write_data),
      .read(read),
      .read_address(read_address),
      .read_data(read_data[32*index +: 32])
    );
  end

endmodule
