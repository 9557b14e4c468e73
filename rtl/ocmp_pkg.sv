// Shared sizes, formats and codes of the compensator slice.
package ocmp_pkg;

  // LINE AND TILE GEOMETRY
  localparam int NUM_COLS     = 480;   // pixels of a slice line
  localparam int NUM_TILES    = 120;   // tiles of one color in a line
  localparam int NUM_WORDS    = 60;    // tiles of one color and parity in a line
  localparam int NUM_COLORS   = 4;     // W, R, G, B
  localparam int NUM_SLOTS    = 4;     // line slots in a tile SRAM
  localparam int NUM_STATE    = 4;     // state SRAMs

  localparam int COLOR_W = 0;
  localparam int COLOR_R = 1;
  localparam int COLOR_G = 2;
  localparam int COLOR_B = 3;

  // SRAM
  localparam int RAM_ADDR_BITS = 8;
  localparam int RAM_DATA_BITS = 64;

  // SLOT ROLES
  localparam logic [1:0] ROLE_DISP = 2'd0;   // displayed
  localparam logic [1:0] ROLE_PREF = 2'd1;   // prefetched
  localparam logic [1:0] ROLE_UPD  = 2'd2;   // updating
  localparam logic [1:0] ROLE_WB   = 2'd3;   // writing back

  // PIXEL AND CODE WORDS
  localparam int DRIVE_BITS = 12;   // linear drive code of a subpixel
  localparam int CODE_BITS  = 10;   // source-driver code of a subpixel

  // TILE WORD
  // Vth base is in quarter codes, gain base has 8 fraction bits, and every
  // delta is a signed count of DELTA_UNIT base steps.
  localparam int BASE_BITS  = 12;
  localparam int DELTA_BITS = 5;
  localparam int DELTA_UNIT_SHIFT = 2;
  localparam int VTH_FRAC_BITS  = 2;
  localparam int GAIN_FRAC_BITS = 8;

  localparam int TILE_VTH_BASE_LSB  = 0;
  localparam int TILE_VTH_DELTA_LSB = 12;   // delta i at 12 + 5 i
  localparam int TILE_GAIN_BASE_LSB = 32;
  localparam int TILE_GAIN_DELTA_LSB = 44;  // delta i at 44 + 5 i

  // RLS STATE WORD
  // Each state word holds two subpixels, the even column in bits 31:0.
  // Slope a in bits 15:0, intercept b in bits 31:16 of each half.
  localparam int STATE_WORDS  = 240;
  localparam int HEADER_WORD  = 240;   // words 240 and 241 hold the header beat

  // AXI
  localparam int AXI_ADDR_BITS = 32;
  localparam int AXI_DATA_BITS = 128;
  localparam int AXI_ID_BITS   = 4;

  localparam logic [3:0] ARID_PREFETCH = 4'd0;   // display tiles of the next line
  localparam logic [3:0] ARID_TILES    = 4'd1;   // old tiles of a batch's line
  localparam logic [3:0] ARID_STATE    = 4'd2;   // state and header of a batch
  localparam logic [3:0] AWID_TILES    = 4'd0;   // tiles of a retiring batch
  localparam logic [3:0] AWID_STATE    = 4'd1;   // state and header of a retiring batch

  // DRAM layout, in bytes from the base registers
  localparam int TILE_LINE_BYTES   = 4096;
  localparam int TILE_COLOR_BYTES  = 1024;
  localparam int STATE_BATCH_BYTES = 2048;
  localparam int TILE_BEATS        = 60;
  localparam int STATE_BEATS       = 121;   // 120 state beats and the header
  localparam int MAX_BURST         = 16;

endpackage
