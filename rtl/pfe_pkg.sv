// -----------------------------------------------------------------------------
// pfe_pkg.sv  Shared sizes and field widths
// -----------------------------------------------------------------------------

package pfe_pkg;

  // block sizes
  localparam int ENTRIES          = 76;
  localparam int ENTRY_W          = 7;
  localparam int BANKS            = 6;
  localparam int BANK_W           = 3;
  localparam int SLICES           = 64;
  localparam int SLICE_W          = 6;
  localparam int TILES            = 32;
  localparam int TILE_W           = 5;
  localparam int BID_SLOTS        = 4;

  // addresses and lookups
  localparam int ADDR_W           = 48;
  localparam int LINE_W           = 41;
  localparam int SECTORS          = 4;
  localparam int PRIO_W           = 3;
  localparam int COUNT_W          = 3;

  // descriptor fields
  localparam int DESC_W           = 256;
  localparam int BOX0_W           = 16;
  localparam int BOX_W            = 12;
  localparam int STRIDE_W         = 32;
  localparam int TAG_W            = 8;

  // request word and fill tag
  localparam int WORD_W           = 64;
  localparam int FILL_TAG_W       = 10;

  // reset: flops from the rst_n pin to the bank's logic, two in the top's
  // synchronizer, two stages in the top and one in the bank; the bank's
  // checks read it
  localparam int RESET_STAGES     = 5;

  // credits
  localparam int CREDIT_W         = 5;
  localparam int CREDIT_INIT      = 8;

  // register ring
  localparam int RING_W           = 40;
  localparam int HOP_W            = 3;
  localparam int REG_ADDR_W       = 8;
  localparam int REG_DATA_W       = 24;

  // scan chains
  localparam int BANK_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS  = 4;
  localparam int SCAN_CHAINS      = BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // chain lane widths
  localparam int LANDED_LANE_W    = 2 * (1 + TILE_W + COUNT_W);
  localparam int ACK_LANE_W       = 1 + TILE_W + COUNT_W;
  localparam int FILL_LANE_W      = 1 + BANK_W + ENTRY_W + 1;

endpackage
