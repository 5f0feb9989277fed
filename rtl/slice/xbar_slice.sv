// Egress slice: the crosspoint queues, arbiters and egress of four outputs.
module xbar_slice
  import xbar_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic [TIME_BITS-1:0]         time_now,              // top's copy, one cycle late

  // CELL BUSES
  input  logic [BUSES-1:0]             bus_valid,             // decoded for this slice
  input  logic [2*BUSES-1:0]           bus_dest,              // output within the slice
  input  logic [CELL_BITS*BUSES-1:0]   bus_data,
  input  logic [TIME_BITS*BUSES-1:0]   bus_time,

  // DEPARTURES AND OCCUPANCY
  output logic [SLICE_OUTPUTS-1:0]     dep_valid,
  output logic [4*SLICE_OUTPUTS-1:0]   dep_input,
  output logic                         dep_ready,
  output logic [ROW_PART_BITS*PORTS-1:0] row_part_occ,
  input  logic [OCC_BITS*PORTS-1:0]    row_total_occ,
  output logic [OCC_BITS*SLICE_OUTPUTS-1:0] col_occ_count,

  // EGRESS
  output logic [SLICE_OUTPUTS-1:0]     egr_valid,
  output logic [BEAT_BITS*SLICE_OUTPUTS-1:0] egr_data,
  input  logic [SLICE_OUTPUTS-1:0]     egr_credit,
  output logic                         egr_ready,

  // CONFIGURATION RING
  input  logic                         ring_in_valid,
  input  logic [RING_BITS-1:0]         ring_in_data,
  output logic                         ring_out_valid,
  output logic [RING_BITS-1:0]         ring_out_data,

  // SCAN
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

endmodule
