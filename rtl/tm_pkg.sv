// ----------------------------------------------------------------------------
// tm_pkg.sv : Tubingen-TM sizes and field layouts
// ----------------------------------------------------------------------------

package tm_pkg;

  // Sizing
  localparam int PORTS              = 4;
  localparam int QUEUES_PER_PORT    = 16;
  localparam int QUEUE_BITS         = $clog2(QUEUES_PER_PORT);
  localparam int SLOTS_PER_PORT     = 128;
  localparam int SLOT_BITS          = 7;
  localparam int SEGMENTS           = 4096;
  localparam int SEGMENT_BITS       = 12;
  localparam int SEGMENT_BYTES      = 2048;
  localparam int OFFSET_BITS        = 11;
  localparam int CHUNK_BYTES        = 128;
  localparam int CHUNKS_PER_SEGMENT = 16;
  localparam int SEQUENCE_BITS      = 9;
  localparam int POSITION_BITS      = SEQUENCE_BITS + OFFSET_BITS;
  localparam int LENGTH_BITS        = 12;
  localparam int MAX_PACKETS_IN_SEGMENT = 254;

  // Scan chains at the block ports
  localparam int PORT_SCAN_CHAINS   = 6;
  localparam int SCAN_CHAINS        = 50;
  localparam int REG_SCAN_CHAIN     = 24;

  // Descriptor layout, 64 bits
  localparam int DESC_SEGMENT_LSB   = 0;
  localparam int DESC_NEXT_LSB      = 12;
  localparam int DESC_OFFSET_LSB    = 24;
  localparam int DESC_LENGTH_LSB    = 35;
  localparam int DESC_LINK_LSB      = 46;
  localparam int DESC_ERROR_BIT     = 53;
  localparam int DESC_CROSSING_BIT  = 54;
  localparam int DESC_SEQUENCE_LSB  = 55;

  typedef struct packed {
    logic [SEQUENCE_BITS-1:0] sequence_number;
    logic                     crossing;
    logic                     error;
    logic [SLOT_BITS-1:0]     link;
    logic [10:0]              length_minus_one;
    logic [OFFSET_BITS-1:0]   offset;
    logic [SEGMENT_BITS-1:0]  next_segment;
    logic [SEGMENT_BITS-1:0]  segment;
  } descriptor_t;

  // Register map, byte addresses
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_FLUSH_DELAY   = 12'h008;
  localparam logic [11:0] REG_FREE_SEGMENTS = 12'h00C;
  localparam logic [11:0] REG_STALE_RELEASES = 12'h010;
  localparam logic [11:0] REG_SCRATCH       = 12'h014;
  localparam logic [11:0] REG_EMPTY_DEQUEUES = 12'h020;
  localparam logic [11:0] REG_PACKET_ERRORS = 12'h030;
  localparam logic [11:0] REG_ENQUEUES      = 12'h040;
  localparam logic [31:0] ID_VALUE          = 32'h544D_0100;
  localparam int          FLUSH_DELAY_RESET = 256;

  // Initialisation after core reset
  localparam int INIT_CYCLES        = 136;

endpackage
