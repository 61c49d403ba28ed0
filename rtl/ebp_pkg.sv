// ============================================================================
// ebp_pkg.sv : block parameters and record layouts
// ============================================================================

package ebp_pkg;

  // Datapath width
  // Only 4 and 8 split a beat of eight elements and a buffer word of two.
  // Any other value sizes the lane arrays at zero, which stops elaboration.
  localparam int LANES      = 4;
  localparam int LANE_COUNT = ((LANES == 4) || (LANES == 8)) ? LANES : 0;

  localparam int BEAT_CYCLES = 8 / LANES;
  localparam int ROW_CYCLES  = 64 / LANES + 1;

  // Sizes
  localparam int TABLES      = 16;
  localparam int SLOTS       = 16;
  localparam int TAGS        = 64;
  localparam int QUEUE_DEPTH = 128;
  localparam int ADDR_BITS   = 40;
  localparam int TAG_BITS    = 6;
  localparam int SLOT_BITS   = 4;
  localparam int TABLE_BITS  = 4;
  localparam int SAMPLE_BITS = 16;

  // Pooling buffer word address, slot x 8 + beat
  localparam int WORD_BITS = SLOT_BITS + 3;

  // Output FIFO
  // Every row reserves eight entries as its header enters the arbiter
  // register, and a final row holds them until its last beat has left east.
  // That loop is 23 cycles at 8 lanes, so three reservations must be open at
  // once to sustain single-row bags at 9 cycles.
  localparam int OUTPUT_ENTRIES = 24;

  // Index stream records
  typedef struct packed {
    logic                   config_record;
    logic                   bag_end;
    logic [TABLE_BITS-1:0]  table_id;
    logic [SAMPLE_BITS-1:0] sample;
    logic [9:0]             reserved;
    logic [31:0]            row;
  } index_record_t;

  typedef struct packed {
    logic                   config_record;
    logic [TABLE_BITS-1:0]  table_id;
    logic                   port;
    logic [1:0]             reserved;
    logic [15:0]            stride;
    logic [ADDR_BITS-1:0]   base;
  } config_record_t;

  // Table descriptor
  // The low three bits of base and stride read as zero and are not stored.
  typedef struct packed {
    logic                   port;
    logic [12:0]            stride;
    logic [ADDR_BITS-4:0]   base;
  } descriptor_t;

endpackage
