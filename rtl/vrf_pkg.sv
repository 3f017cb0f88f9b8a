// ============================================================================
// vrf_pkg.sv
// Shared sizes and tag codes
// ============================================================================

package vrf_pkg;

  // Sizes
  localparam int LANES       = 8;
  localparam int LANE_BITS   = 32;
  localparam int VECTOR_BITS = LANES * LANE_BITS;
  localparam int BANKS       = 4;
  localparam int ROWS        = 64;
  localparam int READ_PORTS  = 4;
  localparam int WRITE_PORTS = 2;

  // Tag codes
  localparam logic [1:0] TAG_UNIFORM = 2'd0;
  localparam logic [1:0] TAG_AFFINE  = 2'd1;
  localparam logic [1:0] TAG_FULL    = 2'd2;

  // Expansion units, set from the first synthesis
  localparam int EXPANDERS = 2;

  // Write age stamps
  localparam int SEQ_BITS = 6;

  // Starvation limit in refused edges
  localparam int STARVE_LIMIT = 16;

endpackage
