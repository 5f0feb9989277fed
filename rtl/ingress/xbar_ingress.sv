// Ingress partition: gathers beats into cells, stamps them and drives the four cell buses.
module xbar_ingress
  import xbar_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic [TIME_BITS-1:0]         time_now,              // top's copy, one cycle late

  // INGRESS PIPELINES
  input  logic [PORTS-1:0]             ing_valid,
  input  logic [BEAT_BITS*PORTS-1:0]   ing_data,
  output logic [PORTS*PORTS-1:0]       ing_credit,
  output logic [OCC_BITS*PORTS-1:0]    ing_row_occ,
  output logic [OCC_BITS*PORTS-1:0]    ing_col_occ,
  output logic                         ing_ready,

  // CELL BUSES
  output logic [BUSES-1:0]             bus_valid,
  output logic [4*BUSES-1:0]           bus_dest,
  output logic [CELL_BITS*BUSES-1:0]   bus_data,
  output logic [TIME_BITS*BUSES-1:0]   bus_time,

  // DEPARTURES AND OCCUPANCY
  input  logic [PORTS-1:0]             dep_valid,
  input  logic [4*PORTS-1:0]           dep_input,
  input  logic [SLICES-1:0]            dep_ready,
  input  logic [OCC_BITS*PORTS-1:0]    row_total_occ,
  input  logic [OCC_BITS*PORTS-1:0]    col_occ_count,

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
