// ============================================================================
// sfrm_pkg.sv    shared sizes and field widths
// ============================================================================

package sfrm_pkg;

  // Data path
  localparam int LANES      = 5;
  localparam int SYM_W      = 24;
  localparam int BEAT_W     = LANES * SYM_W;

  // Generated symbol amplitude, 2047 / sqrt(2)
  localparam logic signed [11:0] AMPLITUDE = 12'sd1448;

  // Superframe grid
  localparam int CU_SYMBOLS      = 90;
  localparam int PILOT_SYMBOLS   = 36;
  localparam int UNITS_PER_BLOCK = 16;
  localparam int BLOCKS_PER_SF   = 415;
  localparam int SF_HEADER_UNITS = 8;
  localparam int MIN_DWELL_UNITS = 4;

  // Frame buffer: 16 macros of 256 x 64, lines of 16 symbols
  localparam int FB_MACROS     = 16;
  localparam int LINE_SYMBOLS  = 16;
  localparam int FB_LINES      = 512;
  localparam int FB_LINE_W     = 9;
  localparam int LINE_POS_W    = 4;
  localparam int FB_GROUPS     = 2;

  // Descriptor queue
  localparam int DESC_DEPTH    = 48;

  // Output FIFO entry: data, keep, first and last beat of a dwell
  localparam int OUT_ENTRY_W   = BEAT_W + LANES + 2;

  // Descriptor fields
  typedef struct packed {
    logic [7:0] reserved_high;
    logic [7:0] dwell_seq;
    logic       reserved_15;
    logic [7:0] beam;
    logic       pilots;
    logic       short_frame;
    logic [4:0] modcod;
  } descriptor_t;

  // Plan entry fields
  typedef struct packed {
    logic [20:0] reserved;
    logic        last;
    logic [15:0] units;
    logic [17:0] code;
    logic [7:0]  beam;
  } plan_entry_t;

  // Gold sequence state matrices over GF(2), row r in bits 18r to 18r+17
  localparam int GOLD_SIZE   = 18;
  localparam int GOLD_MATRIX = GOLD_SIZE * GOLD_SIZE;

  function automatic logic [GOLD_MATRIX-1:0] gold_multiply(logic [GOLD_MATRIX-1:0] left, logic [GOLD_MATRIX-1:0] right);
    logic [GOLD_MATRIX-1:0] product;
    product = '0;
    for (int r = 0; r < GOLD_SIZE; r++) begin
      for (int k = 0; k < GOLD_SIZE; k++) begin
        if (left[r*GOLD_SIZE + k]) begin
          product[r*GOLD_SIZE +: GOLD_SIZE] = product[r*GOLD_SIZE +: GOLD_SIZE] ^ right[k*GOLD_SIZE +: GOLD_SIZE];
        end
      end
    end
    return product;
  endfunction

endpackage
