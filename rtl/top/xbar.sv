// Crossbar plane: the ingress partition, four egress slices and the wiring between them.
module xbar
  import xbar_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic [TIME_BITS-1:0]         time_now,

  // INGRESS PIPELINES
  input  logic [PORTS-1:0]             ing_valid,
  input  logic [BEAT_BITS*PORTS-1:0]   ing_data,
  output logic [PORTS*PORTS-1:0]       ing_credit,
  output logic [OCC_BITS*PORTS-1:0]    ing_row_occ,
  output logic [OCC_BITS*PORTS-1:0]    ing_col_occ,
  output logic                         ing_ready,

  // EGRESS PIPELINES
  output logic [PORTS-1:0]             egr_valid,
  output logic [BEAT_BITS*PORTS-1:0]   egr_data,
  input  logic [PORTS-1:0]             egr_credit,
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
