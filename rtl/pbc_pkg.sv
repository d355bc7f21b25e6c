// Packet buffer controller shared definitions
package pbc_pkg;

  // ports, queues and banks
  localparam int PORTS = 8;
  localparam int QUEUES = 64;
  localparam int BANKS = 8;

  // cell slots in staging and reorder SRAMs
  localparam int SLOTS = 256;
  localparam int SLOT_BITS = 8;

  // reorder slots per output
  localparam int OUTPUT_SLOTS = 32;

  // largest packet
  localparam int MAX_PACKET_BYTES = 2032;
  localparam int MAX_PACKET_CELLS = 32;

  // VOQ region in DRAM
  localparam int QUEUE_CELLS = 262144;
  localparam int POINTER_BITS = 19;

  // bank address {queue, slot / 8}
  localparam int BANK_ADDRESS_BITS = 21;
  localparam int ROW_BITS = 14;

  // descriptor fields
  localparam int DESCRIPTOR_BITS = 32;
  localparam int FLAG_HEADER = 29;

  // DFI data widths
  localparam int BEAT_BITS = 72;
  localparam int PHASE_BITS = 144;
  localparam int WORD_DATA_BITS = 256;

  // DDR2 commands as {ras_n, cas_n, we_n}
  localparam logic [2:0] COMMAND_NOP = 3'b111;
  localparam logic [2:0] COMMAND_ACTIVATE = 3'b011;
  localparam logic [2:0] COMMAND_READ = 3'b101;
  localparam logic [2:0] COMMAND_WRITE = 3'b100;
  localparam logic [2:0] COMMAND_PRECHARGE = 3'b010;
  localparam logic [2:0] COMMAND_REFRESH = 3'b001;
  localparam logic [2:0] COMMAND_MODE = 3'b000;

endpackage
