// Shared sizes and constants of the fair dropping block.
package afd_pkg;

  // SIZES
  localparam int ROWS = 5;
  localparam int SLICES = 8;
  localparam int SIG_W = 64;
  localparam int QUEUE_W = 6;
  localparam int LEN_W = 14;
  localparam int TAG_W = 10;
  localparam int INDEX_W = 10;
  localparam int COUNT_W = 14;
  localparam int EPOCH_W = 2;
  localparam int LANE_W = COUNT_W + EPOCH_W;
  localparam int UNITS_W = 9;
  localparam int FAIR_W = 16;
  localparam int FRACTION_W = 8;
  localparam int DEPTH_W = 20;
  localparam int SHARE_W = 24;                  // 16.8
  localparam int STATE_W = DEPTH_W + SHARE_W;
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_W = SLICES * SLICE_CHAINS + TOP_CHAINS;

  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;
  localparam logic [FAIR_W-1:0] FAIR_NEVER = '1;
  localparam logic [2:0] CONTROL_CLASS = 3'd7;   // queue[2:0] of network-control traffic

  // RANDOM SOURCE
  localparam logic [31:0] SEED_BASE = 32'h2545_F491;
  localparam logic [31:0] SEED_STEP = 32'h9E37_79B9;

  // HASH MATRICES
  function automatic logic [63:0] splitmix64(input logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] hash_mask(input int row, input int bit_index);
    return splitmix64(64'(16 * row + bit_index + 1));
  endfunction

endpackage
