// ============================================================================
// wbu_pkg.sv
// Sizes, codes and packet fields of the writeback unit
// ============================================================================

package wbu_pkg;

  // sizing
  parameter int TAG_ENTRIES  = 12;
  parameter int SLICES       = 4;
  parameter int BANKS        = 4;

  // block and port widths
  parameter int DATA_WIDTH   = 512;
  parameter int MASK_WIDTH   = 64;
  parameter int TAG_WIDTH    = 16;
  parameter int ADDR_WIDTH   = 26;
  parameter int BEAT_WIDTH   = 64;

  // scan
  parameter int SLICE_CHAINS = 16;
  parameter int TOP_CHAINS   = 8;
  parameter int SCAN_WIDTH   = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // write data queue
  parameter int QUEUE_ENTRIES = 128;

  // mode link
  parameter int LINE_WIDTH   = 21;
  parameter int KEY_WIDTH    = 23;
  parameter int MD_WIDTH     = 64 + 32 + LINE_WIDTH;
  parameter int MD_CREDITS   = 4;

  // block modes
  typedef enum logic [1:0] {
    MODE_RAW        = 2'b00,
    MODE_ZERO       = 2'b01,
    MODE_REPEAT     = 2'b10,
    MODE_BASE_DELTA = 2'b11
  } mode_t;

  // encoding codes, header low nibble
  typedef enum logic [2:0] {
    ENC_ZERO   = 3'd0,
    ENC_REPEAT = 3'd1,
    ENC_B8D1   = 3'd2,
    ENC_B4D1   = 3'd3,
    ENC_B8D2   = 3'd4,
    ENC_B4D2   = 3'd5,
    ENC_B8D4   = 3'd6,
    ENC_RAW    = 3'd7
  } enc_t;

  // fabric packet types
  parameter logic [3:0] PKT_FILL_REQ   = 4'd1;
  parameter logic [3:0] PKT_EVICT      = 4'd2;
  parameter logic [3:0] PKT_FLUSH_DONE = 4'd3;
  parameter logic [3:0] PKT_FILL       = 4'd1;
  parameter logic [3:0] PKT_CONFIG     = 4'd2;

  // configuration registers
  parameter logic [3:0] REG_TAG_BASE   = 4'd0;
  parameter logic [3:0] REG_ENABLES    = 4'd1;
  parameter logic [3:0] REG_FLUSH      = 4'd2;

  // header beat fields
  parameter int HDR_TYPE_LSB   = 0;
  parameter int HDR_BANK_LSB   = 4;
  parameter int HDR_BUFFER_BIT = 6;
  parameter int HDR_EPOCH_LSB  = 7;
  parameter int HDR_KEY_LSB    = 11;
  parameter int HDR_REG_LSB    = 4;
  parameter int EPOCH_WIDTH    = 4;

  // metadata tag word
  parameter int META_TAG_WIDTH = 13;
  parameter int META_VALID_BIT = 13;
  parameter int META_DIRTY_BIT = 14;
  parameter int META_FILL_BIT  = 15;

endpackage
