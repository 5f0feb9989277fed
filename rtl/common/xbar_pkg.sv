// Plane-wide sizes and field positions.
package xbar_pkg;

  // SIZES
  parameter int PORTS = 16;
  parameter int BEAT_BITS = 64;
  parameter int CELL_BITS = 256;
  parameter int BUSES = 4;
  parameter int SLICES = 4;
  parameter int SLICE_OUTPUTS = 4;
  parameter int TIME_BITS = 16;

  // Crosspoint depth, 8 to 16 cells
  parameter int XPOINT_DEPTH = 8;
  parameter int SLOT_BITS = $clog2(XPOINT_DEPTH);
  parameter int COUNT_BITS = $clog2(XPOINT_DEPTH + 1);

  // Occupancy sums
  parameter int ROW_PART_BITS = 7;
  parameter int OCC_BITS = 9;

  // Stale threshold and checkpoint epoch, as powers of two
  parameter int STALE_SHIFT = 14;

  // Egress credit counter
  parameter int EGRESS_CREDIT_BITS = 6;

  // HEADER FIELDS IN BEAT 0
  parameter int HDR_DEST_LSB = 0;
  parameter int HDR_ECT = 4;
  parameter int HDR_CE = 5;
  parameter int HDR_TEL = 6;
  parameter int HDR_DEPTH_LSB = 16;
  parameter int HDR_SOJOURN_LSB = 32;

  // RING FLITS
  parameter int RING_BITS = 16;
  parameter logic [1:0] RING_OP_NONE = 2'b00;
  parameter logic [1:0] RING_OP_WRITE = 2'b01;
  parameter logic [1:0] RING_OP_READ = 2'b10;
  parameter logic [1:0] RING_OP_DONE = 2'b11;

  // Scan chains; the last one is the ring_clk chain
  parameter int SCAN_CHAINS = 4;

endpackage
