// Shared sizes and record layouts of the occlusion unit.
package omu_pkg;

  // SIZES
  localparam int RAYS_PER_TILE = 32;
  localparam int TILES = 8;
  localparam int PORTS = 8;
  localparam int LANES = 2;
  localparam int SLOT_BITS = 6;
  localparam int BLOCK_BITS = 9;
  localparam int BUFFER_SLOTS = 3;
  localparam int FIFO_DEPTH = 8;
  localparam int MISS_DEPTH = 8;
  localparam int ATTEN_BITS = 16;

  // HIT RECORD
  localparam int HIT_BITS = 96;
  localparam int HIT_U_LSB = 0;
  localparam int HIT_V_LSB = 32;
  localparam int HIT_BLOCK_LSB = 64;
  localparam int HIT_LEVEL_LSB = 73;
  localparam int HIT_FORMAT_BIT = 76;
  localparam int HIT_ATTEN_LSB = 77;
  localparam int HIT_KIND_BIT = 85;
  localparam int HIT_SLOT_LSB = 86;
  localparam int HIT_TILE_LSB = 92;
  localparam int HIT_GEN_BIT = 95;

  typedef struct packed {
    logic        generation;  // bit 95
    logic [2:0]  tile;        // bits 94:92
    logic [5:0]  slot;        // bits 91:86
    logic        end_marker;  // bit 85
    logic [7:0]  attenuation; // bits 84:77
    logic        four_state;  // bit 76
    logic [2:0]  level;       // bits 75:73
    logic [8:0]  block;       // bits 72:64
    logic [31:0] v;           // bits 63:32
    logic [31:0] u;           // bits 31:0
  } hit_t;

  // OPACITY STATES
  localparam logic [1:0] STATE_TRANSLUCENT = 2'd0;
  localparam logic [1:0] STATE_OPAQUE = 2'd1;
  localparam logic [1:0] STATE_UNKNOWN_TRANSLUCENT = 2'd2;
  localparam logic [1:0] STATE_UNKNOWN_OPAQUE = 2'd3;

  // RESULT RECORD
  localparam int RES_BITS = 29;
  localparam logic [1:0] OUTCOME_UNOCCLUDED = 2'd0;
  localparam logic [1:0] OUTCOME_OPAQUE = 2'd1;
  localparam logic [1:0] OUTCOME_THRESHOLD = 2'd2;

  typedef struct packed {
    logic        calls_issued; // bit 28
    logic [15:0] attenuation;  // bits 27:12
    logic [1:0]  outcome;      // bits 11:10
    logic [9:0]  ray;          // bits 9:0, {generation, tile, slot}
  } result_t;

  // SHADER CALL RECORD
  localparam int CALL_BITS = 105;

  typedef struct packed {
    logic [31:0] v;           // bits 104:73
    logic [31:0] u;           // bits 72:41
    logic [7:0]  attenuation; // bits 40:33
    logic [2:0]  level;       // bits 32:30
    logic [8:0]  block;       // bits 29:21
    logic [1:0]  state;       // bits 20:19
    logic [7:0]  index;       // bits 18:11
    logic [9:0]  ray;         // bits 10:1
    logic        cancel;      // bit 0
  } call_t;

  // FILL INTERFACE
  localparam int FILL_ADDR_BITS = 40;
  localparam int FILL_TAG_BITS = 5;
  localparam int FILL_BEAT_BITS = 256;
  localparam int BLOCK_DATA_BITS = 512;

  // REGISTER MAP
  localparam int APB_ADDR_BITS = 12;
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_THRESHOLD = 12'h004;
  localparam logic [11:0] REG_BASE_LO = 12'h008;
  localparam logic [11:0] REG_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h020;
  localparam logic [11:0] REG_STALE_COUNT = 12'h024;
  localparam logic [11:0] REG_STRAY_COUNT = 12'h028;
  localparam logic [11:0] REG_RESULT_COUNT = 12'h02C;
  localparam logic [11:0] REG_ID = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4F4D_0100;

  // SCAN
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 6;
  localparam int SCAN_PORTS = TILES * TILE_CHAINS + TOP_CHAINS;

endpackage
