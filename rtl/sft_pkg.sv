// ============================================================================
// sft_pkg.sv
// Sizes, schedule and timing constants
// ============================================================================

package sft_pkg;

  // ---------------------------------------------------------------------------
  // Sizing parameter
  // ---------------------------------------------------------------------------
  localparam int CMULS_PER_LANE = 3;
  localparam int SLOT_CYCLES    = (CMULS_PER_LANE == 4) ? 2 : 3;

  // ---------------------------------------------------------------------------
  // Grid
  // ---------------------------------------------------------------------------
  localparam int SUBCARRIERS = 132;
  localparam int SYMBOLS     = 13;
  localparam int GRID_RES    = 1716;
  localparam int PADDED_RES  = 1720;
  localparam int BANKS       = 8;
  localparam int BANK_WORDS  = 215;

  // ---------------------------------------------------------------------------
  // Schedule, in slots
  // ---------------------------------------------------------------------------
  localparam int ITER_SLOTS      = 1720;
  localparam int GAP_SLOTS       = 40;
  localparam int PERIOD_SLOTS    = ITER_SLOTS + GAP_SLOTS;
  localparam int WRITE_LAG_SLOTS = 24;
  localparam int LANE_STRIDE     = 221;
  localparam int BANK_STRIDE     = 5;

  // ---------------------------------------------------------------------------
  // Pipeline alignment, in cycles
  // ---------------------------------------------------------------------------
  // Reference: the top drives ctl_slot_start for slot t in cycle T.
  // The partition's control band holds it in T+1, the lane's request register
  // in T+2, the partition request band (edge 0) in T+3, the crossbar forward
  // register in T+4, the bank request band in T+5, the SRAM read is captured at
  // the end of T+5 and the write at the end of T+6, the bank read data band
  // holds in T+7, the crossbar return in T+8 and the lane read data band in T+9.
  localparam int ROUND_TRIP_CYCLES = 6;
  localparam int LANE_RSP_DELAY    = 8;
  localparam int XBAR_FWD_DELAY    = 4;
  localparam int BANK_REQ_DELAY    = 5;
  localparam int XBAR_RET_DELAY    = 8;
  localparam int GRID_RD_LATENCY   = 3;

  // ---------------------------------------------------------------------------
  // Source frame and symbol store
  // ---------------------------------------------------------------------------
  localparam int FRAME_WORDS      = 360;
  localparam int FRAME_LANE_WORDS = 45;
  localparam int SYM_SET_WORDS    = 44;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  localparam int PART_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS  = 8;
  localparam int ALL_SCAN_CHAINS  = TOP_SCAN_CHAINS + BANKS * PART_SCAN_CHAINS;

endpackage
