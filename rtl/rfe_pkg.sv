// ==========================================================================
// rfe_pkg.sv
// Shared sizes of the retrieval fusion engine
// ==========================================================================

package rfe_pkg;

  // dense array
  localparam int MAC_LANES    = 8;
  localparam int DIMS         = 128;
  localparam int BEAT_BYTES   = 16;
  localparam int BEATS_PER_CAND = DIMS / BEAT_BYTES;

  // candidates and shards
  localparam int SHARDS       = 4;
  localparam int STREAMS      = 4;
  localparam int BANKS        = 4;
  localparam int CANDIDATES   = 1024;
  localparam int TOPK         = 16;

  // partition lanes
  localparam int LANE_DEPTH   = 8;

  // scan
  localparam int SHARD_CHAINS = 10;
  localparam int TOP_CHAINS   = 10;
  localparam int SCAN_CHAINS  = SHARDS * SHARD_CHAINS + TOP_CHAINS;

  // identification
  localparam logic [15:0] ID_CODE  = 16'h5246;
  localparam logic [7:0]  REVISION = 8'h01;

endpackage
